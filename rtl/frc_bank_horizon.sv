// Horizon H and effective horizon E of a bank, and the range limits that E sets on the feeds.
module frc_bank_horizon (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        direct_enable,
  input  logic        direct_watermark_valid,
  input  logic [56:0] direct_watermark,
  input  logic        direct_queued,
  input  logic [56:0] direct_head_reference,         // R before the record, T for a first record
  input  logic        direct_first_hold,

  input  logic        consolidated_enable,
  input  logic        consolidated_watermark_valid,
  input  logic [56:0] consolidated_watermark,
  input  logic        consolidated_queued,
  input  logic [56:0] consolidated_head_reference,   // R before the record, T for a first record
  input  logic        consolidated_first_hold,

  input  logic [19:0] window,
  input  logic        window_moved,       // window changed at the last edge

  input  logic        age_issue,
  output logic        age_allowed,
  output logic [22:0] age_horizon,

  output logic        direct_range_block,
  output logic        consolidated_range_block
);

  localparam logic [56:0] STEP = 57'h100000;
  localparam logic [20:0] MARGIN_BASE = 21'h0fffff;   // 2^20 - 1

  // HORIZON
  // H is built in two register stages, so it is late. A late H is still a lower bound: a feed's R moves
  // back only at a first time, which is never below the first-time floor, and H is frozen while an
  // enabled feed has no valid watermark and through the hold after a first time, while records queued
  // before it may carry a higher reference. A disabled feed keeps the term of its queued records.
  logic [56:0] direct_candidate;
  logic [56:0] consolidated_candidate;
  logic        frozen;

  always_ff @(posedge clk) begin
    direct_candidate <= direct_queued ? direct_head_reference : (direct_enable ? direct_watermark : '1);
    consolidated_candidate <= consolidated_queued ? consolidated_head_reference : (consolidated_enable ? consolidated_watermark : '1);
    frozen <= !(direct_enable | consolidated_enable) | (direct_enable & !direct_watermark_valid) | (consolidated_enable & !consolidated_watermark_valid)
            | direct_first_hold | consolidated_first_hold;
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
    horizon_valid <= !rst & (horizon_valid | !frozen);
  end

  // EFFECTIVE HORIZON
  // E is loaded from H by the first age op after reset, and moves by at most STEP toward H at the first age
  // op after 256 age ops have used its current value. The value it leaves is kept as the previous E, which
  // every row has been aged against.
  logic [56:0] effective;
  logic        effective_valid;
  logic [56:0] effective_step;
  logic [57:0] effective_plus;      // with its carry, as E + 2^20 can pass the top of event time
  logic [56:0] previous;
  logic [8:0]  sweep_count;
  logic        sweep_done;
  logic        load;
  logic        advance;

  assign sweep_done = sweep_count[8];
  assign load = age_issue & !effective_valid;
  assign advance = age_issue & effective_valid & sweep_done;
  assign effective_plus = {1'b0, effective} + {1'b0, STEP};

  // The step is read only while the sweep is done, so it follows H from the last count before that on.
  logic step_clk;

  frc_clock_gate u_gate_step (
    .clk        (clk),
    .enable     (sweep_done | (sweep_count[7:0] == 8'hff) | rst),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (horizon > effective) begin
      effective_step <= ({1'b0, horizon} > effective_plus) ? effective_plus[56:0] : horizon;
    end else begin
      effective_step <= effective;
    end
  end

  logic        effective_clk;
  logic [56:0] effective_next;

  assign effective_next = effective_valid ? effective_step : horizon;

  frc_clock_gate u_gate_effective (
    .clk        (clk),
    .enable     (load | advance | rst),
    .test_enable(scan_en),
    .gated_clk  (effective_clk)
  );

  always_ff @(posedge effective_clk) begin
    effective <= effective_next;
    previous <= effective_valid ? effective : horizon;
  end

  always_ff @(posedge clk) begin
    effective_valid <= !rst & (effective_valid | age_issue);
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
  assign age_allowed = effective_valid | horizon_valid;
  assign age_horizon = !effective_valid ? horizon[22:0] : (sweep_done ? effective_step[22:0] : effective[22:0]);

  // RANGE
  // A feed may lead the previous E by 2^20 - 1 - WINDOW. Three more records behind the registered flags
  // add at most 3 x 2^20, so every entry stays within 2^22 - 1 of the oldest one the ager can still hold.
  // The limit is registered a cycle after E or the window moves, and limit_valid waits for it.
  logic [20:0] margin;
  logic [57:0] range_limit;         // with its carry, as P + margin can pass the top of event time
  logic        limit_valid;

  logic        previous_moved;
  logic        limit_clk;

  assign margin = MARGIN_BASE - {1'b0, window};

  always_ff @(posedge clk) begin
    previous_moved <= load | advance | rst;
  end

  frc_clock_gate u_gate_limit (
    .clk        (clk),
    .enable     (previous_moved | window_moved | rst),
    .test_enable(scan_en),
    .gated_clk  (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    range_limit <= {1'b0, previous} + 58'(margin);
  end

  always_ff @(posedge clk) begin
    limit_valid <= !rst & effective_valid;
  end

  always_ff @(posedge clk) begin
    direct_range_block <= !rst & direct_watermark_valid & (!limit_valid | ({1'b0, direct_watermark} > range_limit));
    consolidated_range_block <= !rst & consolidated_watermark_valid & (!limit_valid | ({1'b0, consolidated_watermark} > range_limit));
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

  a_age_has_horizon: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(age_issue && !age_allowed));
  a_effective_forward: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(advance && (effective_step < effective)));
  a_previous_behind: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(effective_valid && (previous > effective)));
`endif

endmodule
