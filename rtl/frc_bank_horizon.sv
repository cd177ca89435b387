// Horizon H and effective horizon E of a bank, and the range limits that E sets on the feeds.
module frc_bank_horizon #(
  parameter int COUNT_BITS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        restart,

  input  logic        direct_enable,
  input  logic        direct_watermark_valid,
  input  logic [56:0] direct_watermark,
  input  logic        direct_queued,
  input  logic [56:0] direct_head_reference,         // R before the record, T for a first record, O for a restarting one

  input  logic        consolidated_enable,
  input  logic        consolidated_watermark_valid,
  input  logic [56:0] consolidated_watermark,
  input  logic        consolidated_queued,
  input  logic [56:0] consolidated_head_reference,   // R before the record, T for a first record, O for a restarting one

  input  logic [COUNT_BITS-1:0] queued_count,
  input  logic        record_issue,
  input  logic        record_insert,
  input  logic [56:0] record_reference,


  input  logic        age_issue,
  output logic        age_allowed,
  output logic [22:0] age_horizon,
  output logic        age_hold,

  output logic        direct_range_block,
  output logic        consolidated_range_block
);

  localparam logic [56:0] STEP = 57'h100000;
  localparam logic [56:0] RANGE = 57'h80000;

  // HORIZON
  // H is built in two register stages. Every input only rises between restarts, so a late H is a low H
  // and ages less, never wrongly. A restart breaks that: records queued before it can hold references
  // above the new R, and the records behind them do not. So after a restart H stays invalid until those
  // records have issued and both stages hold values from after them. The pulse arrives here one cycle
  // late, so the restarting record is counted with them, which only waits one issue longer.
  logic [56:0] direct_candidate;
  logic [56:0] consolidated_candidate;
  logic        frozen;
  logic [COUNT_BITS-1:0] earlier_records;
  logic        settling;
  logic        settling_delayed;

  always_ff @(posedge clk) begin
    direct_candidate <= !direct_enable ? '1 : (direct_queued ? direct_head_reference : direct_watermark);
    consolidated_candidate <= !consolidated_enable ? '1 : (consolidated_queued ? consolidated_head_reference : consolidated_watermark);
    frozen <= !(direct_enable | consolidated_enable) | (direct_enable & !direct_watermark_valid) | (consolidated_enable & !consolidated_watermark_valid);
  end

  logic earlier_clk;

  frc_clock_gate u_gate_earlier (
    .clk        (clk),
    .enable     (restart | record_issue | rst),
    .test_enable(scan_en),
    .gated_clk  (earlier_clk)
  );

  always_ff @(posedge earlier_clk) begin
    if (rst) begin
      earlier_records <= '0;
    end else if (restart) begin
      earlier_records <= queued_count - COUNT_BITS'(record_issue);
    end else if (earlier_records != '0) begin
      earlier_records <= earlier_records - 1'b1;
    end
  end

  assign settling = restart | (earlier_records != '0);

  always_ff @(posedge clk) begin
    settling_delayed <= !rst & settling;
  end

  logic [56:0] horizon;
  logic        horizon_valid;
  logic        horizon_clk;

  frc_clock_gate u_gate_horizon (
    .clk        (clk),
    .enable     (!frozen | rst),
    .test_enable(scan_en),
    .gated_clk  (horizon_clk)
  );

  always_ff @(posedge horizon_clk) begin
    horizon <= (direct_candidate < consolidated_candidate) ? direct_candidate : consolidated_candidate;
  end

  always_ff @(posedge clk) begin
    horizon_valid <= !(rst | settling | settling_delayed) & (horizon_valid | !frozen);
  end

  // EFFECTIVE HORIZON
  // E is loaded from H by the first age op that finds it invalid, and moves by at most STEP toward H
  // at the first age op after 256 age ops have used its current value.
  logic [56:0] effective;
  logic        effective_valid;
  logic [56:0] effective_step;
  logic [56:0] effective_plus;
  logic [8:0]  sweep_count;
  logic        sweep_done;
  logic        load;
  logic        advance;

  assign sweep_done = sweep_count[8];
  assign load = age_issue & !effective_valid;
  assign advance = age_issue & effective_valid & sweep_done;
  assign effective_plus = effective + STEP;

  always_ff @(posedge clk) begin
    if (horizon > effective) begin
      effective_step <= (horizon > effective_plus) ? effective_plus : horizon;
    end else begin
      effective_step <= effective;
    end
  end

  logic        effective_clk;
  logic [56:0] effective_next;
  logic [56:0] range_limit;

  assign effective_next = effective_valid ? effective_step : horizon;

  frc_clock_gate u_gate_effective (
    .clk        (clk),
    .enable     (load | advance | rst),
    .test_enable(scan_en),
    .gated_clk  (effective_clk)
  );

  // E + 2^19 is kept beside E, so each range flag is one comparator from the watermark to its register.
  always_ff @(posedge effective_clk) begin
    effective <= effective_next;
    range_limit <= effective_next + RANGE;
  end

  always_ff @(posedge clk) begin
    effective_valid <= !(rst | restart) & (effective_valid | age_issue);
  end

  logic sweep_clk;

  frc_clock_gate u_gate_sweep (
    .clk        (clk),
    .enable     (age_issue | rst),
    .test_enable(scan_en),
    .gated_clk  (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (rst) begin
      sweep_count <= '0;
    end else if (load | advance) begin
      sweep_count <= 9'd1;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  // AGE OPERATION
  // No age op issues in the cycle of a restart, since E and H still hold their values from before it.
  logic [56:0] age_effective;

  assign age_allowed = !restart & (effective_valid | horizon_valid);
  assign age_effective = !effective_valid ? horizon : (sweep_done ? effective_step : effective);
  assign age_horizon = age_effective[22:0];

  // INSERTED RECORDS
  // Every record that can enter the table raises the peak of references. Its event time is at most its
  // reference plus STEP, so an age op retires nothing while the peak lies more than 2 x STEP above the E
  // it uses: an entry that far ahead would wrap in the 23-bit difference and look expired.
  logic [56:0] reference_peak;
  logic        peak_clk;

  frc_clock_gate u_gate_peak (
    .clk        (clk),
    .enable     (record_insert | rst),
    .test_enable(scan_en),
    .gated_clk  (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (rst) begin
      reference_peak <= '0;
    end else if (record_reference > reference_peak) begin
      reference_peak <= record_reference;
    end
  end

  assign age_hold = {1'b0, reference_peak} > ({1'b0, age_effective} + 58'(2 * STEP));

  // RANGE
  always_ff @(posedge clk) begin
    direct_range_block <= !rst & effective_valid & direct_watermark_valid & (direct_watermark > range_limit);
    consolidated_range_block <= !rst & effective_valid & consolidated_watermark_valid & (consolidated_watermark > range_limit);
  end

  // CHECKS
  a_age_has_horizon: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(age_issue && !age_allowed));
  a_earlier_records: assert property (@(posedge clk) disable iff (rst !== 1'b0) earlier_records <= queued_count);
  a_effective_forward: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(advance && (effective_step < effective)));

endmodule
