// Feed ingress with event-time tracking and the record broadcast to the banks.
module frc_ingress #(
  parameter int BANKS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,                // from the reset synchronizer to the end of rst
  input  logic         scan_en,

  // Feed
  input  logic         s_tvalid,
  output logic         s_tready,
  input  logic [255:0] s_tdata,

  // Acceptance inputs
  input  logic         enable,
  input  logic [20:0]  lead_limit,
  input  logic         ready,
  input  logic [56:0]  other_watermark,         // the other feed's R
  input  logic         other_watermark_valid,
  input  logic [56:0]  floor,
  input  logic         floor_valid,
  input  logic         other_restart,
  input  logic         other_enable,
  input  logic         room,
  input  logic         queued,                  // some bank queue of this feed holds a record
  input  logic         range_block,

  // Broadcast
  output logic         record_valid,
  output logic [2:0]   record_bank,
  output logic [7:0]   record_row,
  output logic [1:0]   record_type,
  output logic [79:0]  record_key,
  output logic [22:0]  record_time,
  output logic [21:0]  record_tag,
  output logic         record_in_sequence,
  output logic [56:0]  record_reference,

  // Watermark
  output logic [56:0]  watermark,
  output logic         watermark_valid,
  output logic         first_hold,              // after a first time, until the earlier records have left
  output logic         restart,

  // Counter pulses
  output logic         count_record,
  output logic         count_out_of_sequence,
  output logic         count_restart
);

  // PORT REGISTER
  logic        accept;
  logic        port_clk;
  logic        port_valid;
  logic [1:0]  port_kind;
  logic [79:0] port_key;
  logic [56:0] port_event_time;
  logic [37:0] port_high_before;  // event time above bit 20, less one, with borrow
  logic [21:0] port_tag;

  assign accept = s_tvalid & s_tready;

  frc_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (accept | rst),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (rst) begin
      port_kind <= '0;
      port_key <= '0;
      port_event_time <= '0;
      port_high_before <= '0;
      port_tag <= '0;
    end else begin
      port_kind <= s_tdata[1:0];
      port_key <= s_tdata[87:8];
      port_event_time <= s_tdata[159:103];
      port_high_before <= {1'b0, s_tdata[159:123]} - 38'd1;
      port_tag <= s_tdata[181:160];
    end
  end

  always_ff @(posedge clk) begin
    port_valid <= !rst & accept;
  end

  logic unused_tdata;
  assign unused_tdata = ^{s_tdata[255:182], s_tdata[102:88], s_tdata[7:2]};

  // SEQUENCE CHECK
  logic [56:0] reference_time;   // R
  logic [56:0] last_time;        // latest in-sequence event time
  logic [56:0] stray_time;       // O
  logic        stray;            // latest event time was out of sequence
  logic        near_reference;
  logic        near_stray;
  logic        before_last;
  logic        below_floor;
  logic        first;
  logic        take_first;
  logic        recover;
  logic        out_of_sequence;

  // R <= T <= R + 2^20 holds when T has the upper bits of R and lower bits no smaller, or the upper
  // bits of R plus one and lower bits no larger. Both windows are tested at once and the outcome is
  // selected after, which keeps the carry chains out of the broadcast.
  assign near_reference = ((port_event_time[56:20] == reference_time[56:20]) & (port_event_time[19:0] >= reference_time[19:0]))
                        | ((port_high_before == {1'b0, reference_time[56:20]}) & (port_event_time[19:0] <= reference_time[19:0]));
  assign near_stray = ((port_event_time[56:20] == stray_time[56:20]) & (port_event_time[19:0] >= stray_time[19:0]))
                    | ((port_high_before == {1'b0, stray_time[56:20]}) & (port_event_time[19:0] <= stray_time[19:0]));
  assign before_last = port_event_time < last_time;

  // FLOOR
  assign below_floor = floor_valid & (port_event_time < floor);

  // A first time sets the watermark, but its record is never stored: R has not been checked against
  // the banks' range yet, so the record could land too far from the entries already stored.
  assign first = !watermark_valid;
  assign take_first = first & !below_floor;
  assign recover = watermark_valid & !near_reference & stray & near_stray;
  assign out_of_sequence = first ? below_floor : !near_reference;

  // HASH
  logic [10:0] index;

  frc_hash #(
    .BANKS(BANKS)
  ) u_hash (
    .key  (port_key),
    .index(index)
  );

  // BROADCAST
  // A first record reports its own time as the reference, the lower bound of every later event time.
  assign record_valid = port_valid & (port_kind != 2'd0);
  assign record_bank = index[10:8];
  assign record_row = index[7:0];
  assign record_type = port_kind;
  assign record_key = port_key;
  assign record_time = port_event_time[22:0];
  assign record_tag = port_tag;
  assign record_in_sequence = !first & near_reference;
  assign record_reference = first ? port_event_time : reference_time;
  assign restart = port_valid & recover;

  // WATERMARK
  // A restart clears the watermark, so the feed's next time is taken against the floor.
  logic enable_seen;
  logic clear;
  logic valid_next;

  assign clear = rst | (enable != enable_seen);
  assign valid_next = !clear & !(port_valid & recover) & (watermark_valid | (port_valid & take_first));

  always_ff @(posedge clk) begin
    enable_seen <= enable;
    watermark_valid <= valid_next;
    stray <= !clear & (port_valid ? (out_of_sequence & !first & !recover) : stray);
  end

  logic reference_clk;
  logic stray_clk;

  frc_clock_gate u_reference_gate (
    .clk        (clk),
    .enable     ((port_valid & !out_of_sequence) | rst),
    .test_enable(scan_en),
    .gated_clk  (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    if (rst) begin
      reference_time <= '0;
      last_time <= '0;
    end else begin
      if (first) begin
        reference_time <= port_event_time;
      end else begin
        reference_time <= before_last ? port_event_time : last_time;
      end
      last_time <= port_event_time;
    end
  end

  frc_clock_gate u_stray_gate (
    .clk        (clk),
    .enable     ((port_valid & out_of_sequence) | rst),
    .test_enable(scan_en),
    .gated_clk  (stray_clk)
  );

  always_ff @(posedge stray_clk) begin
    if (rst) begin
      stray_time <= '0;
    end else begin
      stray_time <= port_event_time;
    end
  end

  assign watermark = reference_time;

  // ACCEPTANCE
  // The other feed's watermark is registered here first, so the long wire ends in a flop. R moves back
  // only at a first time, after at least one cycle without a valid watermark, and the feed is held while
  // the copy predates a valid watermark or in the cycle after a restart. So the copy never leads the
  // watermark, and the lag can only add low cycles of tready.
  logic [56:0] other_watermark_seen;
  logic        other_watermark_valid_seen;
  logic        other_restart_seen;
  logic [57:0] lead_bound;
  logic        leads;
  logic        align_block;

  always_ff @(posedge clk) begin
    other_watermark_seen <= other_watermark;
    other_watermark_valid_seen <= other_watermark_valid;
    other_restart_seen <= other_restart;
  end

  assign lead_bound = {1'b0, other_watermark_seen} + 58'(lead_limit);
  assign leads = {1'b0, watermark} > lead_bound;
  assign align_block = watermark_valid & other_enable
                     & (!other_watermark_valid | !other_watermark_valid_seen | other_restart_seen | leads);

  // SETTLING
  // A transfer taken without a valid watermark holds tready low for three cycles, until the alignment and
  // range flags have seen the R that it may set. Without it, records behind a first time could be
  // stored before their R was checked.
  logic       settle_start;
  logic [1:0] settle_count;

  assign settle_start = accept & !valid_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (settle_start) begin
      settle_count <= 2'd2;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  // FIRST-TIME HOLD
  // A bank's horizon takes the term of its queue head alone. After a first time the feed therefore takes
  // nothing more until every record that it accepted up to that time has left the bank queues, so that
  // no record is queued behind one of a higher reference, and the banks' horizons stay frozen meanwhile.
  // The queue flags are seen two cycles after the first record's broadcast, and the hold lasts at least
  // that long.
  logic       queued_seen;
  logic [1:0] first_hold_count;

  always_ff @(posedge clk) begin
    queued_seen <= queued;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_hold <= 1'b0;
      first_hold_count <= '0;
    end else if (port_valid & take_first) begin
      first_hold <= 1'b1;
      first_hold_count <= 2'd2;
    end else if (first_hold_count != '0) begin
      first_hold_count <= first_hold_count - 2'd1;
    end else if (!queued_seen) begin
      first_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    s_tready <= !port_rst & ready & enable & !settle_start & (settle_count == '0) & !first_hold & !align_block & !(watermark_valid & range_block) & room;
  end

  // COUNTER PULSES
  always_ff @(posedge clk) begin
    count_record <= !rst & record_valid;
    count_out_of_sequence <= !rst & port_valid & out_of_sequence;
    count_restart <= !rst & restart;
  end

endmodule
