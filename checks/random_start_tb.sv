// Runs the testbench frc_tb on the netlist and reports the start state of its flops and scan_en.
`timescale 1ns/1ps

module random_start_tb;

  frc_tb bench ();

  // START STATE
  // start_state.svh is written with the netlist's flop names and defines START_FLOPS and
  // read_start_state. The outputs are read at the first core_clk edge, before any flop has
  // taken a value, since every flop model has a clock-to-output delay.
  `include "start_state.svh"

  logic [START_FLOPS-1:0] start_state;
  logic [63:0] signature;

  initial begin
    @(posedge bench.core_clk);
    read_start_state(start_state);
    signature = '0;
    for (int index = 0; index < START_FLOPS; index++) begin
      signature[index % 64] ^= start_state[index];
    end
    $display("RANDOM START state %0d flops, %0d ones, %0d unknown, signature %h", START_FLOPS,
             $countones(start_state), $countbits(start_state, 1'bx, 1'bz), signature);
  end

  // SCAN ENABLE
  int scan_edges = 0;

  always @(posedge bench.core_clk) begin
    if (bench.dut.scan_en !== 1'b0) begin
      scan_edges++;
    end
  end

  final begin
    $display("RANDOM START scan_en not low at %0d core_clk edges", scan_edges);
  end

endmodule
