// Behavioural model of the library's integrated clock gate: a low-transparent latch and an AND.
// The file is named for the cell family rather than the module, so the name check is off here.
/* verilator lint_off DECLFILENAME */
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
