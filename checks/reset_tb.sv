// Asserts both resets of the netlist for their minimum lengths and requires known control outputs after them.
`timescale 1ns/10ps

module reset_tb;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  wire         direct_tready;
  wire         consolidated_tready;
  wire         result_tvalid;
  wire [255:0] result_tdata;
  wire         csr_awready;
  wire         csr_wready;
  wire         csr_bvalid;
  wire [1:0]   csr_bresp;
  wire         csr_arready;
  wire         csr_rvalid;
  wire [31:0]  csr_rdata;
  wire [1:0]   csr_rresp;
  wire [15:0]  scan_out;

  frc dut (
    .core_clk            (core_clk),
    .cfg_clk             (cfg_clk),
    .core_rst_n          (core_rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .direct_tvalid       (1'b0),
    .direct_tready       (direct_tready),
    .direct_tdata        ('0),
    .consolidated_tvalid (1'b0),
    .consolidated_tready (consolidated_tready),
    .consolidated_tdata  ('0),
    .result_tvalid       (result_tvalid),
    .result_tready       (1'b1),
    .result_tdata        (result_tdata),
    .csr_awvalid         (1'b0),
    .csr_awready         (csr_awready),
    .csr_awaddr          ('0),
    .csr_wvalid          (1'b0),
    .csr_wready          (csr_wready),
    .csr_wdata           ('0),
    .csr_wstrb           ('0),
    .csr_bvalid          (csr_bvalid),
    .csr_bready          (1'b1),
    .csr_bresp           (csr_bresp),
    .csr_arvalid         (1'b0),
    .csr_arready         (csr_arready),
    .csr_araddr          ('0),
    .csr_rvalid          (csr_rvalid),
    .csr_rready          (1'b1),
    .csr_rdata           (csr_rdata),
    .csr_rresp           (csr_rresp),
    .scan_en             (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out)
  );

  real period_ns = 0.909;
  int cycles = 0;
  int core_reset_cycles = 0;
  int cfg_reset_cycles = 0;
  int check_from = 0;
  logic [255:0] reserved = '0;

  // SETTINGS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("core_reset_cycles=%d", core_reset_cycles)
        || !$value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles) || !$value$plusargs("check_from=%d", check_from)
        || !$value$plusargs("reserved=%h", reserved)) begin
      $fatal(1, "RESET FAIL: +cycles, +core_reset_cycles, +cfg_reset_cycles, +check_from and +reserved are needed");
    end
    if (check_from <= 2 * cfg_reset_cycles || check_from <= core_reset_cycles || cycles <= check_from) begin
      $fatal(1, "RESET FAIL: +check_from must lie after both resets and before the end");
    end
  end

  // CLOCKS
  // Core rising edges at k * period for k >= 1, cfg_clk rising on the even ones.
  initial begin
    #(period_ns);
    for (int edge_count = 1; edge_count <= cycles + 1; edge_count++) begin
      core_clk = 1'b1;
      cfg_clk = (edge_count % 2) == 0;
      #(period_ns / 2);
      core_clk = 1'b0;
      #(period_ns / 2);
    end
  end

  // RESETS
  // Both fall together a quarter period after time 0 and rise after their own minimum lengths.
  initial begin
    #(period_ns / 4);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        #(core_reset_cycles * period_ns);
        core_rst_n = 1'b1;
      end
      begin
        #(cfg_reset_cycles * 2 * period_ns);
        cfg_rst_n = 1'b1;
      end
    join
  end

  // CHECK
  // Outputs are sampled just ahead of every core_clk rising edge from check_from on.
  int watched = 0;
  int unknown = 0;
  int samples = 0;

  task automatic check_bit(string name, logic value, int cycle);
    if ($isunknown(value)) begin
      if (unknown < 20) begin
        $display("RESET X %s cycle %0d value %b", name, cycle, value);
      end
      unknown++;
    end
    if (cycle == check_from) begin
      watched++;
    end
  endtask

  initial begin
    #(period_ns * check_from - period_ns / 10);
    for (int cycle = check_from; cycle <= cycles; cycle++) begin
      check_bit("direct_tready", direct_tready, cycle);
      check_bit("consolidated_tready", consolidated_tready, cycle);
      check_bit("result_tvalid", result_tvalid, cycle);
      check_bit("csr_awready", csr_awready, cycle);
      check_bit("csr_wready", csr_wready, cycle);
      check_bit("csr_bvalid", csr_bvalid, cycle);
      check_bit("csr_arready", csr_arready, cycle);
      check_bit("csr_rvalid", csr_rvalid, cycle);
      for (int index = 0; index < 2; index++) begin
        check_bit($sformatf("csr_bresp[%0d]", index), csr_bresp[index], cycle);
        check_bit($sformatf("csr_rresp[%0d]", index), csr_rresp[index], cycle);
      end
      for (int index = 0; index < 256; index++) begin
        if (reserved[index]) begin
          check_bit($sformatf("result_tdata[%0d]", index), result_tdata[index], cycle);
        end
      end
      samples++;
      #(period_ns);
    end
    $display("RESET WATCHED %0d bits over %0d cycles from cycle %0d, %0d unknown", watched, samples, check_from,
             unknown);
    $display("RESET END direct_tready %b consolidated_tready %b result_tvalid %b csr_awready %b csr_arready %b",
             direct_tready, consolidated_tready, result_tvalid, csr_awready, csr_arready);
    if (unknown != 0) begin
      $error("RESET FAIL: %0d unknown output samples after reset", unknown);
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
