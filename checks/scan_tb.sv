// Shifts a pattern through every scan chain of the netlist and compares scan_out with the expected bits.
`timescale 1ns/10ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 1 << 14;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] expected [2 * MAX_CYCLES];

  real period_ns = 5.0;
  int cycles = 0;
  int cfg_divide = 1;
  string stimulus_file;
  string expect_file;

  frc dut (
    .core_clk            (core_clk),
    .cfg_clk             (cfg_clk),
    .core_rst_n          (1'b1),
    .cfg_rst_n           (1'b1),
    .direct_tvalid       (1'b0),
    .direct_tready       (),
    .direct_tdata        ('0),
    .consolidated_tvalid (1'b0),
    .consolidated_tready (),
    .consolidated_tdata  ('0),
    .result_tvalid       (),
    .result_tready       (1'b1),
    .result_tdata        (),
    .csr_awvalid         (1'b0),
    .csr_awready         (),
    .csr_awaddr          ('0),
    .csr_wvalid          (1'b0),
    .csr_wready          (),
    .csr_wdata           ('0),
    .csr_wstrb           ('0),
    .csr_bvalid          (),
    .csr_bready          (1'b1),
    .csr_bresp           (),
    .csr_arvalid         (1'b0),
    .csr_arready         (),
    .csr_araddr          ('0),
    .csr_rvalid          (),
    .csr_rready          (1'b1),
    .csr_rdata           (),
    .csr_rresp           (),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // SETTINGS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cfg_divide=%d", cfg_divide));
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN FAIL: +cycles=N is missing or out of range");
    end
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expect=%s", expect_file)) begin
      $fatal(1, "SCAN FAIL: +stimulus=FILE and +expect=FILE are needed");
    end
    if (cfg_divide != 1 && cfg_divide != 2) begin
      $fatal(1, "SCAN FAIL: +cfg_divide must be 1 or 2");
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    $readmemb(expect_file, expected, 0, 2 * cycles - 1);
  end

  // CLOCKS
  // Core rising edges at k * period for k >= 1. With cfg_divide = 2, cfg_clk rises on every
  // second of them and falls on the ones between.
  initial begin
    #(period_ns);
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      core_clk = 1'b1;
      cfg_clk = (cfg_divide == 1) ? 1'b1 : ((edge_count % 2) == 0);
      #(period_ns / 2);
      core_clk = 1'b0;
      if (cfg_divide == 1) begin
        cfg_clk = 1'b0;
      end
      #(period_ns / 2);
    end
  end

  // PATTERN
  // Bit j goes in a quarter period after the falling edge of cycle j, away from every edge.
  initial begin
    #(0.75 * period_ns);
    for (int bit_index = 0; bit_index < cycles; bit_index++) begin
      scan_in = stimulus[bit_index];
      #(period_ns);
    end
  end

  // COMPARE
  // One sample at the end of each half period, just ahead of the next edge.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int reported = 0;
  int failed = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    #(0.45 * period_ns);
    for (int slot = 0; slot < 2 * cycles; slot++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expected[slot][chain] !== 1'bx) begin
          compared[chain]++;
          if (scan_out[chain] !== expected[slot][chain]) begin
            mismatches[chain]++;
            if (reported < 20) begin
              $display("SCAN MISMATCH chain %0d slot %0d expected %b got %b", chain, slot,
                       expected[slot][chain], scan_out[chain]);
              reported++;
            end
          end
        end
      end
      #(period_ns / 2);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d compared %0d mismatches %0d", chain, compared[chain], mismatches[chain]);
      failed += (mismatches[chain] != 0);
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d chains shift wrongly", failed);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
