// Result queue and age result buffer of a bank, with their reservations and the channel to the merge.
module frc_bank_results #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         record_reserve,
  input  logic         record_release,
  input  logic         record_push,
  input  logic [175:0] record_data,
  output logic         record_room,

  input  logic         age_reserve,
  input  logic [1:0]   age_release,
  input  logic         age_push_first,
  input  logic         age_push_second,
  input  logic [175:0] age_first,
  input  logic [175:0] age_second,
  output logic         age_room,

  output logic         result_valid,
  output logic         result_age,
  output logic [175:0] result_data,
  input  logic         result_ready
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(DEPTH);

  logic record_pop;
  logic age_pop;

  // RECORD RESERVATIONS
  // Every issued record holds one place, from its issue until its beat leaves or its W stage finds no beat.
  logic [COUNT_BITS-1:0] record_used;
  logic                  record_used_clk;

  frc_clock_gate u_gate_record_used (
    .clk        (clk),
    .enable     (record_reserve | record_release | record_pop | rst),
    .test_enable(scan_en),
    .gated_clk  (record_used_clk)
  );

  always_ff @(posedge record_used_clk) begin
    if (rst) begin
      record_used <= '0;
    end else begin
      record_used <= record_used + COUNT_BITS'(record_reserve) - COUNT_BITS'(record_release) - COUNT_BITS'(record_pop);
    end
  end

  assign record_room = (record_used != FULL);

  // AGE RESERVATIONS
  logic [1:0] age_used;
  logic       age_used_clk;

  frc_clock_gate u_gate_age_used (
    .clk        (clk),
    .enable     (age_reserve | (age_release != 2'd0) | age_pop | rst),
    .test_enable(scan_en),
    .gated_clk  (age_used_clk)
  );

  always_ff @(posedge age_used_clk) begin
    if (rst) begin
      age_used <= '0;
    end else begin
      age_used <= age_used + (age_reserve ? 2'd2 : 2'd0) - age_release - 2'(age_pop);
    end
  end

  assign age_room = (age_used == 2'd0);

  // RECORD QUEUE
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   record_count;
  logic                    record_control_clk;

  frc_clock_gate u_gate_record_control (
    .clk        (clk),
    .enable     (record_push | record_pop | rst),
    .test_enable(scan_en),
    .gated_clk  (record_control_clk)
  );

  always_ff @(posedge record_control_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      record_count <= '0;
    end else begin
      if (record_push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (record_pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      record_count <= record_count + COUNT_BITS'(record_push) - COUNT_BITS'(record_pop);
    end
  end

  logic [175:0] record_entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_record
    logic entry_clk;

    frc_clock_gate u_gate_entry (
      .clk        (clk),
      .enable     ((record_push & (write_pointer == POINTER_BITS'(i))) | rst),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [175:0] value;

    always_ff @(posedge entry_clk) begin
      value <= record_data;
    end

    assign record_entry[i] = value;
  end

  // AGE BUFFER
  // An age op issues only into an empty buffer, so its one or two beats always land in places 0 and 1.
  logic [1:0]   age_count;
  logic         age_head;
  logic         age_push;
  logic         age_control_clk;
  logic         age_entry_clk;
  logic [175:0] age_entry [2];

  assign age_push = age_push_first | age_push_second;

  frc_clock_gate u_gate_age_control (
    .clk        (clk),
    .enable     (age_push | age_pop | rst),
    .test_enable(scan_en),
    .gated_clk  (age_control_clk)
  );

  always_ff @(posedge age_control_clk) begin
    if (rst) begin
      age_count <= '0;
      age_head <= 1'b0;
    end else if (age_push) begin
      age_count <= {1'b0, age_push_first} + {1'b0, age_push_second};
      age_head <= 1'b0;
    end else begin
      age_count <= age_count - 2'd1;
      age_head <= 1'b1;
    end
  end

  frc_clock_gate u_gate_age_entry (
    .clk        (clk),
    .enable     (age_push | rst),
    .test_enable(scan_en),
    .gated_clk  (age_entry_clk)
  );

  always_ff @(posedge age_entry_clk) begin
    age_entry[0] <= age_first;
    age_entry[1] <= age_second;
  end

  // OUTPUT
  // A record beat that was offered and not taken stays on the channel even when an age beat arrives.
  logic hold_record;

  assign result_age = (age_count != 2'd0) & !hold_record;
  assign result_valid = result_age | (record_count != '0);
  assign result_data = result_age ? age_entry[age_head] : record_entry[read_pointer];

  assign record_pop = result_valid & result_ready & !result_age;
  assign age_pop = result_valid & result_ready & result_age;

  always_ff @(posedge clk) begin
    hold_record <= !rst & result_valid & !result_ready & !result_age;
  end

  // CHECKS
`ifndef SYNTHESIS
  // Simulation may start from any state, so the checks wait until the synchronized reset has been
  // seen at two edges in a row. One edge can come from the drawn state of the synchronizer alone.
  logic checks_on;
  logic reset_before;

  initial begin
    checks_on = 1'b0;
    reset_before = 1'b0;
  end

  always @(posedge clk) begin
    reset_before <= (rst === 1'b1);
    if ((rst === 1'b1) && reset_before) begin
      checks_on <= 1'b1;
    end
  end

  a_record_reservation: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) (record_used <= FULL) && (record_count <= record_used));
  a_record_reserve_room: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(record_reserve && !record_room));
  a_record_no_overflow: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(record_push && (record_count == FULL)));
  a_age_reservation: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) (age_used <= 2'd2) && (age_count <= age_used));
  a_age_reserve_room: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(age_reserve && !age_room));
  a_age_push_empty: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(age_push && (age_count != 2'd0)));
  a_age_push_order: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(age_push_second && !age_push_first));
`endif

endmodule
