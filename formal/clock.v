module frc_bank_formal;

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  frc_bank_pair pair (
    .clk(clk)
  );

endmodule
