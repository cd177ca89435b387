// Floor of a feed's first time: the lower watermark of the enabled feeds while every one is valid.
module frc_floor (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        direct_enable,
  input  logic        direct_watermark_valid,
  input  logic [56:0] direct_watermark,
  input  logic        consolidated_enable,
  input  logic        consolidated_watermark_valid,
  input  logic [56:0] consolidated_watermark,

  output logic [56:0] floor,
  output logic        floor_valid
);

  // SETTLED STATE
  // The floor follows the feeds only while no enabled feed waits for its first time, the same cycles in
  // which the banks' horizons move. Every horizon is the minimum of terms that are each at most an
  // enabled feed's watermark, so the floor is never below a horizon.
  logic        settled;
  logic        direct_lower;
  logic [56:0] lowest;

  assign settled = (direct_enable | consolidated_enable)
                 & (!direct_enable | direct_watermark_valid)
                 & (!consolidated_enable | consolidated_watermark_valid);
  assign direct_lower = direct_watermark < consolidated_watermark;
  assign lowest = (direct_enable & (!consolidated_enable | direct_lower)) ? direct_watermark : consolidated_watermark;

  // FLOOR
  logic floor_clk;

  frc_clock_gate u_floor_gate (
    .clk        (clk),
    .enable     (settled | rst),
    .test_enable(scan_en),
    .gated_clk  (floor_clk)
  );

  always_ff @(posedge floor_clk) begin
    if (rst) begin
      floor <= '0;
    end else begin
      floor <= lowest;
    end
  end

  always_ff @(posedge clk) begin
    floor_valid <= !rst & (floor_valid | settled);
  end

endmodule
