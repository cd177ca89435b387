// Register file and event counters behind an AXI4-Lite slave.
module frc_csr #(
  parameter int BANKS = 8
) (
  input  logic        cfg_clk,
  input  logic        core_clk,
  input  logic        cfg_rst,
  input  logic        core_rst,
  input  logic        core_port_rst,      // from the core reset synchronizer to the end of core_rst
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
  localparam logic [3:0] REVISION = 4'd2;

  // RESETS SEEN BY THE SLAVE
  // The readies are registered, so they are dropped one cfg_clk edge before the cfg reset clears
  // the held beats. A beat is never taken at the edge that clears the interface.
  //
  // The readies follow the core reset from its synchronizer, but a write can still complete at the last
  // cfg_clk edge before they fall, with its commit due inside the core reset. Such a write is held
  // until the core logic is out of reset and takes commits again, and its B response waits for it.
  logic cfg_rst_seen;
  logic interface_reset;
  logic ready_reset;
  logic response_reset;
  logic core_closed;      // core reset on its way, active, or commits still ignored after it

  always_ff @(posedge cfg_clk) begin
    cfg_rst_seen <= cfg_rst;
  end

  assign interface_reset = cfg_rst_seen;
  assign ready_reset = cfg_rst | core_port_rst;
  assign response_reset = cfg_rst | cfg_rst_seen;

  // WRITE CHANNELS (cfg_clk)
  logic        address_ready;
  logic        data_ready;
  logic        address_taken;
  logic        data_taken;
  logic        address_held;
  logic        data_held;
  logic        address_held_next;
  logic        data_held_next;
  logic        write_complete;
  logic        write_due;
  logic        write_go;
  logic        write_deferred;
  logic        write_deferred_next;
  logic        write_commit;
  logic        write_response;
  logic        write_response_next;
  logic        address_capture_clk;
  logic        data_capture_clk;
  logic [5:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  assign address_taken = csr_awvalid & csr_awready;
  assign data_taken = csr_wvalid & csr_wready;
  assign write_complete = (address_held | address_taken) & (data_held | data_taken);
  assign address_held_next = !interface_reset & (address_held | address_taken) & !write_complete;
  assign data_held_next = !interface_reset & (data_held | data_taken) & !write_complete;
  assign write_due = write_complete | write_deferred;
  assign write_go = write_due & !core_closed;
  assign write_deferred_next = !interface_reset & write_due & core_closed;
  assign write_response_next = !response_reset & (write_go | (write_response & !csr_bready));

  always_ff @(posedge cfg_clk) begin
    address_held <= address_held_next;
    data_held <= data_held_next;
    write_deferred <= write_deferred_next;
    write_commit <= !interface_reset & write_go;
    write_response <= write_response_next;
    address_ready <= !ready_reset & !address_held_next & !write_deferred_next & !write_response_next;
    data_ready <= !ready_reset & !data_held_next & !write_deferred_next & !write_response_next;
  end

  frc_clock_gate u_address_capture_gate (
    .clk        (cfg_clk),
    .enable     (address_taken | interface_reset),
    .test_enable(scan_en),
    .gated_clk  (address_capture_clk)
  );

  always_ff @(posedge address_capture_clk) begin
    write_address <= csr_awaddr[7:2];
  end

  frc_clock_gate u_data_capture_gate (
    .clk        (cfg_clk),
    .enable     (data_taken | interface_reset),
    .test_enable(scan_en),
    .gated_clk  (data_capture_clk)
  );

  always_ff @(posedge data_capture_clk) begin
    write_data <= csr_wdata;
    write_strobe <= csr_wstrb;
  end

  // READ CHANNELS (cfg_clk)
  logic        read_ready;
  logic        read_taken;
  logic        read_pending;
  logic        read_pending_next;
  logic        read_response;
  logic        read_response_next;
  logic        read_capture_clk;
  logic        read_data_clk;
  logic [5:0]  read_address;
  logic [31:0] read_data;
  logic [31:0] register_value;

  assign read_taken = csr_arvalid & csr_arready;
  assign read_pending_next = !interface_reset & read_taken;
  assign read_response_next = !response_reset & (read_pending | (read_response & !csr_rready));

  always_ff @(posedge cfg_clk) begin
    read_pending <= read_pending_next;
    read_response <= read_response_next;
    read_ready <= !ready_reset & !read_pending_next & !read_response_next;
  end

  frc_clock_gate u_read_capture_gate (
    .clk        (cfg_clk),
    .enable     (read_taken | interface_reset),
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
    .enable     (read_pending | interface_reset),
    .test_enable(scan_en),
    .gated_clk  (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (interface_reset) begin
      read_data <= '0;
    end else begin
      read_data <= register_value;
    end
  end

  // AXI OUTPUTS
  assign csr_awready = address_ready;
  assign csr_wready = data_ready;
  assign csr_bvalid = write_response;
  assign csr_bresp = 2'b00;
  assign csr_arready = read_ready;
  assign csr_rvalid = read_response;
  assign csr_rdata = read_data;
  assign csr_rresp = 2'b00;

  // COMMIT
  // write_commit stays high for one cfg_clk cycle, which holds two core_clk edges. Only the first,
  // half a cfg_clk cycle after the write is complete, takes the write.
  //
  // At power-up the core reset can end before the cfg reset has cleared write_commit. The readies
  // stay low in the core reset, so no write can commit in the first three core_clk cycles after it,
  // and commits are ignored there.
  logic       commit_seen;
  logic       commit;
  logic [1:0] commit_hold;

  always_ff @(posedge core_clk) begin
    commit_seen <= write_commit;
    if (core_rst) begin
      commit_hold <= 2'd3;
    end else if (commit_hold != 2'd0) begin
      commit_hold <= commit_hold - 2'd1;
    end
  end

  assign commit = write_commit & !commit_seen & (commit_hold == 2'd0);
  assign core_closed = core_port_rst | (commit_hold != 2'd0);

  // WRITE DATA
  logic [31:0] strobe_mask;
  logic        freeze;  // CONTROL bit 2: counters ignore events
  logic [2:0]  control_word;
  logic [19:0] window_word;
  logic [31:0] lead_limit_word;
  logic        clear_all;
  logic [COUNTERS-1:0] counter_clear;

  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign control_word = (write_data[2:0] & strobe_mask[2:0]) | ({freeze, consolidated_enable, direct_enable} & ~strobe_mask[2:0]);
  assign window_word = (write_data[19:0] & strobe_mask[19:0]) | (window & ~strobe_mask[19:0]);
  assign lead_limit_word = (write_data & strobe_mask) | ({11'd0, lead_limit} & ~strobe_mask);
  // Bit 0 clears every counter and bit i+1 counter i alone, each under its byte strobe.
  assign clear_all = write_strobe[0] & write_data[0];
  for (genvar i = 0; i < COUNTERS; i++) begin : g_clear
    assign counter_clear[i] = commit & (write_address == COUNTER_CLEAR)
                            & (clear_all | (strobe_mask[i + 1] & write_data[i + 1]));
  end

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
      freeze <= 1'b0;
    end else begin
      direct_enable <= control_word[0];
      consolidated_enable <= control_word[1];
      freeze <= control_word[2];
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
      .enable     ((event_pulse[i] & !freeze) | counter_clear[i] | core_rst),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    // A clear wins over an event in the same cycle.
    always_ff @(posedge counter_clk) begin
      if (core_rst | counter_clear[i]) begin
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
      CONTROL: register_value = {29'd0, freeze, consolidated_enable, direct_enable};
      WINDOW: register_value = {12'd0, window};
      LEAD_LIMIT: register_value = {11'd0, lead_limit};
      STATUS: register_value = {29'd0, consolidated_watermark_valid, direct_watermark_valid, ready};
      INFO: register_value = {16'h4652, 4'd0, REVISION, 4'd0, 4'(BANKS)};
      default: register_value = '0;
    endcase
    for (int i = 0; i < COUNTERS; i++) begin
      if (read_address == FIRST_COUNTER + 6'(i)) begin
        register_value = counter[i];
      end
    end
  end

  // CHECKS
  // Each check is stated from the cycle before, so it also holds from an unset start state.
  a_ready_in_reset: assert property (@(posedge cfg_clk) ready_reset |=> !(csr_awready | csr_wready | csr_arready));
  a_response_in_reset: assert property (@(posedge cfg_clk) response_reset |=> !(csr_bvalid | csr_rvalid));
  a_write_once: assert property (@(posedge cfg_clk) write_complete |=> !write_complete);
  a_commit_once: assert property (@(posedge core_clk) commit |=> !commit);

endmodule
