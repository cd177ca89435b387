// Direct-versus-consolidated feed reconciler.
module frc #(
  parameter int BANKS = 6
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic         direct_tvalid,
  output logic         direct_tready,
  input  logic [255:0] direct_tdata,

  input  logic         consolidated_tvalid,
  output logic         consolidated_tready,
  input  logic [255:0] consolidated_tdata,

  output logic         result_tvalid,
  input  logic         result_tready,
  output logic [255:0] result_tdata,

  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [7:0]   csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [7:0]   csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int QUEUE_DEPTH = 4;   // records per feed in each bank

  // RESETS
  logic core_rst_synced;
  logic cfg_rst_synced;
  logic rst;
  logic cfg_rst;

  frc_sync u_core_sync (
    .clk     (core_clk),
    .async_in(core_rst_n),
    .sync_out(core_rst_synced)
  );

  frc_sync u_cfg_sync (
    .clk     (cfg_clk),
    .async_in(cfg_rst_n),
    .sync_out(cfg_rst_synced)
  );

  assign cfg_rst = !cfg_rst_synced;

  // The core logic takes its reset two stages after the synchronizer. The port readies are registered
  // from the synchronizer's output, so they are low from the first edge at which the logic behind them
  // is in reset, at either phase of cfg_clk, and they stay low until the logic has left it.
  logic [1:0] core_rst_delay;
  logic       port_rst;

  always_ff @(posedge core_clk) begin
    core_rst_delay <= {core_rst_delay[0], !core_rst_synced};
  end

  assign rst = core_rst_delay[1];
  assign port_rst = !core_rst_synced | rst;

  // SCAN
  // The chains are stitched after placement.
  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // SETTINGS
  logic        direct_enable;
  logic        consolidated_enable;
  logic [19:0] window;
  logic [20:0] lead_limit;

  // BANK STATUS
  logic [BANKS-1:0] bank_ready;
  logic [BANKS-1:0] bank_direct_room;
  logic [BANKS-1:0] bank_consolidated_room;
  logic [BANKS-1:0] bank_direct_queued;
  logic [BANKS-1:0] bank_consolidated_queued;
  logic [BANKS-1:0] bank_direct_range_block;
  logic [BANKS-1:0] bank_consolidated_range_block;
  logic             ready;

  assign ready = &bank_ready;

  // DIRECT FEED
  logic        direct_valid;
  logic [2:0]  direct_bank;
  logic [7:0]  direct_row;
  logic [1:0]  direct_type;
  logic [79:0] direct_key;
  logic [22:0] direct_time;
  logic [21:0] direct_tag;
  logic        direct_in_sequence;
  logic [56:0] direct_reference;         // R before the record, T for a first record
  logic [56:0] direct_watermark;
  logic        direct_watermark_valid;
  logic        direct_first_hold;
  logic        direct_restart;
  logic        direct_count_record;
  logic        direct_count_out_of_sequence;
  logic        direct_count_restart;

  // CONSOLIDATED FEED
  logic        consolidated_valid;
  logic [2:0]  consolidated_bank;
  logic [7:0]  consolidated_row;
  logic [1:0]  consolidated_type;
  logic [79:0] consolidated_key;
  logic [22:0] consolidated_time;
  logic [21:0] consolidated_tag;
  logic        consolidated_in_sequence;
  logic [56:0] consolidated_reference;   // R before the record, T for a first record
  logic [56:0] consolidated_watermark;
  logic        consolidated_watermark_valid;
  logic        consolidated_first_hold;
  logic        consolidated_restart;
  logic        consolidated_count_record;
  logic        consolidated_count_out_of_sequence;
  logic        consolidated_count_restart;

  // FIRST-TIME FLOOR
  logic [56:0] floor;
  logic        floor_valid;

  frc_floor u_floor (
    .clk                         (core_clk),
    .rst                         (rst),
    .scan_en                     (scan_en),
    .direct_enable               (direct_enable),
    .direct_watermark_valid      (direct_watermark_valid),
    .direct_watermark            (direct_watermark),
    .consolidated_enable         (consolidated_enable),
    .consolidated_watermark_valid(consolidated_watermark_valid),
    .consolidated_watermark      (consolidated_watermark),
    .floor                       (floor),
    .floor_valid                 (floor_valid)
  );

  // INGRESS
  frc_ingress #(
    .BANKS(BANKS)
  ) u_direct (
    .clk                  (core_clk),
    .rst                  (rst),
    .port_rst             (port_rst),
    .scan_en              (scan_en),
    .s_tvalid             (direct_tvalid),
    .s_tready             (direct_tready),
    .s_tdata              (direct_tdata),
    .enable               (direct_enable),
    .lead_limit           (lead_limit),
    .ready                (ready),
    .other_watermark      (consolidated_watermark),
    .other_watermark_valid(consolidated_watermark_valid),
    .floor                (floor),
    .floor_valid          (floor_valid),
    .other_restart        (consolidated_restart),
    .other_enable         (consolidated_enable),
    .room                 (&bank_direct_room),
    .queued               (|bank_direct_queued),
    .range_block          (|bank_direct_range_block),
    .record_valid         (direct_valid),
    .record_bank          (direct_bank),
    .record_row           (direct_row),
    .record_type          (direct_type),
    .record_key           (direct_key),
    .record_time          (direct_time),
    .record_tag           (direct_tag),
    .record_in_sequence   (direct_in_sequence),
    .record_reference     (direct_reference),
    .watermark            (direct_watermark),
    .watermark_valid      (direct_watermark_valid),
    .first_hold           (direct_first_hold),
    .restart              (direct_restart),
    .count_record         (direct_count_record),
    .count_out_of_sequence(direct_count_out_of_sequence),
    .count_restart        (direct_count_restart)
  );

  frc_ingress #(
    .BANKS(BANKS)
  ) u_consolidated (
    .clk                  (core_clk),
    .rst                  (rst),
    .port_rst             (port_rst),
    .scan_en              (scan_en),
    .s_tvalid             (consolidated_tvalid),
    .s_tready             (consolidated_tready),
    .s_tdata              (consolidated_tdata),
    .enable               (consolidated_enable),
    .lead_limit           (lead_limit),
    .ready                (ready),
    .other_watermark      (direct_watermark),
    .other_watermark_valid(direct_watermark_valid),
    .floor                (floor),
    .floor_valid          (floor_valid),
    .other_restart        (direct_restart),
    .other_enable         (direct_enable),
    .room                 (&bank_consolidated_room),
    .queued               (|bank_consolidated_queued),
    .range_block          (|bank_consolidated_range_block),
    .record_valid         (consolidated_valid),
    .record_bank          (consolidated_bank),
    .record_row           (consolidated_row),
    .record_type          (consolidated_type),
    .record_key           (consolidated_key),
    .record_time          (consolidated_time),
    .record_tag           (consolidated_tag),
    .record_in_sequence   (consolidated_in_sequence),
    .record_reference     (consolidated_reference),
    .watermark            (consolidated_watermark),
    .watermark_valid      (consolidated_watermark_valid),
    .first_hold           (consolidated_first_hold),
    .restart              (consolidated_restart),
    .count_record         (consolidated_count_record),
    .count_out_of_sequence(consolidated_count_out_of_sequence),
    .count_restart        (consolidated_count_restart)
  );

  // BANKS
  logic [BANKS-1:0]        bank_result_valid;
  logic [BANKS-1:0]        bank_result_age;
  logic [BANKS-1:0][175:0] bank_result_data;
  logic [BANKS-1:0]        bank_result_ready;

  for (genvar b = 0; b < BANKS; b++) begin : u_bank
    frc_bank #(
      .BANK_INDEX (b),
      .BANKS      (BANKS),
      .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_bank (
      .clk                         (core_clk),
      .rst                         (rst),
      .scan_en                     (scan_en),
      .direct_valid                (direct_valid),
      .direct_bank                 (direct_bank),
      .direct_row                  (direct_row),
      .direct_type                 (direct_type),
      .direct_key                  (direct_key),
      .direct_time                 (direct_time),
      .direct_tag                  (direct_tag),
      .direct_in_sequence          (direct_in_sequence),
      .direct_reference            (direct_reference),
      .consolidated_valid          (consolidated_valid),
      .consolidated_bank           (consolidated_bank),
      .consolidated_row            (consolidated_row),
      .consolidated_type           (consolidated_type),
      .consolidated_key            (consolidated_key),
      .consolidated_time           (consolidated_time),
      .consolidated_tag            (consolidated_tag),
      .consolidated_in_sequence    (consolidated_in_sequence),
      .consolidated_reference      (consolidated_reference),
      .direct_watermark            (direct_watermark),
      .direct_watermark_valid      (direct_watermark_valid),
      .direct_enable               (direct_enable),
      .direct_first_hold           (direct_first_hold),
      .consolidated_watermark      (consolidated_watermark),
      .consolidated_watermark_valid(consolidated_watermark_valid),
      .consolidated_enable         (consolidated_enable),
      .consolidated_first_hold     (consolidated_first_hold),
      .window                      (window),
      .direct_room                 (bank_direct_room[b]),
      .consolidated_room           (bank_consolidated_room[b]),
      .direct_queued               (bank_direct_queued[b]),
      .consolidated_queued         (bank_consolidated_queued[b]),
      .direct_range_block          (bank_direct_range_block[b]),
      .consolidated_range_block    (bank_consolidated_range_block[b]),
      .ready                       (bank_ready[b]),
      .result_valid                (bank_result_valid[b]),
      .result_age                  (bank_result_age[b]),
      .result_data                 (bank_result_data[b]),
      .result_ready                (bank_result_ready[b])
    );
  end

  // MERGE
  logic count_match;
  logic count_expired;
  logic count_evicted;
  logic count_gap_out_of_sequence;

  frc_merge #(
    .BANKS(BANKS)
  ) u_merge (
    .clk                  (core_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .bank_valid           (bank_result_valid),
    .bank_age             (bank_result_age),
    .bank_data            (bank_result_data),
    .bank_ready           (bank_result_ready),
    .result_tvalid        (result_tvalid),
    .result_tready        (result_tready),
    .result_tdata         (result_tdata),
    .count_match          (count_match),
    .count_expired        (count_expired),
    .count_evicted        (count_evicted),
    .count_out_of_sequence(count_gap_out_of_sequence)
  );

  // REGISTERS
  frc_csr #(
    .BANKS(BANKS)
  ) u_csr (
    .cfg_clk                     (cfg_clk),
    .core_clk                    (core_clk),
    .cfg_rst                     (cfg_rst),
    .core_rst                    (rst),
    .core_port_rst               (port_rst),
    .scan_en                     (scan_en),
    .csr_awvalid                 (csr_awvalid),
    .csr_awready                 (csr_awready),
    .csr_awaddr                  (csr_awaddr),
    .csr_wvalid                  (csr_wvalid),
    .csr_wready                  (csr_wready),
    .csr_wdata                   (csr_wdata),
    .csr_wstrb                   (csr_wstrb),
    .csr_bvalid                  (csr_bvalid),
    .csr_bready                  (csr_bready),
    .csr_bresp                   (csr_bresp),
    .csr_arvalid                 (csr_arvalid),
    .csr_arready                 (csr_arready),
    .csr_araddr                  (csr_araddr),
    .csr_rvalid                  (csr_rvalid),
    .csr_rready                  (csr_rready),
    .csr_rdata                   (csr_rdata),
    .csr_rresp                   (csr_rresp),
    .direct_enable               (direct_enable),
    .consolidated_enable         (consolidated_enable),
    .window                      (window),
    .lead_limit                  (lead_limit),
    .ready                       (ready),
    .direct_watermark_valid      (direct_watermark_valid),
    .consolidated_watermark_valid(consolidated_watermark_valid),
    .direct_record               (direct_count_record),
    .consolidated_record         (consolidated_count_record),
    .match                       (count_match),
    .gap_expired                 (count_expired),
    .gap_evicted                 (count_evicted),
    .gap_out_of_sequence         (count_gap_out_of_sequence),
    .direct_out_of_sequence      (direct_count_out_of_sequence),
    .consolidated_out_of_sequence(consolidated_count_out_of_sequence),
    .direct_restart              (direct_count_restart),
    .consolidated_restart        (consolidated_count_restart)
  );

endmodule
