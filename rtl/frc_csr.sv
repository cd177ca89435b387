// Register file and event counters behind an AXI4-Lite slave.
module frc_csr #(
  parameter int BANKS = 8
) (
  input  logic        cfg_clk,
  input  logic        core_clk,
  input  logic        cfg_rst,
  input  logic        core_rst,
  input  logic        scan_en,

  // AXI4-Lite slave (cfg_clk)
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [7:0]  csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [7:0]  csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,

  // Settings (core_clk)
  output logic        direct_enable,
  output logic        consolidated_enable,
  output logic [19:0] window,
  output logic [20:0] lead_limit,

  // Status
  input  logic        ready,
  input  logic        direct_watermark_valid,
  input  logic        consolidated_watermark_valid,

  // Counted events, one-cycle pulses
  input  logic        direct_record,
  input  logic        consolidated_record,
  input  logic        match,
  input  logic        gap_expired,
  input  logic        gap_evicted,
  input  logic        gap_out_of_sequence,
  input  logic        direct_out_of_sequence,
  input  logic        consolidated_out_of_sequence,
  input  logic        direct_restart,
  input  logic        consolidated_restart
);

  localparam int COUNTERS = 10;
  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] WINDOW = 6'h01;
  localparam logic [5:0] LEAD_LIMIT = 6'h02;
  localparam logic [5:0] STATUS = 6'h03;
  localparam logic [5:0] FIRST_COUNTER = 6'h04;
  localparam logic [5:0] COUNTER_CLEAR = 6'h0e;
  localparam logic [5:0] INFO = 6'h0f;
  localparam logic [31:0] LEAD_LIMIT_MAX = 32'h0010_0000;

  // INTERFACE STATE (cfg_clk)
  logic        core_rst_seen;
  logic        interface_reset;
  logic        write_start;
  logic        write_done;
  logic        write_ready;
  logic        write_response;
  logic        write_capture_clk;
  logic [5:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_start;
  logic        read_done;
  logic        read_ready;
  logic        read_busy;
  logic        read_response;
  logic        read_capture_clk;
  logic        read_data_clk;
  logic [5:0]  read_address;
  logic [31:0] read_data;
  logic [31:0] register_value;
  logic        cfg_phase;

  always_ff @(posedge cfg_clk) begin
    core_rst_seen <= core_rst;
  end

  assign interface_reset = cfg_rst | core_rst_seen;

  // Ready rises a cycle after both valids are seen, with the payload already captured. AXI keeps
  // valid and payload stable until the handshake, so the handshake ends at the next cfg_clk edge.
  assign write_start = csr_awvalid & csr_wvalid & !write_ready & !write_response & !interface_reset;
  assign write_done = write_ready & !interface_reset;
  assign read_start = csr_arvalid & !read_ready & !read_busy & !read_response & !interface_reset;
  assign read_done = read_ready & !interface_reset;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
      read_ready <= 1'b0;
      read_busy <= 1'b0;
      read_response <= 1'b0;
    end else begin
      write_ready <= write_start;
      if (write_done) begin
        write_response <= 1'b1;
      end else if (csr_bready) begin
        write_response <= 1'b0;
      end
      read_ready <= read_start;
      read_busy <= read_done;
      if (read_busy) begin
        read_response <= 1'b1;
      end else if (csr_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  frc_clock_gate u_write_capture_gate (
    .clk        (cfg_clk),
    .enable     (write_start | cfg_rst),
    .test_enable(scan_en),
    .gated_clk  (write_capture_clk)
  );

  always_ff @(posedge write_capture_clk) begin
    write_address <= csr_awaddr[7:2];
    write_data <= csr_wdata;
    write_strobe <= csr_wstrb;
  end

  frc_clock_gate u_read_capture_gate (
    .clk        (cfg_clk),
    .enable     (read_start | cfg_rst),
    .test_enable(scan_en),
    .gated_clk  (read_capture_clk)
  );

  always_ff @(posedge read_capture_clk) begin
    read_address <= csr_araddr[7:2];
  end

  logic unused_byte_offset;
  assign unused_byte_offset = ^{csr_awaddr[1:0], csr_araddr[1:0]};

  // The value is taken one cfg_clk cycle after the address handshake, so it is never older than it.
  frc_clock_gate u_read_data_gate (
    .clk        (cfg_clk),
    .enable     (read_busy | cfg_rst),
    .test_enable(scan_en),
    .gated_clk  (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (cfg_rst) begin
      read_data <= '0;
    end else begin
      read_data <= register_value;
    end
  end

  // AXI OUTPUTS
  assign csr_awready = write_ready & !interface_reset;
  assign csr_wready = write_ready & !interface_reset;
  assign csr_bvalid = write_response & !cfg_rst;
  assign csr_bresp = 2'b00;
  assign csr_arready = read_ready & !interface_reset;
  assign csr_rvalid = read_response & !cfg_rst;
  assign csr_rdata = read_data;
  assign csr_rresp = 2'b00;

  // PHASE OF cfg_clk
  // cfg_phase toggles at every cfg_clk edge. It differs from its core copy in the first core cycle
  // of a cfg cycle, so a write commits once, at the core edge that ends the handshake.
  logic phase_seen;
  logic commit;

  always_ff @(posedge cfg_clk) begin
    cfg_phase <= !cfg_rst & !cfg_phase;
  end

  always_ff @(posedge core_clk) begin
    phase_seen <= cfg_phase;
  end

  assign commit = write_done & (cfg_phase == phase_seen);

  // WRITE DATA
  logic [31:0] strobe_mask;
  logic [1:0]  control_word;
  logic [19:0] window_word;
  logic [31:0] lead_limit_word;
  logic        counter_clear;

  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign control_word = (write_data[1:0] & strobe_mask[1:0]) | ({consolidated_enable, direct_enable} & ~strobe_mask[1:0]);
  assign window_word = (write_data[19:0] & strobe_mask[19:0]) | (window & ~strobe_mask[19:0]);
  assign lead_limit_word = (write_data & strobe_mask) | ({11'd0, lead_limit} & ~strobe_mask);
  assign counter_clear = commit & (write_address == COUNTER_CLEAR) & write_strobe[0] & write_data[0];

  // SETTINGS (core_clk)
  logic control_clk;
  logic window_clk;
  logic lead_limit_clk;

  frc_clock_gate u_control_gate (
    .clk        (core_clk),
    .enable     ((commit & (write_address == CONTROL)) | core_rst),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_rst) begin
      direct_enable <= 1'b1;
      consolidated_enable <= 1'b1;
    end else begin
      direct_enable <= control_word[0];
      consolidated_enable <= control_word[1];
    end
  end

  frc_clock_gate u_window_gate (
    .clk        (core_clk),
    .enable     ((commit & (write_address == WINDOW)) | core_rst),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (core_rst) begin
      window <= 20'h00400;
    end else begin
      window <= window_word[19:0];
    end
  end

  frc_clock_gate u_lead_limit_gate (
    .clk        (core_clk),
    .enable     ((commit & (write_address == LEAD_LIMIT)) | core_rst),
    .test_enable(scan_en),
    .gated_clk  (lead_limit_clk)
  );

  always_ff @(posedge lead_limit_clk) begin
    if (core_rst) begin
      lead_limit <= LEAD_LIMIT_MAX[20:0];
    end else if (lead_limit_word > LEAD_LIMIT_MAX) begin
      lead_limit <= LEAD_LIMIT_MAX[20:0];
    end else begin
      lead_limit <= lead_limit_word[20:0];
    end
  end

  // COUNTERS (core_clk)
  logic [COUNTERS-1:0]       event_pulse;
  logic [COUNTERS-1:0][31:0] counter;

  assign event_pulse = {
    consolidated_restart,
    direct_restart,
    consolidated_out_of_sequence,
    direct_out_of_sequence,
    gap_out_of_sequence,
    gap_evicted,
    gap_expired,
    match,
    consolidated_record,
    direct_record
  };

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    frc_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (event_pulse[i] | counter_clear | core_rst),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    // A clear wins over an event in the same cycle.
    always_ff @(posedge counter_clk) begin
      if (core_rst | counter_clear) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

  // READ MUX
  always_comb begin
    register_value = '0;
    case (read_address)
      CONTROL: register_value = {30'd0, consolidated_enable, direct_enable};
      WINDOW: register_value = {12'd0, window};
      LEAD_LIMIT: register_value = {11'd0, lead_limit};
      STATUS: register_value = {29'd0, consolidated_watermark_valid, direct_watermark_valid, ready};
      INFO: register_value = {16'h4652, 12'd0, 4'(BANKS)};
      default: register_value = '0;
    endcase
    for (int i = 0; i < COUNTERS; i++) begin
      if (read_address == FIRST_COUNTER + 6'(i)) begin
        register_value = counter[i];
      end
    end
  end

  // PROTOCOL ASSUMPTIONS
  // The early ready depends on the master holding valid and payload until the handshake.
  always_ff @(posedge cfg_clk) begin
    if (write_done) begin
      assert (csr_awvalid && csr_wvalid && csr_awaddr[7:2] == write_address && csr_wdata == write_data && csr_wstrb == write_strobe);
    end
    if (read_done) begin
      assert (csr_arvalid && csr_araddr[7:2] == read_address);
    end
  end

endmodule
