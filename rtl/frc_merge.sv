// Result merge from the banks onto the result stream.
module frc_merge #(
  parameter int BANKS = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Bank result channels (compact format)
  input  logic [BANKS-1:0]        bank_valid,
  input  logic [BANKS-1:0]        bank_age,
  input  logic [BANKS-1:0][175:0] bank_data,
  output logic [BANKS-1:0]        bank_ready,

  // Result stream
  output logic                    result_tvalid,
  input  logic                    result_tready,
  output logic [255:0]            result_tdata,

  // Counter pulses
  output logic                    count_match,
  output logic                    count_expired,
  output logic                    count_evicted,
  output logic                    count_out_of_sequence
);

  // INPUT STAGES
  // Each bank feeds a head register and a spare, so its ready comes straight from a flop.
  logic [BANKS-1:0]        head_valid;
  logic [BANKS-1:0]        head_age;
  logic [BANKS-1:0][175:0] head_data;
  logic [BANKS-1:0]        spare_valid;
  logic [BANKS-1:0]        grant;

  for (genvar b = 0; b < BANKS; b++) begin : g_input
    logic         push;
    logic         pop;
    logic         head_load;
    logic         spare_load;
    logic         head_clk;
    logic         spare_clk;
    logic         age;
    logic [175:0] data;
    logic         spare_age;
    logic [175:0] spare_data;

    assign push = bank_valid[b] & bank_ready[b];
    assign pop = grant[b];
    assign head_load = pop | (push & !head_valid[b]);
    assign spare_load = push & head_valid[b] & !pop;
    assign bank_ready[b] = !spare_valid[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid[b] <= 1'b0;
        spare_valid[b] <= 1'b0;
      end else begin
        if (head_load) begin
          head_valid[b] <= push | spare_valid[b];
        end
        if (spare_load) begin
          spare_valid[b] <= 1'b1;
        end else if (pop) begin
          spare_valid[b] <= 1'b0;
        end
      end
    end

    frc_clock_gate u_head_gate (
      .clk        (clk),
      .enable     (head_load | rst),
      .test_enable(scan_en),
      .gated_clk  (head_clk)
    );

    always_ff @(posedge head_clk) begin
      age <= spare_valid[b] ? spare_age : bank_age[b];
      data <= spare_valid[b] ? spare_data : bank_data[b];
    end

    assign head_age[b] = age;
    assign head_data[b] = data;

    frc_clock_gate u_spare_gate (
      .clk        (clk),
      .enable     (spare_load | rst),
      .test_enable(scan_en),
      .gated_clk  (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_age <= bank_age[b];
      spare_data <= bank_data[b];
    end
  end

  // ARBITRATION
  // Age beats go first. Each class takes the banks in turn from the one after its own last grant.
  logic             take;
  logic             age_pending;
  logic [BANKS-1:0] age_request;
  logic [BANKS-1:0] request;
  logic [BANKS-1:0] after_last_age;
  logic [BANKS-1:0] after_last_record;
  logic [BANKS-1:0] request_after;
  logic [BANKS-1:0] pick_from;
  logic [BANKS-1:0] pick;
  logic [175:0]     selected;

  assign age_request = head_valid & head_age;
  assign age_pending = |age_request;
  assign request = age_pending ? age_request : head_valid;
  assign request_after = request & (age_pending ? after_last_age : after_last_record);
  assign pick_from = (|request_after) ? request_after : request;
  assign pick = pick_from & (~pick_from + 1'b1);
  assign grant = take ? pick : '0;

  always_comb begin
    selected = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected = selected | (head_data[b] & {176{pick[b]}});
    end
  end

  logic age_turn_clk;
  logic record_turn_clk;

  frc_clock_gate u_age_turn_gate (
    .clk        (clk),
    .enable     ((|grant & age_pending) | rst),
    .test_enable(scan_en),
    .gated_clk  (age_turn_clk)
  );

  always_ff @(posedge age_turn_clk) begin
    if (rst) begin
      after_last_age <= '0;
    end else begin
      after_last_age <= ~(grant | (grant - 1'b1));
    end
  end

  frc_clock_gate u_record_turn_gate (
    .clk        (clk),
    .enable     ((|grant & !age_pending) | rst),
    .test_enable(scan_en),
    .gated_clk  (record_turn_clk)
  );

  always_ff @(posedge record_turn_clk) begin
    if (rst) begin
      after_last_record <= '0;
    end else begin
      after_last_record <= ~(grant | (grant - 1'b1));
    end
  end

  // OUTPUT STAGE
  logic         out_push;
  logic         out_pop;
  logic         out_load;
  logic         out_spare_load;
  logic         out_valid;
  logic         out_spare_valid;
  logic [175:0] out_data;
  logic [175:0] out_spare_data;
  logic         out_clk;
  logic         out_spare_clk;

  assign take = !out_spare_valid;
  assign out_push = |grant;
  assign out_pop = out_valid & result_tready;
  assign out_load = out_pop | (out_push & !out_valid);
  assign out_spare_load = out_push & out_valid & !out_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_spare_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= out_push | out_spare_valid;
      end
      if (out_spare_load) begin
        out_spare_valid <= 1'b1;
      end else if (out_pop) begin
        out_spare_valid <= 1'b0;
      end
    end
  end

  // A beat that leaves with nothing behind it stays in out_data, as tdata means nothing while tvalid
  // is low.
  frc_clock_gate u_out_gate (
    .clk        (clk),
    .enable     ((out_load & (out_push | out_spare_valid)) | rst),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_data <= '0;
    end else begin
      out_data <= out_spare_valid ? out_spare_data : selected;
    end
  end

  frc_clock_gate u_out_spare_gate (
    .clk        (clk),
    .enable     (out_spare_load | rst),
    .test_enable(scan_en),
    .gated_clk  (out_spare_clk)
  );

  always_ff @(posedge out_spare_clk) begin
    out_spare_data <= selected;
  end

  // RESULT BEAT
  assign result_tvalid = out_valid;
  assign result_tdata = {
    41'd0,
    out_data[22:0],     // consolidated time
    10'd0,
    out_data[44:23],    // consolidated tag
    9'd0,
    out_data[67:45],    // direct time
    10'd0,
    out_data[89:68],    // direct tag
    8'd0,
    out_data[169:90],   // key
    2'd0,
    out_data[170],      // consolidated present
    out_data[171],      // direct present
    out_data[173:172],  // type
    out_data[175:174]   // result
  };

  // COUNTER PULSES
  always_ff @(posedge clk) begin
    count_match <= !rst & out_pop & (out_data[175:174] == 2'd0);
    count_expired <= !rst & out_pop & (out_data[175:174] == 2'd1);
    count_evicted <= !rst & out_pop & (out_data[175:174] == 2'd2);
    count_out_of_sequence <= !rst & out_pop & (out_data[175:174] == 2'd3);
  end

endmodule
