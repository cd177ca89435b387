`timescale 1ns/1ps

module frc_tb;
  import frc_tb_pkg::*;

  // PORTS
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         direct_tvalid = 1'b0;
  wire          direct_tready;
  logic [255:0] direct_tdata = '0;
  logic         consolidated_tvalid = 1'b0;
  wire          consolidated_tready;
  logic [255:0] consolidated_tdata = '0;
  wire          result_tvalid;
  logic         result_tready = 1'b0;
  wire  [255:0] result_tdata;
  logic         csr_awvalid = 1'b0;
  wire          csr_awready;
  logic [7:0]   csr_awaddr = '0;
  logic         csr_wvalid = 1'b0;
  wire          csr_wready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  wire          csr_bvalid;
  logic         csr_bready = 1'b0;
  wire  [1:0]   csr_bresp;
  logic         csr_arvalid = 1'b0;
  wire          csr_arready;
  logic [7:0]   csr_araddr = '0;
  wire          csr_rvalid;
  logic         csr_rready = 1'b0;
  wire  [31:0]  csr_rdata;
  wire  [1:0]   csr_rresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  frc dut (
    .core_clk            (core_clk),
    .cfg_clk             (cfg_clk),
    .core_rst_n          (core_rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .direct_tvalid       (direct_tvalid),
    .direct_tready       (direct_tready),
    .direct_tdata        (direct_tdata),
    .consolidated_tvalid (consolidated_tvalid),
    .consolidated_tready (consolidated_tready),
    .consolidated_tdata  (consolidated_tdata),
    .result_tvalid       (result_tvalid),
    .result_tready       (result_tready),
    .result_tdata        (result_tdata),
    .csr_awvalid         (csr_awvalid),
    .csr_awready         (csr_awready),
    .csr_awaddr          (csr_awaddr),
    .csr_wvalid          (csr_wvalid),
    .csr_wready          (csr_wready),
    .csr_wdata           (csr_wdata),
    .csr_wstrb           (csr_wstrb),
    .csr_bvalid          (csr_bvalid),
    .csr_bready          (csr_bready),
    .csr_bresp           (csr_bresp),
    .csr_arvalid         (csr_arvalid),
    .csr_arready         (csr_arready),
    .csr_araddr          (csr_araddr),
    .csr_rvalid          (csr_rvalid),
    .csr_rready          (csr_rready),
    .csr_rdata           (csr_rdata),
    .csr_rresp           (csr_rresp),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // SETTINGS
  string  test_name = "workload";
  string  test_list[$];              // the run's tests in order, from a comma-separated +test
  int     test_index;
  string  current_test;
  bit     trace;
  int     seed = 1;
  real    period_ns = 0.909;
  longint watchdog_edges = 400000;

  frc_model model = new();
  int banks = 8;
  bit banks_known;

  // CLOCKS
  // cfg_clk toggles on every rising edge of core_clk, so it rises on every second one
  initial begin
    real low_ns;
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    high_ns = period_ns - low_ns;
    forever begin
      #(low_ns);
      cfg_clk = !cfg_clk;
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // MONITOR STATE
  longint edge_count = 0;
  int     core_low = 0;              // edges in a row with core_rst_n low
  int     cfg_low = 0;               // cfg edges in a row with cfg_rst_n low
  bit     core_known = 0;            // a core reset has acted
  bit     cfg_known = 0;
  longint core_assert_edge = -1;
  longint core_release_edge = -1;
  longint core_drop_edge = -1;
  longint cfg_assert_edge = -1;
  longint cfg_release_edge = -1;
  bit     recovering = 1;            // until STATUS.ready is read as 1 after a core reset
  longint ready_zero_edge = -1;      // address edge of the latest STATUS read with ready low
  longint first_active_edge = -1;    // first tready or result_tvalid after the reset acted
  longint ready_read_edge = -1;      // edge at which STATUS.ready was last read as 1
  longint ready_after_low = -1;      // STATUS.ready set after this edge (n-th after the rise), worst
  longint ready_after_high = -1;     // and by this one
  longint pins_high_edge = -1;       // first edge with both reset pins high after either was low
  int     pins_high_cfg_edges;       // cfg_clk edges since then, that one included
  bit     csr_ready_seen[3];
  bit     csr_ready_busy[3];         // the channel was busy since the pins rose, so no figure
  int     csr_ready_rise_worst = -1; // cfg_clk cycles from the pins to the readies, worst
  int     csr_ready_figures;
  int     ready_figures;
  logic [1:0] control_ring[16];

  // RANGE
  // The range rule acts once some bank has loaded its effective horizon E, which the ports do not
  // show. E is known to be loaded when the horizon has stood valid, with no back-pressure, for the
  // 4,096 cycles in which the ager visits every row. A run may also set range_known where its own
  // case makes one bank's E certain.
  int      range_epoch = -1;
  longint  range_clean_edges;
  bit      range_known;
  longint  range_checked;            // records and heartbeats accepted under the range check

  // FEEDS
  record_t direct_queue[$];
  record_t consolidated_queue[$];
  bit      offered[2];
  record_t offer[2];
  int      offer_percent[2] = '{100, 100};
  bit      feed_pause[2];
  int      past_bound[2];
  int      past_range[2];
  longint  first_hold_until[2] = '{-1, -1};   // tready stays low after a transfer without a watermark
  bit      lead_open[2];                       // a first time put the feed far ahead: its lead is not bounded
  longint  accept_edge_of[int];
  longint  accepted_total[2];
  longint  change_edge_transfers[2];           // at the edge at which an enable change acts, and the next

  // RESULTS
  int      ready_percent = 100;
  longint  ready_low_until = 0;
  bit      result_held;
  logic [255:0] result_held_data;
  longint  beat_total;
  longint  last_beat_edge = -1;
  longint  latency_log_edge[$];      // transfer edge of each match
  longint  latency_log_value[$];
  int      latency_log_bank[$];
  longint  beat_edges[$];            // transfer edges of the latest beats
  int      expired_rows[$];          // rows of gap expired beats of bank 0
  longint  expired_edges[$];
  longint  held_edges;               // edges with the direct feed held past its lead bound

  // REGISTER ACCESS
  typedef struct {
    int          id;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          response_delay;     // cfg cycles before bready or rready rises
    int          data_lag;           // cfg cycles from awvalid to wvalid, negative for wvalid first
  } csr_request_t;

  typedef struct {
    bit          done;
    bit          dropped;
    bit          responded;
    longint      address_edge;
    longint      response_edge;
    logic [31:0] data;
  } csr_status_t;

  csr_request_t write_requests[$];
  csr_request_t read_requests[$];
  csr_status_t  write_status[int];
  csr_status_t  read_status[int];
  int           csr_next_id = 1;
  bit           csr_hold_in_reset;

  int           write_phase;         // 0 idle, 1 address and data, 2 response, 3 abandoned
  csr_request_t write_current;
  int           write_wait;
  bit           aw_done;
  bit           w_done;
  logic [7:0]   aw_address;
  longint       abandon_edge;
  int           read_phase;
  csr_request_t read_current;
  int           read_wait;
  logic         bvalid_held;
  bit           commit_pending;
  bit           commit_held;         // complete as the core reset came, applied after it
  longint       held_edge;           // edge at which the held write was complete
  longint       effect_edge = -1;    // edge at which the current write took effect
  logic [7:0]   commit_address;
  logic [31:0]  commit_data;
  logic [3:0]   commit_strobe;
  bit           commit_uncertain;
  logic         rvalid_held;
  logic [31:0]  rdata_held;

  // TEST STATE
  logic [21:0] tag_next[2];
  int          next_record_id = 1;
  longint      now_time;
  int          bucket_key_g[2048];

  // FEED QUEUES
  function automatic int queued(int source);
    return source == DIRECT ? direct_queue.size() : consolidated_queue.size();
  endfunction

  function automatic void enqueue(int source, record_t r);
    if (source == DIRECT)
      direct_queue.push_back(r);
    else
      consolidated_queue.push_back(r);
  endfunction

  function automatic void enqueue_front(int source, record_t r);
    if (source == DIRECT)
      direct_queue.push_front(r);
    else
      consolidated_queue.push_front(r);
  endfunction

  function automatic record_t dequeue(int source);
    return source == DIRECT ? direct_queue.pop_front() : consolidated_queue.pop_front();
  endfunction

  // CHECKS
  function automatic void fail(string message);
    model.now = edge_count;
    model.fail(message);
  endfunction

  function automatic logic [1:0] control_at(longint edge_number);
    return control_ring[edge_number % 16];
  endfunction

  // ACCEPTANCE
  function automatic void accept_feed(int source, bit beyond, bit beyond_range);
    record_t r;
    longint t;
    int other;
    r = offer[source];
    other = 1 - source;
    offered[source] = 0;
    accept_edge_of[r.id] = edge_count;
    accepted_total[source]++;

    if (core_in_reset()) begin
      fail($sformatf("%s transfer accepted with the core logic in reset",
                     source == DIRECT ? "direct" : "consolidated"));
      return;
    end

    if (beyond) begin
      past_bound[source]++;
      if (past_bound[source] > 2)
        fail($sformatf("%s feed accepted %0d records past its alignment bound (watermark %0h, other %0h%s)",
                       source == DIRECT ? "direct" : "consolidated", past_bound[source],
                       model.reference[source], model.reference[other],
                       model.mark_valid[other] ? "" : " not valid"));
    end else begin
      past_bound[source] = 0;
    end

    if (range_known)
      range_checked++;
    if (beyond_range) begin
      past_range[source]++;
      if (past_range[source] > 3)
        fail($sformatf("%s feed accepted %0d records past its range bound (watermark %0h, horizon at most %0h)",
                       source == DIRECT ? "direct" : "consolidated", past_range[source],
                       model.reference[source], model.horizon_bound()));
    end else begin
      past_range[source] = 0;
    end

    if (!model.mark_valid[source])
      first_hold_until[source] = edge_count + 3;
    if (model.enable_changed[source])
      change_edge_transfers[0]++;
    else if (edge_count == model.enable_change_edge[source] + 1)
      change_edge_transfers[1]++;

    model.now = edge_count;
    model.accept(r, edge_count);
    if (trace)
      $display("TRACE edge %0d accept %s kind %0d time %0h entry %h tag %h record %0d", edge_count,
               source == DIRECT ? "direct" : "consolidated", r.kind, event_time_of(r.timestamp),
               entry_time_of(r.timestamp), r.tag, r.id);

    // lead bound after the record, away from restarts and register changes. A first time has no
    // ceiling, so a lead that it makes is free until the other feed comes within LEAD_LIMIT.
    t = event_time_of(r.timestamp);
    for (int s = 0; s < 2; s++) begin
      if (model.special_edge[source] == edge_count && model.mark_valid[s] && model.mark_valid[1 - s] &&
          model.reference[s] - model.reference[1 - s] > model.lead_maximum(edge_count - 16) + 2 * SPAN)
        lead_open[s] = 1;
      if (!model.mark_valid[s] || !model.mark_valid[1 - s] ||
          model.reference[s] - model.reference[1 - s] <= model.lead_maximum(edge_count - 16))
        lead_open[s] = 0;
    end
    if (!lead_open[source] && model.mark_valid[source] && model.mark_valid[other] && model.enabled(other) &&
        edge_count - model.special_edge[source] > 3 && edge_count - model.special_edge[other] > 3 &&
        !model.config_changed_since(0, edge_count - 8) &&
        model.reference[source] - model.reference[other] >
        model.lead_maximum(edge_count - 16) + 2 * SPAN)
      fail($sformatf("%s watermark %0h leads %0h by more than LEAD_LIMIT + 2^21",
                     source == DIRECT ? "direct" : "consolidated", model.reference[source],
                     model.reference[other]));
  endfunction

  // beyond the alignment bound by the state before this edge's records
  function automatic bit beyond_bound(int source);
    int other;
    other = 1 - source;
    if (!model.mark_valid[source])
      return 0;
    for (longint e = edge_count - 5; e < edge_count; e++)
      if (!control_at(e)[other])
        return 0;
    if (!model.mark_valid[other])
      return 1;
    return model.reference[source] - model.reference[other] > model.lead_maximum(edge_count - 16);
  endfunction

  // beyond the range bound by the state before this edge's records: every previous effective
  // horizon lies at or below the highest horizon bound of the epoch, so a watermark more than
  // 2^20 - 1 - WINDOW above it is out of range (the smallest recent WINDOW gives the widest margin)
  function automatic bit beyond_range(int source);
    if (!range_known || !model.mark_valid[source] || model.horizon_bound() < 0)
      return 0;
    return model.reference[source] - model.horizon_bound() >
           SPAN - 1 - model.window_minimum(edge_count - 64);
  endfunction

  // the horizon has stood valid without back-pressure through this edge
  function automatic void track_range();
    bit clean;
    if (model.epoch_bound.size() != range_epoch || core_low > 0) begin
      range_epoch = model.epoch_bound.size();
      range_clean_edges = 0;
      range_known = 0;
      return;
    end
    clean = result_tready && (model.enabled(DIRECT) || model.enabled(CONSOLIDATED));
    for (int s = 0; s < 2; s++)
      if (model.enabled(s) && !model.mark_valid[s])
        clean = 0;
    range_clean_edges = clean ? range_clean_edges + 1 : 0;
    if (range_clean_edges > 4096 + 64)
      range_known = 1;
  endfunction

  // The core logic takes the core reset two registers after its two-stage synchronizer, so it is in
  // reset from the fifth edge after core_rst_n falls to the fourth after it rises.
  function automatic bit core_in_reset_from(int first);
    return core_assert_edge >= 0 && edge_count >= core_assert_edge + first &&
           (core_low > 0 || edge_count <= core_release_edge + 3);
  endfunction

  function automatic bit core_in_reset();
    return core_in_reset_from(4);
  endfunction

  // result_tvalid must be low from the edge after the core logic goes into reset
  function automatic bit results_in_reset();
    return core_in_reset_from(5);
  endfunction

  // The register interface takes the cfg reset one register later: it is in reset from the fourth
  // cfg_clk edge at which cfg_rst_n is sampled low to the third at which it is sampled high again.
  function automatic bit cfg_in_reset();
    return cfg_low >= 4 || (cfg_release_edge >= 0 && edge_count - cfg_release_edge <= 4);
  endfunction

  // A write complete from the third edge after core_rst_n falls is held through the core reset
  // and takes effect at the first edge after the third cycle after the core logic leaves it, the
  // eighth edge after core_rst_n rises.
  function automatic bit write_held_now();
    return core_assert_edge >= 0 && edge_count >= core_assert_edge + 2 &&
           (core_low > 0 || edge_count <= core_release_edge + 6);
  endfunction

  function automatic bit held_write_due();
    return core_low == 0 && core_release_edge > core_assert_edge && edge_count >= core_release_edge + 7;
  endfunction

  function automatic void check_ready_edge(string what);
    if (recovering) begin
      if (ready_zero_edge >= 0 && edge_count < ready_zero_edge + 2)
        fail($sformatf("%s high before STATUS.ready (read as 0 at edge %0d)", what, ready_zero_edge));
      if (first_active_edge < 0)
        first_active_edge = edge_count;
    end
  endfunction

  // RESULT BEATS
  function automatic void take_beat(logic [255:0] data);
    beat_t b;
    logic [255:0] reserved;
    b = beat_decode(data);
    reserved = data & beat_reserved_mask();
    beat_total++;
    last_beat_edge = edge_count;
    beat_edges.push_back(edge_count);
    if (beat_edges.size() > 64)
      void'(beat_edges.pop_front());
    if (results_in_reset()) begin
      fail("result transferred during the core reset");
      return;
    end
    if (^data === 1'bx)
      fail($sformatf("result beat has unknown bits: %h", data));
    if (reserved != 0)
      fail($sformatf("result beat reserved bits set: %h", reserved));
    if (b.kind == 0)
      fail($sformatf("result beat with type 0: %s", beat_text(b)));
    if (b.result != MATCH && b.direct == b.consolidated)
      fail($sformatf("gap with %s side: %s", b.direct ? "both" : "neither", beat_text(b)));
    if (b.result == MATCH && !(b.direct && b.consolidated))
      fail($sformatf("match without both sides: %s", beat_text(b)));
    if (b.result == GAP_EXPIRED && bucket_of(b.key, banks) < 256) begin
      expired_rows.push_back(bucket_of(b.key, banks));
      expired_edges.push_back(edge_count);
    end
    if (trace)
      $display("TRACE edge %0d beat %s", edge_count, beat_text(b));
    model.now = edge_count;
    model.on_beat(b, edge_count);
    if (model.latency_edge >= 0) begin
      latency_log_edge.push_back(edge_count);
      latency_log_value.push_back(model.latency_edge);
      latency_log_bank.push_back(model.latency_bank);
    end
  endfunction

  // STATUS.READY AFTER A CORE RESET
  // A read takes STATUS at an edge between its address and data handshakes, and tready rises no
  // earlier than the cycle after ready is set, so the edge at which ready was set is bounded from
  // both sides. Edges are counted from core_rst_n's rise, the first edge after it being 1.
  localparam int READY_LIMIT = 262;

  function automatic void note_ready_bounds(longint one_edge);
    longint low;
    longint high;
    if (core_release_edge <= core_assert_edge || core_release_edge < 0)
      return;
    high = one_edge;
    if (first_active_edge >= 0 && first_active_edge - 1 < high)
      high = first_active_edge - 1;
    high = high - core_release_edge + 1;
    low = ready_zero_edge >= core_release_edge ? ready_zero_edge - core_release_edge + 2 : 1;
    ready_figures++;
    if (low > ready_after_low)
      ready_after_low = low;
    if (high > ready_after_high)
      ready_after_high = high;
    if (trace)
      $display("TRACE edge %0d STATUS.ready set between edges %0d and %0d after core_rst_n rose",
               edge_count, low, high);
  endfunction

  // REGISTER READ CHECK
  function automatic void check_read(csr_request_t request, csr_status_t status);
    int index;
    logic [7:0] address;
    address = {request.address[7:2], 2'b00};
    index = config_index(address);
    if (index >= 0) begin
      if (!model.config_read_ok(index, status.data, status.address_edge, status.response_edge))
        fail($sformatf("read of %02h gave %h, expected %h", address, status.data,
                       model.config_value[index] & config_mask(index)));
      model.config_settle(index, status.data, edge_count);
    end else if (address == REG_INFO) begin
      if (status.data[31:4] !== info_value(0)[31:4] || (banks_known && status.data[3:0] !== 4'(banks)))
        fail($sformatf("INFO read %h, expected %h", status.data, info_value(banks)));
    end else if (address == REG_COUNTER_CLEAR || address >= 8'h40) begin
      if (status.data !== 32'h0)
        fail($sformatf("read of %02h gave %h, expected 0", address, status.data));
    end else if (address == REG_STATUS) begin
      if (status.data[31:3] !== '0)
        fail($sformatf("STATUS reserved bits read %h", status.data));
      if (status.data[0]) begin
        if (recovering && status.address_edge > core_drop_edge) begin
          recovering = 0;
          ready_read_edge = edge_count;
          note_ready_bounds(status.response_edge);
        end
      end else begin
        if (recovering && core_low == 0 && core_release_edge > core_assert_edge &&
            status.address_edge >= core_release_edge + READY_LIMIT)
          fail($sformatf("STATUS.ready read as 0 at edge %0d after core_rst_n rose, limit %0d",
                         status.address_edge - core_release_edge + 1, READY_LIMIT));
        if (recovering) begin
          if (status.address_edge > ready_zero_edge)
            ready_zero_edge = status.address_edge;
          if (first_active_edge >= 0 && first_active_edge < status.address_edge + 2)
            fail($sformatf("tready or result_tvalid at edge %0d before STATUS.ready (read as 0 at edge %0d)",
                           first_active_edge, status.address_edge));
        end else if (core_assert_edge <= ready_read_edge) begin
          fail("STATUS.ready read as 0 outside a core reset");
        end
      end
    end
  endfunction

  // MONITOR AND DRIVERS
  always @(posedge core_clk) begin
    bit cfg_edge;
    bit direct_beyond;
    bit consolidated_beyond;
    bit direct_range;
    bit consolidated_range;
    logic sampled_tready[2];
    logic sampled_tvalid[2];

    edge_count++;
    model.now = edge_count;
    cfg_edge = cfg_clk;
    if (commit_pending) begin
      model.csr_write(commit_address, commit_data, commit_strobe, edge_count, commit_uncertain);
      commit_pending = 0;
      effect_edge = edge_count;
    end
    if (commit_held && held_write_due()) begin
      model.csr_write(commit_address, commit_data, commit_strobe, edge_count,
                      commit_uncertain || cfg_rst_n !== 1'b1 || cfg_in_reset());
      commit_held = 0;
      effect_edge = edge_count;
    end
    model.settle_events(edge_count);
    if (edge_count == 1)
      void'($urandom(seed + 17));

    // core reset tracking
    if (core_rst_n === 1'b0) begin
      if (core_low == 0)
        core_assert_edge = edge_count;
      core_low++;
    end else begin
      if (core_low >= 4)
        core_release_edge = edge_count;
      core_low = 0;
    end
    if (core_rst_n !== 1'b1 || cfg_rst_n !== 1'b1) begin
      pins_high_edge = -1;
    end else if (pins_high_edge < 0) begin
      pins_high_edge = edge_count;
      pins_high_cfg_edges = 0;
      csr_ready_seen = '{0, 0, 0};
      csr_ready_busy = '{0, 0, 0};
    end

    // stream transfers
    sampled_tvalid[DIRECT] = direct_tvalid;
    sampled_tvalid[CONSOLIDATED] = consolidated_tvalid;
    sampled_tready[DIRECT] = direct_tready;
    sampled_tready[CONSOLIDATED] = consolidated_tready;
    model.sample_floor();
    if (core_known) begin
      direct_beyond = beyond_bound(DIRECT);
      consolidated_beyond = beyond_bound(CONSOLIDATED);
      direct_range = beyond_range(DIRECT);
      consolidated_range = beyond_range(CONSOLIDATED);
      if (offered[DIRECT] && direct_tready !== 1'b1 && direct_beyond)
        held_edges++;
      for (int s = 0; s < 2; s++) begin
        if (sampled_tready[s] === 1'bx)
          fail($sformatf("%s_tready unknown", s == DIRECT ? "direct" : "consolidated"));
        if (sampled_tready[s] === 1'b1) begin
          if (core_in_reset())
            fail($sformatf("%s_tready high with the core logic in reset (edge %0d after core_rst_n fell)",
                           s == DIRECT ? "direct" : "consolidated", edge_count - core_assert_edge + 1));
          check_ready_edge(s == DIRECT ? "direct_tready" : "consolidated_tready");
          if (!control_at(edge_count - 2)[s] && core_low == 0 && edge_count - core_drop_edge > 4)
            fail($sformatf("%s_tready high while the feed is disabled",
                           s == DIRECT ? "direct" : "consolidated"));
          if (edge_count <= first_hold_until[s])
            fail($sformatf("%s_tready high %0d cycles after a transfer without a valid watermark",
                           s == DIRECT ? "direct" : "consolidated",
                           edge_count - first_hold_until[s] + 3));
        end
        if (sampled_tvalid[s] && sampled_tready[s] === 1'b1 && offered[s])
          accept_feed(s, s == DIRECT ? direct_beyond : consolidated_beyond,
                      s == DIRECT ? direct_range : consolidated_range);
      end

      if (result_tvalid === 1'bx)
        fail("result_tvalid unknown");
      if (result_tvalid === 1'b1) begin
        if (results_in_reset())
          fail("result_tvalid high during the core reset");
        check_ready_edge("result_tvalid");
      end
      if (result_held && core_low == 0 && edge_count - core_release_edge > 8 &&
          edge_count - core_drop_edge > 8) begin
        if (result_tvalid !== 1'b1)
          fail("result_tvalid withdrawn before its transfer");
        else if (result_tdata !== result_held_data)
          fail($sformatf("result_tdata changed while waiting: %h to %h", result_held_data,
                         result_tdata));
      end
      if (result_tvalid === 1'b1 && result_tready)
        take_beat(result_tdata);
      result_held = result_tvalid === 1'b1 && !result_tready;
      result_held_data = result_tdata;
    end
    model.commit_floor();
    model.apply_enable_changes();

    // the reset has acted: drop what it drops, after a beat at its first edge
    if (core_in_reset() && edge_count == core_assert_edge + 4) begin
      if (core_known)
        model.core_reset(edge_count);
      core_known = 1;
      core_drop_edge = edge_count;
      recovering = 1;
      ready_zero_edge = -1;
      first_active_edge = -1;
      past_bound = '{0, 0};
      past_range = '{0, 0};
      first_hold_until = '{-1, -1};
      lead_open = '{0, 0};
      result_held = 0;
    end

    if (core_known)
      track_range();

    if (cfg_edge)
      csr_step();

    control_ring[edge_count % 16] = model.control()[1:0];

    // feed drivers
    for (int s = 0; s < 2; s++)
      if (!offered[s] && queued(s) > 0 && !feed_pause[s] &&
          $urandom_range(99) < offer_percent[s]) begin
        offer[s] = dequeue(s);
        offered[s] = 1;
      end
    direct_tvalid <= offered[DIRECT];
    consolidated_tvalid <= offered[CONSOLIDATED];
    if (offered[DIRECT])
      direct_tdata <= offer[DIRECT].tdata;
    if (offered[CONSOLIDATED])
      consolidated_tdata <= offer[CONSOLIDATED].tdata;

    if (edge_count < ready_low_until)
      result_tready <= 1'b0;
    else
      result_tready <= (ready_percent >= 100) ? 1'b1 : ($urandom_range(99) < ready_percent);

    if (edge_count > watchdog_edges) begin
      fail($sformatf("watchdog: run longer than %0d edges", watchdog_edges));
      report();
    end
  end

  // REGISTER ACCESS DRIVER
  task automatic csr_step();
    bit checks;
    csr_status_t status;

    if (cfg_rst_n === 1'b0) begin
      if (cfg_low == 0)
        cfg_assert_edge = edge_count;
      cfg_low++;
    end else begin
      if (cfg_low >= 4)
        cfg_release_edge = edge_count;
      cfg_low = 0;
    end
    if (cfg_low == 4)
      cfg_known = 1;
    checks = cfg_known && core_known && cfg_low < 1 && edge_count - cfg_release_edge > 6;

    // slave rules
    if (cfg_known && core_known) begin
      if (cfg_in_reset() || core_in_reset()) begin
        if (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0)
          fail($sformatf("csr ready high during a %s reset: awready %b wready %b arready %b",
                         cfg_in_reset() ? "cfg" : "core", csr_awready, csr_wready, csr_arready));
      end
      if (cfg_in_reset() && (csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0))
        fail("csr response valid during the cfg reset");
      if (csr_awready === 1'b1 && csr_bvalid !== 1'b0)
        fail("csr_awready high with a response waiting");
      if (csr_arready === 1'b1 && csr_rvalid !== 1'b0)
        fail("csr_arready high with a response waiting");
      if (csr_bvalid === 1'b1 && csr_bresp !== 2'b00)
        fail($sformatf("csr_bresp %0d", csr_bresp));
      if (csr_rvalid === 1'b1 && csr_rresp !== 2'b00)
        fail($sformatf("csr_rresp %0d", csr_rresp));
      if (checks && bvalid_held && csr_bvalid !== 1'b1)
        fail("csr_bvalid withdrawn before its handshake");
      if (csr_bvalid === 1'b1 && write_phase == 2 && (effect_edge < 0 || edge_count <= effect_edge))
        fail($sformatf("csr_bvalid before the write took effect (complete at edge %0d%s)", held_edge,
                       commit_held ? ", held through the core reset" : ""));
      if (commit_held && edge_count > held_edge && (csr_awready !== 1'b0 || csr_wready !== 1'b0))
        fail($sformatf("write readies high while a write is held through the core reset: awready %b wready %b",
                       csr_awready, csr_wready));
      if (checks && rvalid_held && (csr_rvalid !== 1'b1 || csr_rdata !== rdata_held))
        fail("csr_rvalid withdrawn or csr_rdata changed before the handshake");
    end
    if (commit_held && cfg_in_reset())
      commit_held = 0;

    // The readies rise within three cfg_clk cycles after both reset pins are high, so each is high
    // from the fourth cfg_clk edge on unless its channel is busy.
    if (pins_high_edge >= 0 && pins_high_cfg_edges < 16) begin
      bit idle[3];
      logic ready[3];
      pins_high_cfg_edges++;
      idle[0] = !commit_held && (write_phase == 0 || (write_phase == 1 && !aw_done));
      idle[1] = !commit_held && (write_phase == 0 || (write_phase == 1 && !w_done));
      idle[2] = read_phase == 0 || read_phase == 1;
      ready = '{csr_awready, csr_wready, csr_arready};
      for (int i = 0; i < 3; i++) begin
        if (!idle[i])
          csr_ready_busy[i] = 1;
        if (idle[i] && !csr_ready_seen[i] && cfg_known && core_known) begin
          if (ready[i] === 1'b1) begin
            csr_ready_seen[i] = 1;
            if (!csr_ready_busy[i])
              csr_ready_figures++;
            if (!csr_ready_busy[i] && pins_high_cfg_edges - 1 > csr_ready_rise_worst)
              csr_ready_rise_worst = pins_high_cfg_edges - 1;
          end else if (pins_high_cfg_edges >= 4) begin
            fail($sformatf("csr_%s low at the %0d-th cfg_clk edge after both reset pins rose",
                           i == 0 ? "awready" : i == 1 ? "wready" : "arready", pins_high_cfg_edges));
            csr_ready_seen[i] = 1;
          end
        end
      end
    end
    bvalid_held = csr_bvalid === 1'b1 && !csr_bready;
    rvalid_held = csr_rvalid === 1'b1 && !csr_rready;
    rdata_held = csr_rdata;

    if (trace)
      $display("TRACE edge %0d cfg_rst_n %b core_rst_n %b aw %b%b w %b%b b %b%b ar %b%b r %b%b phases %0d %0d",
               edge_count, cfg_rst_n, core_rst_n, csr_awvalid, csr_awready, csr_wvalid, csr_wready,
               csr_bvalid, csr_bready, csr_arvalid, csr_arready, csr_rvalid, csr_rready,
               write_phase, read_phase);

    // write channel
    if (csr_awvalid && csr_awready === 1'b1 && !aw_done) begin
      aw_done = 1;
      aw_address = csr_awaddr;
    end
    if (csr_wvalid && csr_wready === 1'b1 && !w_done)
      w_done = 1;
    if (write_phase == 1 && aw_done && w_done) begin
      // the write takes effect one core_clk edge after it is complete, or after the core reset
      commit_uncertain = core_in_reset();
      commit_held = write_held_now();
      commit_pending = !commit_held;
      held_edge = edge_count;
      effect_edge = -1;
      commit_address = aw_address;
      commit_data = write_current.data;
      commit_strobe = write_current.strobe;
      status = write_status[write_current.id];
      status.address_edge = edge_count;
      write_status[write_current.id] = status;
      write_phase = 2;
      write_wait = 0;
    end
    if (csr_bvalid === 1'b1 && csr_bready) begin
      if (write_phase == 2 || write_phase == 3) begin
        status = write_status[write_current.id];
        status.done = 1;
        status.responded = 1;
        status.response_edge = edge_count;
        write_status[write_current.id] = status;
        write_phase = 0;
      end else if (cfg_known && core_known) begin
        fail("write response without a write");
      end
    end
    if (write_phase == 3 && edge_count > abandon_edge + 8) begin
      status = write_status[write_current.id];
      status.done = 1;
      status.dropped = 1;
      write_status[write_current.id] = status;
      write_phase = 0;
    end

    // read channel
    if (read_phase == 1 && csr_arvalid && csr_arready === 1'b1) begin
      status = read_status[read_current.id];
      status.address_edge = edge_count;
      read_status[read_current.id] = status;
      read_phase = 2;
      read_wait = 0;
    end
    if (csr_rvalid === 1'b1 && csr_rready) begin
      if (read_phase == 2 || read_phase == 3) begin
        status = read_status[read_current.id];
        status.done = 1;
        status.responded = 1;
        status.response_edge = edge_count;
        status.data = csr_rdata;
        read_status[read_current.id] = status;
        read_phase = 0;
        check_read(read_current, status);
      end else if (cfg_known && core_known) begin
        fail("read data without a read");
      end
    end
    if (read_phase == 3 && edge_count > abandon_edge + 8) begin
      status = read_status[read_current.id];
      status.done = 1;
      status.dropped = 1;
      read_status[read_current.id] = status;
      read_phase = 0;
    end

    // the master drops what it has started when its own reset comes, unless told to hold
    if (cfg_rst_n === 1'b0 && cfg_low >= 1) begin
      if (cfg_low == 1 || write_phase == 2 || read_phase == 2)
        abandon_edge = edge_count;
      if (write_phase == 1 && !csr_hold_in_reset && cfg_low == 1) begin
        status = write_status[write_current.id];
        status.done = 1;
        status.dropped = 1;
        write_status[write_current.id] = status;
        write_phase = 0;
      end else if (write_phase == 2) begin
        write_phase = 3;
      end
      if (read_phase == 1 && !csr_hold_in_reset && cfg_low == 1) begin
        status = read_status[read_current.id];
        status.done = 1;
        status.dropped = 1;
        read_status[read_current.id] = status;
        read_phase = 0;
      end else if (read_phase == 2) begin
        read_phase = 3;
      end
    end

    // next requests
    if (write_phase == 0 && write_requests.size() > 0 && (cfg_rst_n === 1'b1 || csr_hold_in_reset)) begin
      write_current = write_requests.pop_front();
      write_phase = 1;
      write_wait = 0;
      aw_done = 0;
      w_done = 0;
    end
    if (read_phase == 0 && read_requests.size() > 0 && (cfg_rst_n === 1'b1 || csr_hold_in_reset)) begin
      read_current = read_requests.pop_front();
      read_phase = 1;
      read_wait = 0;
    end

    // drive
    if (write_phase == 1) begin
      csr_awvalid <= !aw_done && write_wait >= (write_current.data_lag < 0 ? -write_current.data_lag : 0);
      csr_wvalid <= !w_done && write_wait >= (write_current.data_lag > 0 ? write_current.data_lag : 0);
      csr_awaddr <= write_current.address;
      csr_wdata <= write_current.data;
      csr_wstrb <= write_current.strobe;
      write_wait++;
    end else begin
      csr_awvalid <= 1'b0;
      csr_wvalid <= 1'b0;
    end
    if (write_phase == 2) begin
      csr_bready <= write_wait >= write_current.response_delay;
      write_wait++;
    end else if (write_phase == 3) begin
      csr_bready <= 1'b0;
    end else begin
      csr_bready <= 1'b1;
    end

    if (read_phase == 1) begin
      csr_arvalid <= 1'b1;
      csr_araddr <= read_current.address;
    end else begin
      csr_arvalid <= 1'b0;
    end
    if (read_phase == 2) begin
      csr_rready <= read_wait >= read_current.response_delay;
      read_wait++;
    end else if (read_phase == 3) begin
      csr_rready <= 1'b0;
    end else begin
      csr_rready <= 1'b1;
    end
  endtask

  // END OF RUN
  function automatic void report();
    longint accepted;
    $display("SUMMARY test %s seed %0d edges %0d", test_name, seed, edge_count);
    $display("SUMMARY records direct %0d consolidated %0d heartbeats direct %0d consolidated %0d",
             model.accepted_records[DIRECT], model.accepted_records[CONSOLIDATED],
             model.accepted_heartbeats[DIRECT], model.accepted_heartbeats[CONSOLIDATED]);
    $display("SUMMARY results match %0d gap_expired %0d gap_evicted %0d gap_out_of_sequence %0d",
             model.results[MATCH], model.results[GAP_EXPIRED], model.results[GAP_EVICTED],
             model.results[GAP_OUT_OF_SEQUENCE]);
    $display("SUMMARY out_of_sequence direct %0d consolidated %0d restarts direct %0d consolidated %0d",
             model.out_of_sequence_total[DIRECT], model.out_of_sequence_total[CONSOLIDATED],
             model.restarts_total[DIRECT], model.restarts_total[CONSOLIDATED]);
    $display("SUMMARY dropped_by_reset %0d still_pending %0d expiry_checks %0d ambiguous_probes %0d",
             model.dropped, model.outstanding(), model.expired_checked, model.ambiguous_probes);
    $display("SUMMARY range_checked %0d", range_checked);
    $display("SUMMARY held_by_freeze %0d", model.frozen_events.sum());
    $display("SUMMARY status_ready_set_edge worst between %0d and %0d over %0d core resets",
             ready_after_low, ready_after_high, ready_figures);
    $display("SUMMARY csr_readies_rise_cfg_cycles worst %0d over %0d rises", csr_ready_rise_worst,
             csr_ready_figures);
    accepted = model.accepted_records[DIRECT] + model.accepted_records[CONSOLIDATED];
    if (model.reported + model.dropped + model.outstanding() != accepted)
      fail($sformatf("records unaccounted: %0d accepted, %0d reported, %0d dropped, %0d pending",
                     accepted, model.reported, model.dropped, model.outstanding()));
    if (model.errors > 0) begin
      $display("SUMMARY errors %0d", model.errors);
      $display("BENCH FAIL");
      $error("BENCH FAIL: %0d errors", model.errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // TEST SEQUENCES
  // The sequences live in a class so that each task is compiled once, not inlined at every call.
  class frc_tb_runner;

    // RECORDS
    function automatic logic [79:0] random_key();
      logic [95:0] bits;
      bits = {$urandom, $urandom, $urandom};
      return bits[79:0];
    endfunction

    function automatic logic [79:0] key_in_bucket(int bucket);
      logic [79:0] key;
      key = random_key();
      key[10:0] = key[10:0] ^ key_hash(key) ^ bucket_key_g[bucket][10:0];
      return key;
    endfunction

    function automatic logic [79:0] key_in_bank(int bank);
      return key_in_bucket(bank * 256 + $urandom_range(255));
    endfunction

    // a bucket that is empty now and not used by another directed case
    bit bucket_used[int];

    function automatic int fresh_bucket();
      int bucket;
      do
        bucket = $urandom_range(banks * 256 - 1);
      while (bucket_used.exists(bucket) || model.table_entry[2 * bucket].valid ||
             model.table_entry[2 * bucket + 1].valid);
      bucket_used[bucket] = 1;
      return bucket;
    endfunction

    function automatic int fresh_bucket_in_bank(int bank);
      int bucket;
      do
        bucket = bank * 256 + $urandom_range(255);
      while (bucket_used.exists(bucket) || model.table_entry[2 * bucket].valid ||
             model.table_entry[2 * bucket + 1].valid);
      bucket_used[bucket] = 1;
      return bucket;
    endfunction

    function automatic logic [79:0] fresh_key();
      return key_in_bucket(fresh_bucket());
    endfunction

    function automatic int random_bank(int mask);
      int bank;
      if ((mask & ((1 << banks) - 1)) == 0)
        mask = (1 << banks) - 1;
      do
        bank = $urandom_range(banks - 1);
      while (!mask[bank]);
      return bank;
    endfunction

    function automatic int random_kind();
      return 1 + $urandom_range(2);
    endfunction

    function automatic record_t make_record(int source, int kind, logic [79:0] key, longint t);
      record_t r;
      logic [255:0] filler;
      longint stamp;
      for (int i = 0; i < 8; i++)
        filler[32*i +: 32] = $urandom;
      r.id = next_record_id++;
      r.source = source;
      r.kind = kind;
      r.key = key;
      if (kind == HEARTBEAT) begin
        r.key = random_key();
        r.tag = filler[21:0];
      end else begin
        r.tag = tag_next[source];
        tag_next[source] = tag_next[source] + 1;
      end
      stamp = (t << 7) | longint'($urandom_range(127));
      r.timestamp = stamp;
      r.tdata = record_tdata(r, filler);
      return r;
    endfunction

    function automatic record_t send(int source, int kind, logic [79:0] key, longint t);
      record_t r;
      r = make_record(source, kind, key, t);
      enqueue(source, r);
      return r;
    endfunction

    function automatic void send_pair(int kind, logic [79:0] key, longint direct_time,
                                      longint consolidated_time);
      void'(send(DIRECT, kind, key, direct_time));
      void'(send(CONSOLIDATED, kind, key, consolidated_time));
    endfunction

    function automatic void heartbeat(int source, longint t);
      void'(send(source, HEARTBEAT, '0, t));
    endfunction

    function automatic record_t with_tag(record_t r, logic [21:0] tag);
      r.tag = tag;
      r.tdata[181:160] = tag;
      return r;
    endfunction

    // WAITING
    task automatic cycles(int count);
      repeat (count) @(negedge core_clk);
    endtask

    task automatic wait_sent(int limit = 60000);
      longint start;
      start = edge_count;
      while (queued(DIRECT) > 0 || queued(CONSOLIDATED) > 0 ||
             offered[DIRECT] || offered[CONSOLIDATED]) begin
        restart_idle_feed();
        @(negedge core_clk);
        if (edge_count - start > limit) begin
          fail($sformatf("feeds stalled: %0d direct and %0d consolidated records not accepted in %0d cycles",
                         queued(DIRECT) + offered[DIRECT],
                         queued(CONSOLIDATED) + offered[CONSOLIDATED], limit));
          $display("  CONTROL %h, watermarks %b %0h and %b %0h, last beat at edge %0d, %0d results due",
                   model.control(), model.mark_valid[DIRECT], model.reference[DIRECT],
                   model.mark_valid[CONSOLIDATED], model.reference[CONSOLIDATED], last_beat_edge,
                   model.results_due());
          abort_run();
        end
      end
    endtask

    // A feed left without a valid watermark holds the other feed back. When it has nothing to
    // send, its decoder's next heartbeat is sent at the other feed's reference time, which is at
    // or above the floor, or else at the floor, as an idle decoder would.
    function automatic void restart_idle_feed();
      longint floor_value;
      for (int s = 0; s < 2; s++)
        if (model.enabled(s) && !model.mark_valid[s] && queued(s) == 0 && !offered[s] &&
            queued(1 - s) > 0) begin
          if (model.mark_valid[1 - s])
            heartbeat(s, model.reference[1 - s]);
          else if (model.floor_of(floor_value))
            heartbeat(s, floor_value);
        end
    endfunction

    task automatic wait_accepted(int id, int limit = 20000);
      longint start;
      start = edge_count;
      while (!accept_edge_of.exists(id)) begin
        @(negedge core_clk);
        if (edge_count - start > limit) begin
          fail($sformatf("record %0d not accepted in %0d cycles", id, limit));
          abort_run();
        end
      end
    endtask

    task automatic wait_results(int limit = 20000);
      longint start;
      start = edge_count;
      while (model.results_due() > 0) begin
        @(negedge core_clk);
        if (edge_count - start > limit) begin
          fail($sformatf("%0d record results not transferred in %0d cycles",
                         model.results_due(), limit));
          model.list_outstanding(12);
          abort_run();
        end
      end
    endtask

    task automatic wait_quiet(int quiet = 40, int limit = 40000);
      longint start;
      wait_sent(limit);
      wait_results(limit);
      start = edge_count;
      while (edge_count - last_beat_edge < quiet && edge_count - start < limit)
        @(negedge core_clk);
    endtask

    // wait until the record has left the table as a gap
    task automatic wait_gone(int id, int limit);
      longint start;
      start = edge_count;
      while (model.holds(id)) begin
        cycles(16);
        if (edge_count - start > limit) begin
          fail($sformatf("record %0d still pending %0d cycles after it could expire", id, limit));
          model.list_outstanding(8);
          return;
        end
      end
    endtask

    // REGISTER ACCESS
    function automatic int start_write(logic [7:0] address, logic [31:0] data,
                                       logic [3:0] strobe = 4'hF, int response_delay = 0,
                                       int data_lag = 0);
      csr_request_t request;
      request.id = csr_next_id++;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      request.response_delay = response_delay;
      request.data_lag = data_lag;
      write_status[request.id] = '{default: '0};
      write_requests.push_back(request);
      return request.id;
    endfunction

    function automatic int start_read(logic [7:0] address, int response_delay = 0);
      csr_request_t request;
      request = '{default: '0};
      request.id = csr_next_id++;
      request.address = address;
      request.response_delay = response_delay;
      read_status[request.id] = '{default: '0};
      read_requests.push_back(request);
      return request.id;
    endfunction

    task automatic wait_write(int id, int limit = 4000);
      longint start;
      start = edge_count;
      while (!write_status[id].done) begin
        @(negedge core_clk);
        if (edge_count - start > limit) begin
          fail($sformatf("register write %0d not answered in %0d cycles", id, limit));
          abort_run();
        end
      end
    endtask

    task automatic wait_read(int id, output logic [31:0] data, input int limit = 4000);
      longint start;
      start = edge_count;
      while (!read_status[id].done) begin
        @(negedge core_clk);
        if (edge_count - start > limit) begin
          fail($sformatf("register read %0d not answered in %0d cycles", id, limit));
          abort_run();
        end
      end
      data = read_status[id].data;
    endtask

    task automatic csr_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      int id;
      id = start_write(address, data, strobe);
      wait_write(id);
    endtask

    task automatic csr_read(logic [7:0] address, output logic [31:0] data);
      int id;
      id = start_read(address);
      wait_read(id, data);
    endtask

    task automatic expect_register(logic [7:0] address, logic [31:0] expected);
      logic [31:0] value;
      csr_read(address, value);
      if (value !== expected)
        fail($sformatf("register %02h read %h, expected %h", address, value, expected));
    endtask

    // a quiet design: counters and watermark flags against the model
    task automatic check_counters();
      logic [31:0] value;
      for (int i = 0; i < COUNTERS; i++) begin
        csr_read(REG_DIRECT_RECORDS + 8'(4 * i), value);
        if (^value === 1'bx || !model.counter_ok(i, value))
          fail($sformatf("counter at %02h read %0d, model %s", REG_DIRECT_RECORDS + 4 * i, value,
                         model.counter_range(i)));
        else
          model.counter_settle(i, value);
      end
      csr_read(REG_STATUS, value);
      if (value !== {29'b0, model.mark_valid[CONSOLIDATED], model.mark_valid[DIRECT], 1'b1})
        fail($sformatf("STATUS read %h, model %h", value,
                       {29'b0, model.mark_valid[CONSOLIDATED], model.mark_valid[DIRECT], 1'b1}));
    endtask

    // RESETS
    task automatic core_reset(int length = 8);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      cycles(length);
      core_rst_n = 1'b1;
    endtask

    task automatic cfg_reset(int length = 4);
      @(negedge core_clk);
      cfg_rst_n = 1'b0;
      repeat (length) @(posedge cfg_clk);
      @(negedge core_clk);
      cfg_rst_n = 1'b1;
    endtask

    task automatic both_resets(int core_length, int cfg_length);
      int core_edges;
      int cfg_count;
      @(negedge core_clk);
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      core_edges = 0;
      cfg_count = 0;
      while (!core_rst_n || !cfg_rst_n) begin
        @(posedge core_clk);
        core_edges++;
        if (cfg_clk)
          cfg_count++;
        @(negedge core_clk);
        if (core_edges >= core_length)
          core_rst_n = 1'b1;
        if (cfg_count >= cfg_length)
          cfg_rst_n = 1'b1;
      end
    endtask

    task automatic wait_ready(int limit = 1500);
      logic [31:0] value;
      longint start;
      start = edge_count;
      while (recovering) begin
        csr_read(REG_STATUS, value);
        if (recovering && edge_count - start > limit) begin
          fail($sformatf("STATUS.ready not set %0d cycles after the core reset", limit));
          abort_run();
        end
      end
    endtask

    // MODEL OF THE RUN
    function automatic void set_banks(logic [31:0] info);
      if (info[31:16] !== 16'h4652 || info[3:0] == 0 || info[3:0] > 8) begin
        fail($sformatf("INFO read %h: no valid BANKS, taking 8", info));
        banks = 8;
      end else begin
        banks = int'(info[3:0]);
      end
      model.banks = banks;
      banks_known = 1;
      for (int b = 0; b < 2048; b++)
        bucket_key_g[b] = -1;
      for (int g = 2047; g >= 0; g--)
        bucket_key_g[(banks == 8) ? g : ((g * banks) >> 3)] = g;
    endfunction

    task automatic start_run(int core_length = 8, int cfg_length = 8);
      logic [31:0] info;
      int core_edges;
      int cfg_count;
      core_edges = 0;
      cfg_count = 0;
      while (!core_rst_n || !cfg_rst_n) begin
        @(posedge core_clk);
        core_edges++;
        if (cfg_clk)
          cfg_count++;
        @(negedge core_clk);
        if (core_edges >= core_length)
          core_rst_n = 1'b1;
        if (cfg_count >= cfg_length)
          cfg_rst_n = 1'b1;
      end
      csr_read(REG_INFO, info);
      set_banks(info);
      wait_ready();
      tag_next[DIRECT] = 22'($urandom);
      tag_next[CONSOLIDATED] = 22'($urandom);
      now_time = start_time($urandom);
      $display("NOTE event time starts at %0h", now_time);
    endtask

    // Each run starts at its own place in the 57-bit event time, taken from its name, so that the
    // runs between them set and clear every upper bit of the watermarks and horizons. The top 2^36
    // units are left for the run to move forward in, and the bottom 2^30 for its steps back.
    function automatic longint start_time(logic [31:0] low);
      logic [63:0] hash;
      logic [56:0] t;
      hash = 64'hCBF2_9CE4_8422_2325;
      for (int i = 0; i < current_test.len(); i++)
        hash = (hash ^ 64'(current_test[i])) * 64'h0000_0100_0000_01B3;
      t = {hash[56:32], low ^ hash[31:0]};
      if (&t[56:36])
        t[36] = 1'b0;
      if (t[56:30] == '0)
        t[40] = 1'b1;
      return longint'(t);
    endfunction

    function automatic void prime();
      heartbeat(DIRECT, now_time);
      heartbeat(CONSOLIDATED, now_time);
    endfunction

    function automatic longint later(longint a, longint b);
      return a > b ? a : b;
    endfunction

    // move both feeds' time to at least the target, in steps that stay in sequence
    task automatic advance(longint target, int limit = 60000);
      longint start;
      longint floor_value;
      start = edge_count;
      if (!model.floor_of(floor_value))
        floor_value = 0;
      for (int s = 0; s < 2; s++)
        if (!model.mark_valid[s] && model.enabled(s))
          heartbeat(s, later(later(now_time, floor_value),
                             model.mark_valid[1 - s] ? model.reference[1 - s] : 0));
      wait_sent(limit);
      while ((model.enabled(DIRECT) && model.reference[DIRECT] < target) ||
             (model.enabled(CONSOLIDATED) && model.reference[CONSOLIDATED] < target)) begin
        // a feed far ahead of the other is held by alignment, so only the other one steps
        for (int s = 0; s < 2; s++)
          if (model.enabled(s) && model.reference[s] < target &&
              !(model.enabled(1 - s) && model.mark_valid[1 - s] &&
                model.reference[s] - model.reference[1 - s] > SPAN / 2)) begin
            longint step;
            step = model.reference[s] + SPAN / 2;
            if (step > target)
              step = target;
            heartbeat(s, step);
            heartbeat(s, step);
          end
        wait_sent(limit);
        if (edge_count - start > 40 * limit) begin
          fail("time could not be moved forward");
          abort_run();
        end
      end
      if (target > now_time)
        now_time = target;
    endtask

    // send heartbeats until every pending entry has left as gap expired
    task automatic drain();
      longint target;
      longint start;
      longint steps;
      wait_sent();
      ready_percent = 100;
      ready_low_until = 0;
      feed_pause = '{0, 0};
      offer_percent = '{100, 100};
      if (model.control()[1:0] != 2'b11)
        csr_write(REG_CONTROL, model.control() | 32'h3);
      target = later(now_time, later(model.reference[DIRECT], model.reference[CONSOLIDATED]));
      target = later(target, model.latest_pending_time());
      target += model.window() + 64;
      steps = (target - later(model.reference[DIRECT], model.reference[CONSOLIDATED])) / SPAN + 1;
      if (steps < 1)
        steps = 1;
      advance(target);
      start = edge_count;
      while (model.outstanding() > 0) begin
        cycles(16);
        if (edge_count - start > (steps + 3) * 8192 + 4000) begin
          fail($sformatf("%0d records still pending %0d cycles after their time passed",
                         model.outstanding(), edge_count - start));
          model.list_outstanding(12);
          break;
        end
      end
      wait_quiet(200);
      now_time = target + 1;
    endtask

    // END OF RUN
    task automatic finish_run();
      drain();
      check_counters();
      end_test();
    endtask

    // the last test of the run reports, and an earlier one hands over to the next
    task automatic end_test();
      if (test_index + 1 < test_list.size())
        return;
      report();
    endtask

    task automatic abort_run();
      $display("NOTE run stopped early");
      report();
    endtask

    // TRAFFIC
    typedef struct {
      int          kind;
      logic [79:0] key;
      longint      t;
      int          sides;              // 1 direct, 2 consolidated, 3 both
    } event_t;

    // events in time order, each on both feeds unless single; the consolidated copy is
    // displaced by a few places and stamped by its own clock a little later
    function automatic void traffic(int events, int single_per_mille = 10, int swaps = 3,
                                    int bank_mask = 255, int pool = 0, int heartbeat_every = 200,
                                    int per_unit = 4, int delay = 3);
      event_t list[$];
      int order[$];
      logic [79:0] keys[$];
      longint consolidated_time;
      int sent[2];
      for (int i = 0; i < pool; i++)
        keys.push_back(key_in_bank(random_bank(bank_mask)));
      for (int i = 0; i < events; i++) begin
        event_t e;
        e.kind = random_kind();
        e.key = (pool > 0) ? keys[$urandom_range(pool - 1)] : key_in_bank(random_bank(bank_mask));
        e.t = now_time + i / per_unit;
        e.sides = 3;
        if ($urandom_range(999) < single_per_mille)
          e.sides = 1 + $urandom_range(1);
        list.push_back(e);
        order.push_back(i);
      end
      for (int pass = 0; pass < swaps; pass++)
        for (int k = 0; k + 1 < events; k++)
          if ($urandom_range(3) == 0) begin
            int swap;
            swap = order[k];
            order[k] = order[k + 1];
            order[k + 1] = swap;
          end

      sent = '{0, 0};
      foreach (list[i])
        if (list[i].sides[0]) begin
          void'(send(DIRECT, list[i].kind, list[i].key, list[i].t));
          sent[DIRECT]++;
          if (heartbeat_every > 0 && sent[DIRECT] % heartbeat_every == 0)
            heartbeat(DIRECT, list[i].t);
        end
      consolidated_time = now_time;
      foreach (order[k]) begin
        event_t e;
        e = list[order[k]];
        consolidated_time = later(consolidated_time, e.t + $urandom_range(delay));
        if (e.sides[1]) begin
          void'(send(CONSOLIDATED, e.kind, e.key, consolidated_time));
          sent[CONSOLIDATED]++;
          if (heartbeat_every > 0 && sent[CONSOLIDATED] % heartbeat_every == 0)
            heartbeat(CONSOLIDATED, consolidated_time);
        end
      end
      now_time = consolidated_time + 1;
    endfunction

    // LATENCY PROBES
    longint probe_samples;
    longint probe_max;
    longint probe_busy_samples;
    longint probe_busy_max;
    bit     probe_phase_seen[32];
    bit     probe_background;
    int     probe_background_mask;

    function automatic void top_up();
      if (!probe_background)
        return;
      while (queued(DIRECT) < 4 || queued(CONSOLIDATED) < 4)
        send_pair(random_kind(), key_in_bank(random_bank(probe_background_mask)), now_time, now_time);
    endfunction

    task automatic busy_cycles(int count);
      repeat (count) begin
        top_up();
        @(negedge core_clk);
      end
    endtask

    // a pending consolidated entry, then its direct partner after some cycles
    task automatic probe(int bank, int pre_wait, output longint latency, output bit busy);
      record_t partner;
      record_t record;
      logic [79:0] key;
      int kind;
      int match_count;
      longint accepted;
      longint start;
      kind = random_kind();
      key = key_in_bank(bank);
      partner = make_record(CONSOLIDATED, kind, key, now_time);
      enqueue_front(CONSOLIDATED, partner);
      start = edge_count;
      while (!accept_edge_of.exists(partner.id)) begin
        busy_cycles(1);
        if (edge_count - start > 20000) begin
          fail("probe entry not accepted");
          abort_run();
        end
      end
      busy_cycles(24 + pre_wait);
      match_count = latency_log_edge.size();
      record = make_record(DIRECT, kind, key, now_time);
      enqueue_front(DIRECT, record);
      start = edge_count;
      latency = -1;
      busy = 0;
      while (latency < 0) begin
        busy_cycles(1);
        for (int i = match_count; i < latency_log_edge.size(); i++)
          if (latency_log_bank[i] == bank) begin
            latency = latency_log_value[i];
            accepted = latency_log_edge[i] - latency;
            foreach (beat_edges[k])
              if (beat_edges[k] >= accepted - 4 && beat_edges[k] < latency_log_edge[i])
                busy = 1;
          end
        if (edge_count - start > 20000) begin
          fail("probe match not seen");
          abort_run();
        end
      end
      if (!busy) begin
        probe_samples++;
        if (latency > probe_max)
          probe_max = latency;
        probe_phase_seen[accepted % 32] = 1;
      end else begin
        probe_busy_samples++;
        if (latency > probe_busy_max)
          probe_busy_max = latency;
      end
      now_time++;
    endtask

    function automatic int phases_seen();
      int count;
      count = 0;
      foreach (probe_phase_seen[i])
        count += probe_phase_seen[i];
      return count;
    endfunction

    // RUN 1: WORKLOAD
    task automatic test_workload();
      longint first_edge;
      longint first_records;
      longint last_edge;
      longint last_records;
      longint figure;
      watchdog_edges = 120000;
      start_run();
      prime();
      wait_sent();
      traffic(4200, 10, 3, 255, 0, 150);
      cycles(300);
      first_edge = edge_count;
      first_records = model.accepted_records[DIRECT] + model.accepted_records[CONSOLIDATED];
      while (queued(DIRECT) > 0 && queued(CONSOLIDATED) > 0)
        @(negedge core_clk);
      last_edge = edge_count;
      last_records = model.accepted_records[DIRECT] + model.accepted_records[CONSOLIDATED];
      figure = (last_records - first_records) * 1000 / (last_edge - first_edge);
      $display("FIGURE records_per_1000_cycles %0d", figure);
      $display("NOTE steady state from edge %0d to %0d, %0d records", first_edge, last_edge,
               last_records - first_records);
      if (figure < 1000)
        fail($sformatf("throughput %0d records per 1000 cycles is below 1000", figure));
      finish_run();
    endtask

    // RUN 2: LATENCY
    task automatic test_latency();
      longint latency;
      bit busy;
      record_t stale[$];
      longint clean_a;
      longint clean_b;
      longint busy_b;
      int samples_a;
      watchdog_edges = 400000;
      start_run();
      prime();
      wait_sent();

      // idle bank, ager has nothing to retire
      for (int p = 0; p < 64; p++)
        probe(0, p % 32 + $urandom_range(3), latency, busy);
      clean_a = probe_max;
      samples_a = probe_samples;
      if (phases_seen() < 16)
        fail($sformatf("latency probes hit only %0d of 32 phases", phases_seen()));

      // every row of the bank holds an entry that expires during the probes
      for (int row = 0; row < 256; row++)
        stale.push_back(send(CONSOLIDATED, random_kind(), key_in_bucket(row), now_time));
      wait_sent();
      cycles(40);
      advance(now_time + model.window() + 16);
      probe_max = 0;
      foreach (probe_phase_seen[i])
        probe_phase_seen[i] = 0;
      for (int p = 0; p < 400 && model.outstanding() > 0; p++)
        probe(0, p % 32 + $urandom_range(3), latency, busy);
      clean_b = probe_max;
      $display("NOTE latency probes: %0d without retirements (max %0d), %0d with retirements in the bank (max %0d)",
               samples_a, clean_a, probe_samples - samples_a, clean_b);
      $display("NOTE latency probes with other beats in the merge: %0d (max %0d, not bounded)",
               probe_busy_samples, probe_busy_max);
      if (clean_b > clean_a)
        probe_max = clean_b;
      else
        probe_max = clean_a;
      $display("FIGURE match_latency_cycles %0d", probe_max);
      if (probe_max > 10)
        fail($sformatf("match latency %0d cycles is above 10", probe_max));
      counter_latencies();
      finish_run();
    endtask

    // RUN 3: LOADED
    task automatic test_loaded();
      longint latency;
      longint loaded_max;
      bit busy;
      watchdog_edges = 120000;
      start_run();
      prime();
      wait_sent();
      probe_background = 1;
      probe_background_mask = 8'hFE;
      loaded_max = 0;
      for (int p = 0; p < 48; p++) begin
        probe(0, p % 32 + $urandom_range(7), latency, busy);
        if (latency > loaded_max)
          loaded_max = latency;
      end
      probe_background = 0;
      $display("loaded_match_latency_cycles %0d", loaded_max);
      finish_run();
    endtask

    // RUN 4: CORE RESET
    task automatic test_reset_core();
      record_t earlier[$];
      int write_id;
      int read_id;
      logic [31:0] value;
      longint release_edge;
      longint start;
      watchdog_edges = 150000;
      start_run();
      prime();
      csr_write(REG_WINDOW, 32'h300);
      csr_write(REG_LEAD_LIMIT, 32'h8000);
      for (int i = 0; i < 32; i++)
        earlier.push_back(send(CONSOLIDATED, random_kind(), random_key(), now_time));
      wait_sent();
      cycles(20);
      ready_percent = 50;
      traffic(800, 10, 3, 255, 0, 100);
      cycles(200);
      if (model.outstanding() == 0)
        fail("bench: nothing pending before the core reset");

      // the reset, with offers held across it
      core_reset(6);
      release_edge = edge_count;
      write_id = start_write(REG_WINDOW, 32'h123);
      read_id = start_read(REG_CONTROL);
      feed_pause = '{1, 1};
      wait_write(write_id);
      wait_read(read_id, value);
      if (write_status[write_id].address_edge - release_edge > 16)
        fail($sformatf("register write after the core reset accepted only %0d cycles later",
                       write_status[write_id].address_edge - release_edge));
      if (read_status[read_id].address_edge - release_edge > 16)
        fail($sformatf("register read after the core reset accepted only %0d cycles later",
                       read_status[read_id].address_edge - release_edge));
      wait_ready();

      // registers and counters at reset values
      expect_register(REG_LEAD_LIMIT, LEAD_LIMIT_RESET);
      expect_register(REG_CONTROL, CONTROL_RESET);
      csr_read(REG_WINDOW, value);
      start = edge_count;
      while ((offered[DIRECT] || offered[CONSOLIDATED]) && edge_count - start < 2000)
        cycles(1);
      if (offered[DIRECT] || offered[CONSOLIDATED])
        fail("records offered across the core reset not accepted after it");
      cycles(20);
      check_counters();
      if (!offered[DIRECT] && !offered[CONSOLIDATED] && model.accepted_records[DIRECT] +
          model.accepted_records[CONSOLIDATED] == 0)
        fail("bench: no record offered across the reset");

      // the table was cleared: these partners must not match the entries from before
      csr_write(REG_WINDOW, 32'h400);
      foreach (earlier[i]) begin
        record_t r;
        r = earlier[i];
        void'(send(DIRECT, r.kind, r.key, event_time_of(r.timestamp)));
        now_time = later(now_time, event_time_of(r.timestamp));
      end
      feed_pause = '{0, 0};
      ready_percent = 100;
      wait_quiet();
      traffic(300);
      wait_quiet();

      // a core reset in traffic while frozen clears FREEZE and the counters, and counting goes on
      freeze_write(1);
      traffic(800, 10, 3, 255, 0, 100);
      cycles(200);
      read_frozen(0);
      core_reset(6);
      feed_pause = '{1, 1};
      wait_ready();
      expect_register(REG_CONTROL, CONTROL_RESET);
      check_counters();
      feed_pause = '{0, 0};
      traffic(300);
      wait_quiet();
      check_counters();
      if (model.counter[0] == 0 || model.counter[1] == 0 || model.counter[2] == 0)
        fail("bench: nothing counted after the core reset that cleared FREEZE");
      finish_run();
    endtask

    // RUN 5: CFG RESET
    task automatic test_reset_cfg();
      int write_id;
      int read_id;
      int late_write;
      int late_read;
      logic [31:0] value;
      longint accepted_before;
      longint beats_before;
      watchdog_edges = 150000;
      start_run();
      prime();
      wait_sent();
      traffic(1500, 10, 3, 255, 0, 100);
      cycles(100);

      // a write and a read each waiting for its response
      write_id = start_write(REG_WINDOW, 32'h500, 4'hF, 100000);
      read_id = start_read(REG_LEAD_LIMIT, 100000);
      while (write_status[write_id].address_edge == 0 || read_status[read_id].address_edge == 0)
        cycles(1);
      cycles(12);
      if (csr_bvalid !== 1'b1 || csr_rvalid !== 1'b1)
        fail("bench: no response waiting before the cfg reset");
      accepted_before = accepted_total[DIRECT] + accepted_total[CONSOLIDATED];
      beats_before = beat_total;
      cfg_reset(6);
      late_write = start_write(REG_LEAD_LIMIT, 32'h7000);
      late_read = start_read(REG_WINDOW);
      if (accepted_total[DIRECT] + accepted_total[CONSOLIDATED] - accepted_before < 8 ||
          beat_total - beats_before < 4)
        fail("traffic stopped during the cfg reset");
      wait_write(late_write);
      wait_read(late_read, value);
      if (write_status[late_write].address_edge - cfg_release_edge > 16)
        fail("register write after the cfg reset accepted late");
      if (!write_status[write_id].dropped || write_status[write_id].responded)
        fail("write response waiting across the cfg reset was not dropped");
      if (!read_status[read_id].dropped || read_status[read_id].responded)
        fail("read response waiting across the cfg reset was not dropped");
      if (value !== 32'h500)
        fail($sformatf("WINDOW read %h after the cfg reset, expected 500", value));
      expect_register(REG_LEAD_LIMIT, 32'h7000);
      expect_register(REG_CONTROL, 32'h3);
      wait_sent();
      wait_quiet();

      // a reset with no access going on, then one with the master holding its request
      cfg_reset(4);
      csr_hold_in_reset = 1;
      write_id = start_write(REG_LEAD_LIMIT, 32'h6000);
      cycles(1);
      cfg_reset(5);
      wait_write(write_id);
      csr_hold_in_reset = 0;
      expect_register(REG_LEAD_LIMIT, 32'h6000);
      csr_write(REG_LEAD_LIMIT, LEAD_LIMIT_RESET);
      csr_write(REG_WINDOW, WINDOW_RESET);

      // a cfg reset in traffic while frozen keeps FREEZE, and the counters stay where they are
      freeze_write(1);
      traffic(1500, 10, 3, 255, 0, 100);
      cycles(100);
      read_frozen(0);
      accepted_before = accepted_total[DIRECT] + accepted_total[CONSOLIDATED];
      cfg_reset(6);
      if (accepted_total[DIRECT] + accepted_total[CONSOLIDATED] - accepted_before < 8)
        fail("traffic stopped during the cfg reset while frozen");
      expect_register(REG_CONTROL, 32'h7);
      read_frozen(1);
      wait_quiet();
      read_frozen(1);
      freeze_write(0);
      traffic(300);
      wait_quiet();
      check_counters();
      finish_run();
    endtask

    // RUN 6: MINIMUM RESETS
    // one register access against one reset, the reset starting offset edges after the request
    task automatic straddle(bit core, bit write, int offset, bit hold, logic [31:0] value);
      int id;
      int request_step;
      int reset_step;
      int cfg_count;
      bit requested;
      bit asserted;
      bit released;
      logic [31:0] data;

      request_step = offset < 0 ? -offset : 0;
      reset_step = offset < 0 ? 0 : offset;
      @(negedge core_clk);
      while (cfg_clk !== 1'(request_step % 2))
        @(negedge core_clk);
      csr_hold_in_reset = hold;
      requested = 0;
      asserted = 0;
      released = 0;
      cfg_count = 0;
      for (int step = 0; !(requested && released); step++) begin
        if (step == request_step) begin
          id = write ? start_write(REG_WINDOW, value) : start_read(REG_WINDOW);
          requested = 1;
        end
        if (step == reset_step) begin
          if (core)
            core_rst_n = 1'b0;
          else
            cfg_rst_n = 1'b0;
          asserted = 1;
        end
        @(negedge core_clk);
        if (asserted && !released) begin
          if (cfg_clk)
            cfg_count++;
          if (core && step - reset_step + 1 >= 4) begin
            core_rst_n = 1'b1;
            released = 1;
          end
          if (!core && cfg_count >= 4) begin
            cfg_rst_n = 1'b1;
            released = 1;
          end
        end
      end
      $display("NOTE straddle: %s %s, reset %0d edges after the request, request %0d",
               core ? "core reset" : "cfg reset", write ? "write" : "read", offset, id);
      if (write)
        wait_write(id);
      else
        wait_read(id, data);
      csr_hold_in_reset = 0;
      if (core) begin
        if (write && !write_status[id].responded)
          fail("register write across a core reset got no response");
        if (!write && !read_status[id].responded)
          fail("register read across a core reset got no response");
        wait_ready();
      end
      csr_read(REG_WINDOW, data);
    endtask

    task automatic test_reset_min();
      logic [31:0] value;
      int id;
      watchdog_edges = 200000;
      start_run(4, 4);
      prime();
      wait_sent();
      traffic(300);
      wait_quiet();

      // each reset alone at its minimum length in traffic, then both together
      traffic(600);
      cycles(150);
      core_reset(4);
      wait_ready();
      wait_quiet();
      traffic(600);
      cycles(150);
      id = start_read(REG_WINDOW, 20);
      cycles(6);
      cfg_reset(4);
      wait_read(id, value);
      wait_quiet();
      traffic(600);
      cycles(150);
      both_resets(4, 4);
      wait_ready();
      wait_quiet();

      // register accesses straddling a reset at every offset of the two clocks
      for (int offset = -6; offset <= 8; offset++)
        for (int kind = 0; kind < 4; kind++) begin
          bit core;
          bit write;
          logic [31:0] written;
          core = kind[0];
          write = kind[1];
          written = 32'h100 + 32'(offset + 6) * 32'h10 + 32'(kind);
          if (!write)
            csr_write(REG_WINDOW, written);
          straddle(core, write, offset, !core && offset[0], written);
        end
      csr_write(REG_WINDOW, WINDOW_RESET);
      finish_run();
    endtask

    // RUN 7: BACK-PRESSURE
    task automatic test_backpressure();
      int window;
      int buckets[$];
      logic [79:0] keys[$];
      longint t;
      longint base;
      longint top;
      longint taken;
      watchdog_edges = 400000;
      start_run();
      prime();
      wait_sent();
      ready_percent = 40;
      traffic(2000, 30);
      wait_sent();

      // a long stall while entries expire behind it
      for (int i = 0; i < 200; i++)
        void'(send(CONSOLIDATED, random_kind(), random_key(), now_time));
      wait_sent();
      ready_low_until = edge_count + 4000;
      traffic(1000, 20);
      advance(now_time + model.window() + 32);
      while (edge_count < ready_low_until)
        cycles(16);

      // bursts of stalls
      ready_percent = 70;
      traffic(1500, 20);
      while (queued(DIRECT) > 0 || queued(CONSOLIDATED) > 0) begin
        ready_low_until = edge_count + $urandom_range(1, 300);
        cycles($urandom_range(300, 600));
      end
      ready_percent = 100;
      wait_quiet();

      // Gap expired beats made behind a stalled port leave ahead of record results made after them.
      // Each bank gets an expired entry that shares its bucket with a live one, and a later probe that
      // finds the way empty instead of evicting proves that the age operation came first. Gaps out of
      // sequence from every bank fill the stalled result path beforehand, so that each gap expired
      // waits in its own bank with no record result ahead of it.
      drain();
      window = model.window();
      t = now_time;
      for (int bank = 0; bank < banks; bank++) begin
        buckets.push_back(fresh_bucket_in_bank(bank));
        void'(send(CONSOLIDATED, TRADE, key_in_bucket(buckets[bank]), t));
      end
      for (int bank = 0; bank < banks; bank++) begin
        void'(send(CONSOLIDATED, BID, key_in_bucket(buckets[bank]), t + window + 5000));
        keys.push_back(key_in_bucket(fresh_bucket_in_bank(bank)));
        void'(send(CONSOLIDATED, TRADE, keys[bank], t + window + 5000));
      end
      wait_sent();
      ready_low_until = edge_count + 1000000;
      base = model.reference[DIRECT] - 1000;
      void'(send(DIRECT, ASK, key_in_bank(0), base));
      void'(send(DIRECT, ASK, key_in_bank(0), base - 1));
      wait_sent();
      cycles(20);
      for (int bank = 0; bank < banks; bank++)
        for (int k = 0; k < 2; k++)
          void'(send(DIRECT, ASK, key_in_bank(bank), base - 2 - 2 * bank - k));
      heartbeat(DIRECT, model.reference[DIRECT]);
      wait_sent();
      advance(t + window + 1000);
      cycles(5000);
      foreach (buckets[i])
        void'(send(DIRECT, ASK, key_in_bucket(buckets[i]), t + window + 1000));
      foreach (keys[i])
        void'(send(DIRECT, TRADE, keys[i], t + window + 4990));
      cycles(2000);
      if (queued(DIRECT) > 0 || offered[DIRECT])
        fail("bench: probes not accepted while the result port was stalled");
      ready_low_until = 0;
      now_time = t + window + 5001;
      wait_quiet();
      buckets.delete();

      // One bank alone can age: the others wait with age results behind the stalled port, so their
      // previous effective horizons stand still. With WINDOW at 2^19 the range rule must hold a feed
      // that climbs 2^19 units past them, before the alignment rule would at 2^20.
      csr_write(REG_WINDOW, 32'h80000);
      window = model.window();
      for (int free_bank = 0; free_bank < banks; free_bank++) begin
        drain();
        t = now_time;
        for (int bank = 0; bank < banks; bank++)
          if (bank != free_bank)
            for (int k = 0; k < 5; k++)
              void'(send(CONSOLIDATED, random_kind(), key_in_bucket(fresh_bucket_in_bank(bank)), t));
        wait_sent();
        ready_low_until = edge_count + 1000000;
        advance(t + window + 1000);
        cycles(5000);
        base = model.reference[DIRECT];
        cycles(4096 + 64);
        range_known = 1;
        taken = accepted_total[CONSOLIDATED];
        for (int step = 1; step <= 48; step++) begin
          heartbeat(CONSOLIDATED, base + step * (SPAN / 64));
          heartbeat(CONSOLIDATED, base + step * (SPAN / 64));
        end
        cycles(2000);
        $display("NOTE bank %0d alone aging: the consolidated feed took %0d of 96 heartbeats",
                 free_bank, accepted_total[CONSOLIDATED] - taken);
        if (accepted_total[CONSOLIDATED] - taken >= 96)
          fail("consolidated feed not held by the range rule while the other banks could not age");
        top = base + 48 * (SPAN / 64);
        heartbeat(DIRECT, top);
        heartbeat(DIRECT, top);
        ready_low_until = 0;
        now_time = top + 1;
        wait_quiet();
      end
      finish_run();
    endtask

    // RUN 8: EVENTS
    task automatic test_events();
      int bucket;
      int window;
      longint t;
      longint jump;
      longint wrap;
      longint hold;
      longint back;
      longint restarts_before;
      longint out_of_sequence_before;
      longint results_before[4];
      record_t a;
      record_t b;
      record_t c;
      record_t d;
      record_t single[$];
      record_t edge_entries[$];
      record_t late[$];
      logic [79:0] key;
      watchdog_edges = 400000;
      start_run();
      prime();
      wait_sent();
      window = model.window();
      t = now_time;

      // three records to one bucket with no partner: the oldest is evicted
      bucket = fresh_bucket();
      a = send(CONSOLIDATED, TRADE, key_in_bucket(bucket), t);
      b = send(CONSOLIDATED, BID, key_in_bucket(bucket), t + 1);
      c = send(CONSOLIDATED, ASK, key_in_bucket(bucket), t + 2);
      results_before = model.results;
      wait_quiet();
      if (model.results[GAP_EVICTED] != results_before[GAP_EVICTED] + 1 || model.holds(a.id) ||
          !model.holds(b.id) || !model.holds(c.id))
        fail("eviction of the oldest of three records not seen");
      void'(send(DIRECT, BID, b.key, t + 2));
      void'(send(DIRECT, ASK, c.key, t + 2));

      // equal entry times: the lower tag goes; equal tags too: way 0 goes
      bucket = fresh_bucket();
      a = with_tag(make_record(CONSOLIDATED, TRADE, key_in_bucket(bucket), t + 3), 22'h2000);
      b = with_tag(make_record(CONSOLIDATED, TRADE, key_in_bucket(bucket), t + 3), 22'h1000);
      c = make_record(CONSOLIDATED, TRADE, key_in_bucket(bucket), t + 3);
      enqueue(CONSOLIDATED, a);
      enqueue(CONSOLIDATED, b);
      enqueue(CONSOLIDATED, c);
      wait_quiet();
      if (!model.holds(a.id) || model.holds(b.id))
        fail("eviction by tag not seen");
      bucket = fresh_bucket();
      a = with_tag(make_record(DIRECT, ASK, key_in_bucket(bucket), t + 3), 22'h3000);
      b = with_tag(make_record(DIRECT, ASK, key_in_bucket(bucket), t + 3), 22'h3000);
      c = make_record(DIRECT, ASK, key_in_bucket(bucket), t + 4);
      enqueue(DIRECT, a);
      enqueue(DIRECT, b);
      enqueue(DIRECT, c);
      wait_quiet();
      if (model.holds(a.id) || !model.holds(b.id))
        fail("eviction of way 0 on a full tie not seen");

      // two candidates: the older match_count, then the lower tag
      key = fresh_key();
      a = send(CONSOLIDATED, BID, key, t + 4);
      b = send(CONSOLIDATED, BID, key, t + 6);
      wait_sent();
      d = send(DIRECT, BID, key, t + 7);
      wait_quiet();
      if (model.holds(a.id) || !model.holds(b.id))
        fail("match with the older of two candidates not seen");
      void'(send(DIRECT, BID, key, t + 7));
      key = fresh_key();
      a = with_tag(make_record(DIRECT, TRADE, key, t + 8), 22'h3F_0000);
      b = with_tag(make_record(DIRECT, TRADE, key, t + 8), 22'h00_0100);
      enqueue(DIRECT, a);
      enqueue(DIRECT, b);
      wait_sent();
      void'(send(CONSOLIDATED, TRADE, key, t + 8));
      wait_quiet();
      if (!model.holds(a.id) || model.holds(b.id))
        fail("match with the lower tag of two candidates not seen");
      void'(send(CONSOLIDATED, TRADE, key, t + 8));
      wait_quiet();

      // window edges, and a trade never matches a quote
      results_before = model.results;
      key = fresh_key();
      void'(send(CONSOLIDATED, ASK, key, t + 9));
      void'(send(DIRECT, ASK, key, t + 9 + window));
      key = fresh_key();
      single.push_back(send(CONSOLIDATED, TRADE, key, t + 10));
      single.push_back(send(DIRECT, TRADE, key, t + 11 + window));
      key = fresh_key();
      single.push_back(send(CONSOLIDATED, TRADE, key, t + 12));
      single.push_back(send(DIRECT, BID, key, t + 12 + window));
      wait_quiet();
      if (model.results[MATCH] != results_before[MATCH] + 1)
        fail("match at exactly the window not seen");
      now_time = t + 13 + window;

      // aging: pending entries leave once both feeds pass them by the window
      advance(now_time + window + 16);
      foreach (single[i])
        wait_gone(single[i].id, 3 * 4096 + 2000);
      single.delete();

      // an idle feed keeps time moving with heartbeats alone
      for (int i = 0; i < 16; i++) begin
        single.push_back(send(DIRECT, random_kind(), random_key(), now_time + 64 * i));
        heartbeat(CONSOLIDATED, now_time + 64 * i);
        heartbeat(CONSOLIDATED, now_time + 64 * i);
      end
      now_time += 64 * 16;
      for (int i = 0; i < (window + 64) / 64 + 2; i++) begin
        void'(send(DIRECT, random_kind(), random_key(), now_time + 64 * i));
        heartbeat(CONSOLIDATED, now_time + 64 * i);
        heartbeat(CONSOLIDATED, now_time + 64 * i);
      end
      now_time += 64 * ((window + 64) / 64 + 2);
      wait_sent();
      for (int i = 0; i < 4; i++)
        wait_gone(single[i].id, 3 * 4096 + 2000);
      single.delete();
      traffic(200);
      wait_quiet();

      // out of sequence: a spiked record and a late one, each with records in sequence after it
      results_before = model.results;
      t = model.reference[DIRECT];
      key = fresh_key();
      void'(send(DIRECT, TRADE, random_key(), t + SPAN + 5000));
      void'(send(DIRECT, TRADE, key, now_time));
      void'(send(CONSOLIDATED, TRADE, key, now_time));
      wait_quiet();
      heartbeat(CONSOLIDATED, model.reference[CONSOLIDATED] + 3 * SPAN);
      void'(send(CONSOLIDATED, BID, random_key(), now_time + 1));
      wait_quiet();
      key = fresh_key();
      a = send(CONSOLIDATED, ASK, key, now_time + 2);
      wait_sent();
      void'(send(DIRECT, ASK, key, model.reference[DIRECT] - 300));
      void'(send(DIRECT, BID, random_key(), now_time + 2));
      wait_quiet();
      if (model.results[GAP_OUT_OF_SEQUENCE] != results_before[GAP_OUT_OF_SEQUENCE] + 2 ||
          model.restarts_total[DIRECT] + model.restarts_total[CONSOLIDATED] != 0 ||
          !model.holds(a.id))
        fail("spiked or late record not handled as one gap out of sequence");
      now_time += 3;
      traffic(200);
      wait_quiet();

      // restart after a break of three spans, on both feeds, with a pair across it: the restarting
      // time is out of sequence too, and the heartbeat after it is the feed's first time
      results_before = model.results;
      jump = now_time + 3 * SPAN;
      key = fresh_key();
      void'(send(DIRECT, TRADE, random_key(), jump));
      heartbeat(DIRECT, jump);
      heartbeat(DIRECT, jump);
      void'(send(DIRECT, BID, key, jump + 1));
      void'(send(CONSOLIDATED, ASK, random_key(), jump));
      heartbeat(CONSOLIDATED, jump);
      heartbeat(CONSOLIDATED, jump);
      void'(send(CONSOLIDATED, BID, key, jump + 1));
      now_time = jump + 2;
      wait_quiet();
      if (model.restarts_total[DIRECT] != 1 || model.restarts_total[CONSOLIDATED] != 1 ||
          model.results[MATCH] != results_before[MATCH] + 1 ||
          model.results[GAP_OUT_OF_SEQUENCE] != results_before[GAP_OUT_OF_SEQUENCE] + 2)
        fail("restart after a break not seen on both feeds");
      traffic(200);
      wait_quiet();

      // a restart keeps neither time: the next time is a first time, and a record carrying a time
      // between the out-of-sequence time and it is in sequence only after that first time
      drain();
      results_before = model.results;
      jump = now_time + 3 * SPAN;
      key = fresh_key();
      for (int s = 0; s < 2; s++) begin
        void'(send(s, TRADE, random_key(), jump));
        void'(send(s, BID, random_key(), jump + SPAN / 2));
        heartbeat(s, jump + 100);
        void'(send(s, ASK, key, jump + 100));
      end
      now_time = jump + SPAN / 2 + 1;
      wait_quiet();
      if (model.results[GAP_OUT_OF_SEQUENCE] != results_before[GAP_OUT_OF_SEQUENCE] + 4 ||
          model.results[MATCH] != results_before[MATCH] + 1)
        fail("first time after a restart not taken as the new reference");
      traffic(200);
      wait_quiet();

      // a bad first timestamp after an enable, far behind the other feed: it is out of sequence
      // against the floor, and the feed's next time at or above the floor is its first time
      csr_write(REG_CONTROL, 32'h1);
      csr_write(REG_CONTROL, 32'h3);
      results_before = model.results;
      out_of_sequence_before = model.out_of_sequence_total[CONSOLIDATED];
      key = fresh_key();
      void'(send(CONSOLIDATED, TRADE, random_key(), now_time - 3 * SPAN));
      void'(send(CONSOLIDATED, ASK, random_key(), now_time));
      void'(send(CONSOLIDATED, ASK, key, now_time + 1));
      wait_sent();
      void'(send(DIRECT, ASK, key, now_time + 1));
      now_time += 2;
      wait_quiet();
      if (model.restarts_total[CONSOLIDATED] != 2 ||
          model.out_of_sequence_total[CONSOLIDATED] != out_of_sequence_before + 1 ||
          model.results[GAP_OUT_OF_SEQUENCE] != results_before[GAP_OUT_OF_SEQUENCE] + 2 ||
          model.results[MATCH] != results_before[MATCH] + 1)
        fail("first timestamp below the floor after an enable not handled");
      traffic(200);
      wait_quiet();

      // a jump by restart to just below a wrap of the entry time, pairs across the wrap; the
      // table is emptied first because a jump of 2^22 units or more is ambiguous modulo 2^23
      drain();
      wrap = ((now_time + 2 * SPAN) | 64'h7F_FFFF) + 1;
      jump = wrap - 40;
      for (int s = 0; s < 2; s++) begin
        void'(send(s, TRADE, random_key(), jump));
        void'(send(s, TRADE, random_key(), jump));
        heartbeat(s, jump);
      end
      now_time = jump;
      wait_quiet();
      results_before = model.results;
      for (int i = 0; i < 16; i++) begin
        key = random_key();
        void'(send(DIRECT, BID, key, wrap - 20 + 2 * i));
        void'(send(CONSOLIDATED, BID, key, wrap - 14 + 2 * i));
      end
      for (int i = 0; i < 8; i++)
        single.push_back(send(DIRECT, TRADE, random_key(), wrap + 20));
      now_time = wrap + 20;
      wait_quiet();
      if (model.results[MATCH] != results_before[MATCH] + 16)
        fail("pairs across the entry-time wrap did not match");

      // a quiet stretch of heartbeats every 2^19 units across three spans
      for (int i = 1; i <= 6; i++) begin
        heartbeat(DIRECT, now_time + i * (SPAN / 2));
        heartbeat(CONSOLIDATED, now_time + i * (SPAN / 2));
        wait_sent();
      end
      now_time += 3 * SPAN;
      foreach (single[i])
        wait_gone(single[i].id, 3 * 4096 + 2000);
      single.delete();
      traffic(300);
      wait_quiet();

      // a restart jump of more than 2^23 units with entries pending across it
      for (int i = 0; i < 8; i++)
        single.push_back(send(DIRECT, random_kind(), random_key(), now_time));
      wait_sent();
      jump = now_time + 8 * SPAN + 5 * SPAN / 2;
      for (int s = 0; s < 2; s++) begin
        void'(send(s, TRADE, random_key(), jump));
        void'(send(s, TRADE, random_key(), jump));
        heartbeat(s, jump);
      end
      now_time = jump;
      wait_quiet();
      foreach (single[i])
        wait_gone(single[i].id, 3 * 4096 + 2000);
      traffic(300);
      wait_quiet();

      // Entries up to one window below a horizon that stands still for several sweeps stay. The
      // horizon's low four bits are zero, so an effective horizon off in a low bit lies above it.
      window = model.window();
      t = later(now_time, later(model.reference[DIRECT], model.reference[CONSOLIDATED]));
      hold = (t + window + 64) & ~longint'(15);
      for (int k = 0; k < 4; k++)
        for (int bank = 0; bank < banks; bank++)
          edge_entries.push_back(send(CONSOLIDATED, random_kind(),
                                      key_in_bucket(fresh_bucket_in_bank(bank)), hold - window + 2 * k));
      for (int s = 0; s < 2; s++) begin
        heartbeat(s, hold);
        heartbeat(s, hold);
      end
      wait_sent();
      cycles(6000);
      foreach (edge_entries[i])
        if (!model.holds(edge_entries[i].id))
          fail("an entry within the window of a standing horizon left as a gap");
      foreach (edge_entries[i])
        void'(send(DIRECT, edge_entries[i].kind, edge_entries[i].key, hold));
      now_time = hold + 1;
      wait_quiet();

      // a restart back in time: the feed's times stay out of sequence below the floor, the smaller
      // reference time of the last settled cycle, and the other feed waits until the feed has a
      // first time
      drain();
      results_before = model.results;
      restarts_before = model.restarts_total[DIRECT];
      back = model.reference[DIRECT] - 2 * SPAN;
      heartbeat(DIRECT, back);
      heartbeat(DIRECT, back + 1);
      for (int k = 0; k < 4; k++)
        for (int bank = 0; bank < banks; bank++)
          late.push_back(send(DIRECT, random_kind(), key_in_bucket(fresh_bucket_in_bank(bank)),
                              back + 16 + k));
      wait_sent();
      heartbeat(CONSOLIDATED, model.reference[CONSOLIDATED]);
      cycles(200);
      if (queued(CONSOLIDATED) + offered[CONSOLIDATED] == 0)
        fail("consolidated feed not held while the direct feed has no valid watermark");
      heartbeat(DIRECT, model.reference[CONSOLIDATED]);
      wait_quiet();
      if (model.restarts_total[DIRECT] != restarts_before + 1 ||
          model.results[GAP_OUT_OF_SEQUENCE] != results_before[GAP_OUT_OF_SEQUENCE] + late.size())
        fail("records after a restart back in time not out of sequence below the floor");
      traffic(300);
      wait_quiet();

      // the edges of the sequence and restart windows on both feeds: R + 2^20 is in sequence and one
      // more is not; one below an out-of-sequence time does not restart, O + 2^20 + 1 does not,
      // O + 2^20 does and so does O itself
      drain();
      t = later(model.reference[DIRECT], model.reference[CONSOLIDATED]);
      jump = ((t + 4 * SPAN) & ~(SPAN - 1)) + SPAN / 2;
      restarts_before = model.restarts_total[DIRECT] + model.restarts_total[CONSOLIDATED];
      out_of_sequence_before = model.out_of_sequence_total[DIRECT] + model.out_of_sequence_total[CONSOLIDATED];
      for (int s = 0; s < 2; s++) begin
        heartbeat(s, t);
        heartbeat(s, t);
        heartbeat(s, t + SPAN);
        heartbeat(s, t + SPAN + 1);
        heartbeat(s, t + SPAN);
        heartbeat(s, jump);
        heartbeat(s, jump - 1);
        heartbeat(s, jump + SPAN);
        heartbeat(s, jump + 2 * SPAN);
        heartbeat(s, jump + 2 * SPAN);
        heartbeat(s, jump + 5 * SPAN);
        heartbeat(s, jump + 5 * SPAN);
        heartbeat(s, jump + 5 * SPAN);
        heartbeat(s, jump + 5 * SPAN);
      end
      now_time = jump + 5 * SPAN + 1;
      wait_quiet(40, 100000);
      if (model.restarts_total[DIRECT] + model.restarts_total[CONSOLIDATED] != restarts_before + 4 ||
          model.out_of_sequence_total[DIRECT] + model.out_of_sequence_total[CONSOLIDATED] !=
          out_of_sequence_before + 14)
        fail("bench: the window edges did not give two restarts and seven out-of-sequence times per feed");
      check_counters();
      traffic(300);
      wait_quiet();

      // An older entry in way 1 is evicted before a younger one in way 0, in every bank. The three
      // records reach one row in consecutive cycles, so both ways hold forwarded records. Each
      // triple is offered at another of the 15 phases of the ager's slot, because an age
      // operation issued between its records hides the comparison, and starts after the last.
      core_reset(8);
      wait_ready();
      prime();
      wait_sent();
      t = now_time;
      for (int bank = 0; bank < banks; bank++)
        for (int phase = 0; phase < 15; phase++) begin
          bucket = fresh_bucket_in_bank(bank);
          t += 100;
          a = make_record(DIRECT, TRADE, key_in_bucket(bucket), t + 20);
          b = make_record(DIRECT, TRADE, key_in_bucket(bucket), t + 10);
          c = make_record(DIRECT, TRADE, key_in_bucket(bucket), t + 30);
          cycles(phase);
          enqueue(DIRECT, a);
          enqueue(DIRECT, b);
          enqueue(DIRECT, c);
          wait_quiet();
          if (!model.holds(a.id) || model.holds(b.id) || !model.holds(c.id))
            fail($sformatf("eviction of the older entry in way 1 not seen in bank %0d", bank));
        end

      test_cases();
      prime();
      traffic(200);
      wait_quiet();
      finish_run();
    endtask

    // BUSY BANK
    // An entry of bank 0 is passed by both feeds by more than the window while records for bank 0
    // wait in every cycle, so the ager has only the slots it takes from records. The entry must
    // still leave as gap expired within the bound on the effective horizon's move and the revisit.
    task automatic busy_bank_expiry();
      record_t x;
      int row;
      longint t;
      longint start;
      longint passed_edge;
      longint accepted_before;
      drain();
      t = now_time;
      row = $urandom_range(255);
      x = send(DIRECT, TRADE, key_in_bucket(row), t);
      wait_sent();
      start = edge_count;
      accepted_before = accepted_total[DIRECT] + accepted_total[CONSOLIDATED];
      passed_edge = -1;
      while (model.holds(x.id) && (passed_edge < 0 || edge_count - passed_edge < 3 * 4096 + 2000)) begin
        for (int s = 0; s < 2; s++)
          while (queued(s) < 8) begin
            int other_row;
            do
              other_row = $urandom_range(255);
            while (other_row == row);
            void'(send(s, random_kind(), key_in_bucket(other_row), now_time));
            if (now_time < t + model.window() + 64)
              now_time++;
          end
        @(negedge core_clk);
        if (passed_edge < 0 && model.mark_valid[DIRECT] && model.mark_valid[CONSOLIDATED] &&
            model.reference[DIRECT] > t + model.window() &&
            model.reference[CONSOLIDATED] > t + model.window())
          passed_edge = edge_count;
        if (edge_count - start > 200000) begin
          fail("bench: the busy bank case did not pass the entry's time");
          break;
        end
      end
      if (model.holds(x.id))
        fail($sformatf("entry %0d still pending %0d cycles after both feeds passed it, with its bank never idle",
                       x.id, edge_count - passed_edge));
      $display("NOTE busy bank 0 took %0d records in %0d cycles", accepted_total[DIRECT] +
               accepted_total[CONSOLIDATED] - accepted_before, edge_count - start);
      direct_queue.delete();
      consolidated_queue.delete();
      wait_quiet();
    endtask

    // PROTOCOL CASES
    // The counterexamples of the protocol model, each after a core reset, in an order that the
    // ports can take. Counts are those of the reference model on that order.
    localparam logic [79:0] CASE_KEY = 80'h640000271000abcd;

    function automatic longint case_base();
      return ((later(now_time, later(model.reference[DIRECT], model.reference[CONSOLIDATED])) >> 23) + 4) << 23;
    endfunction

    task automatic case_start(longint base);
      core_reset(8);
      wait_ready();
      csr_write(REG_WINDOW, 32'h80000);
      cycles(80);
      now_time = base;
    endtask

    task automatic case_send(int source, int kind, longint t);
      record_t r;
      r = send(source, kind, CASE_KEY, t);
      wait_accepted(r.id);
    endtask

    // expired_slack allows entries that may have left as gap expired by now
    task automatic case_counters(string name, longint expected[COUNTERS], int expired_slack = 0);
      logic [31:0] value;
      wait_quiet();
      for (int i = 0; i < COUNTERS; i++) begin
        csr_read(REG_DIRECT_RECORDS + 8'(4 * i), value);
        if (value < expected[i] || value > expected[i] + (i == 3 ? expired_slack : 0))
          fail($sformatf("case %s: counter at %02h read %0d, expected %0d%s", name,
                         REG_DIRECT_RECORDS + 4 * i, value, expected[i],
                         i == 3 && expired_slack > 0 ? $sformatf(" to %0d", expected[i] + expired_slack) : ""));
      end
    endtask

    task automatic test_cases();
      longint base;
      longint u;
      longint expected[COUNTERS];
      u = longint'(1) << 19;

      // startup alias: with no settled cycle since the reset there is no floor, so the direct
      // trade at 6 below the consolidated first time is the direct first time and the rest are in
      // sequence. The trade at 6 may expire before the counters are read.
      base = case_base();
      case_start(base);
      case_send(CONSOLIDATED, HEARTBEAT, base + 8 * u);
      case_send(DIRECT, TRADE, base + 6 * u);
      case_send(DIRECT, TRADE, base + 6 * u);
      case_send(DIRECT, HEARTBEAT, base + 8 * u);
      case_send(DIRECT, HEARTBEAT, base + 8 * u);
      case_send(DIRECT, TRADE, base + 8 * u);
      expected = '{3, 0, 0, 0, 0, 1, 0, 0, 0, 0};
      case_counters("startup_alias", expected, 1);
      drain();

      // restart jump: the restarting trade leaves as a gap out of sequence and nothing is stored
      base = case_base();
      case_start(base);
      case_send(DIRECT, HEARTBEAT, base + 7 * u);
      case_send(CONSOLIDATED, HEARTBEAT, base + 7 * u);
      case_send(DIRECT, HEARTBEAT, base + 21 * u);
      case_send(DIRECT, TRADE, base + 21 * u);
      expected = '{1, 0, 0, 0, 0, 1, 2, 0, 1, 0};
      case_counters("restart_jump", expected);
      if (model.outstanding() != 0)
        fail("case restart_jump: a record is still pending");
      heartbeat(DIRECT, base + 21 * u);
      drain();

      // disabled feed with a queued trade: its term stays in the horizon, so the pair matches at
      // whatever phase the disable meets the bank. The direct feed starts at 7, not 8, because the
      // range rule holds a watermark more than 2^19 - 1 units above the consolidated one here.
      for (int k = 0; k < 3; k++) begin
        base = case_base();
        case_start(base);
        case_send(DIRECT, HEARTBEAT, base + 7 * u);
        case_send(CONSOLIDATED, HEARTBEAT, base + 7 * u);
        case_send(DIRECT, TRADE, base + 8 * u);
        void'(send(CONSOLIDATED, TRADE, CASE_KEY, base + 7 * u));
        wait_sent();
        cycles($urandom_range(0, 12));
        csr_write(REG_CONTROL, 32'h1);
        case_send(DIRECT, HEARTBEAT, base + 9 * u);
        case_send(DIRECT, HEARTBEAT, base + 9 * u);
        expected = '{1, 1, 1, 0, 0, 0, 0, 0, 0, 0};
        case_counters("disable_queued", expected);
        drain();
      end

      // enable below the horizon: the consolidated feed's first time after its enable is out of
      // sequence below the floor, its reference time of the last settled cycle (when it was enabled
      // alone), and the direct trade stays or expires
      base = case_base();
      case_start(base);
      case_send(DIRECT, HEARTBEAT, base + 8 * u);
      case_send(CONSOLIDATED, HEARTBEAT, base + 10 * u);
      case_send(DIRECT, TRADE, base + 8 * u);
      csr_write(REG_CONTROL, 32'h2);
      case_send(CONSOLIDATED, HEARTBEAT, base + 10 * u);
      cycles(9000);
      csr_write(REG_CONTROL, 32'h0);
      csr_write(REG_CONTROL, 32'h2);
      case_send(CONSOLIDATED, TRADE, base + 8 * u);
      expected = '{1, 1, 0, 0, 0, 1, 0, 1, 0, 0};
      case_counters("enable_below_horizon", expected, 1);
      now_time = base + 10 * u + 1;
      drain();
    endtask

    // RUN 9: ORDER
    task automatic test_order();
      record_t saved_direct[$];
      record_t saved_consolidated[$];
      longint results_before[4];
      longint start;
      longint base;
      watchdog_edges = 300000;
      start_run();
      prime();
      wait_sent();

      // one feed far faster than the other, held by a small lead limit
      csr_write(REG_LEAD_LIMIT, 32'd16);
      offer_percent = '{100, 15};
      held_edges = 0;
      traffic(600, 10, 3, 255, 0, 0, 2);
      wait_sent();
      offer_percent = '{100, 100};
      wait_quiet();
      $display("NOTE direct feed held by alignment on %0d edges", held_edges);
      if (held_edges < 100)
        fail("bench: the fast feed was never held by its lead limit");
      csr_write(REG_LEAD_LIMIT, LEAD_LIMIT_RESET);

      // the same records in two interleavings, many of them on few keys
      traffic(400, 20, 4, 8'h04, 12, 0, 8);
      saved_direct = direct_queue;
      saved_consolidated = consolidated_queue;
      offer_percent = '{100, 25};
      wait_quiet();
      drain();
      core_reset(8);
      wait_ready();
      foreach (saved_direct[i]) begin
        record_t r;
        r = saved_direct[i];
        r.id = next_record_id++;
        enqueue(DIRECT, r);
      end
      foreach (saved_consolidated[i]) begin
        record_t r;
        r = saved_consolidated[i];
        r.id = next_record_id++;
        enqueue(CONSOLIDATED, r);
      end
      offer_percent = '{25, 100};
      wait_quiet();
      offer_percent = '{100, 100};
      drain();

      // first timestamps five spans apart with no settled cycle since the reset, so no floor: the
      // lagging feed's first time is taken far below the leading one, which waits by alignment
      // until the lagging feed has climbed to it
      core_reset(8);
      wait_ready();
      results_before = model.results;
      base = now_time + 10 * SPAN;
      saved_direct.delete();
      heartbeat(DIRECT, base + 5 * SPAN);
      for (int i = 0; i < 8; i++)
        saved_direct.push_back(send(DIRECT, random_kind(), random_key(), base + 5 * SPAN + i));
      cycles(20);
      heartbeat(CONSOLIDATED, base);
      for (int i = 1; i <= 10; i++) begin
        heartbeat(CONSOLIDATED, base + i * (SPAN / 2));
        heartbeat(CONSOLIDATED, base + i * (SPAN / 2));
      end
      for (int i = 0; i < 8; i++)
        void'(send(CONSOLIDATED, saved_direct[i].kind, saved_direct[i].key, base + 5 * SPAN + i));
      now_time = base + 5 * SPAN + 8;
      wait_quiet(40, 100000);
      if (model.results[MATCH] != results_before[MATCH] + 8)
        fail($sformatf("records five spans ahead: %0d of 8 matched their partners",
                       model.results[MATCH] - results_before[MATCH]));
      if (model.counter[7] != 0)
        fail($sformatf("lagging feed with no floor: %0d times out of sequence, expected 0",
                       model.counter[7]));

      // a full bank queue together with full buckets
      traffic(500, 30, 4, 8'h02, 8, 0, 16);
      wait_quiet();
      traffic(500, 30, 2, 8'h01, 6, 0, 32);
      wait_quiet();
      finish_run();
    endtask

    // COUNTER CLEARS
    // Moves every counter at least once: a match, an eviction whose two survivors expire in the
    // drain, a record out of sequence and a restart on each feed.
    task automatic load_counters();
      int bucket;
      send_pair(TRADE, fresh_key(), now_time, now_time);
      bucket = fresh_bucket();
      for (int i = 0; i < 3; i++)
        void'(send(DIRECT, random_kind(), key_in_bucket(bucket), now_time));
      wait_sent();
      disturb();
      drain();
    endtask

    // a record out of sequence, then a restart of each feed
    task automatic disturb();
      for (int s = 0; s < 2; s++) begin
        void'(send(s, random_kind(), random_key(), model.reference[s] - 100));
        heartbeat(s, model.reference[s] + 2 * SPAN);
        heartbeat(s, model.reference[s] + 2 * SPAN);
        wait_sent();
      end
      wait_quiet();
    endtask

    function automatic logic [3:0] strobe_of_bit(int position);
      return 4'b0001 << (position / 8);
    endfunction

    // Each of bits 1 to 10 with its byte strobe withheld, then given, in rising order and then in
    // falling order, so that a bit that also clears another counter finds that counter still set.
    task automatic clear_strobes();
      for (int pass = 0; pass < 2; pass++) begin
        load_counters();
        check_counters();
        for (int k = 0; k < COUNTERS; k++) begin
          int index;
          logic [3:0] own;
          logic [31:0] data;
          index = pass == 0 ? k : COUNTERS - 1 - k;
          own = strobe_of_bit(index + 1);
          data = (32'h1 << (index + 1)) | (pass == 0 ? 32'h0 : $urandom & 32'hFFFF_F800);
          if (model.counter[index] == 0)
            fail($sformatf("bench: counter at %02h is zero before its clear",
                           REG_DIRECT_RECORDS + 4 * index));
          csr_write(REG_COUNTER_CLEAR, data, pass == 0 ? ~own : 4'($urandom) & ~own);
          check_counters();
          csr_write(REG_COUNTER_CLEAR, data, pass == 0 ? own : 4'hF);
          check_counters();
        end
      end
    endtask

    // bit 0 beside other bits: its own strobe decides, and bits 31:11 add nothing
    task automatic clear_with_bit_zero();
      load_counters();
      csr_write(REG_COUNTER_CLEAR, 32'h0000_0701, 4'b0010);
      check_counters();
      disturb();
      check_counters();
      csr_write(REG_COUNTER_CLEAR, 32'hFFFF_FF01, 4'b0001);
      check_counters();
      load_counters();
      csr_write(REG_COUNTER_CLEAR, 32'h0000_0003, 4'b1110);
      csr_write(REG_COUNTER_CLEAR, 32'hFFFF_F800);
      check_counters();
      csr_write(REG_COUNTER_CLEAR, 32'h0000_07FF);
      check_counters();
      for (int i = 0; i < COUNTERS; i++)
        if (model.counter[i] != 0)
          fail("bench: model counters not cleared by bits 0 to 10");
    endtask

    // Each counter cleared alone while both feeds deliver, with times out of sequence and a
    // restart among the records. The other counters must not lose a count.
    task automatic clear_in_traffic();
      for (int index = 0; index < COUNTERS; index++) begin
        int restarting;
        int id;
        restarting = index % 2;
        traffic(150, 0);
        heartbeat(DIRECT, now_time - 5000);
        heartbeat(CONSOLIDATED, now_time - 5000);
        traffic(150, 0);
        heartbeat(restarting, now_time + 2 * SPAN);
        heartbeat(restarting, now_time + 2 * SPAN);
        heartbeat(restarting, now_time);
        traffic(150, 0);
        cycles($urandom_range(60, 240));
        id = start_write(REG_COUNTER_CLEAR, 32'h1 << (index + 1));
        wait_write(id);
        if (queued(DIRECT) + queued(CONSOLIDATED) == 0)
          fail("bench: traffic over before the clear");
        if (model.outstanding() > 0)
          drain();
        else
          wait_quiet();
        check_counters();
      end
    endtask

    // A clear of one counter in the first cycle after a cfg reset, which leaves the counters
    // as they were. Then bit 0 alone.
    task automatic clear_after_cfg_reset();
      load_counters();
      check_counters();
      for (int index = 0; index <= COUNTERS; index++) begin
        int id;
        if (index == COUNTERS)
          disturb();
        cfg_reset(4);
        id = index == COUNTERS ? start_write(REG_COUNTER_CLEAR, 32'h1, 4'b0001) :
             start_write(REG_COUNTER_CLEAR, 32'h1 << (index + 1), strobe_of_bit(index + 1));
        wait_write(id);
        if (write_status[id].address_edge - cfg_release_edge > 16)
          fail($sformatf("COUNTER_CLEAR after the cfg reset accepted only %0d cycles later",
                         write_status[id].address_edge - cfg_release_edge));
        check_counters();
      end
      for (int i = 0; i < COUNTERS; i++)
        if (model.counter[i] != 0)
          fail("bench: model counters not cleared after the cfg resets");
    endtask

    // FREEZE
    logic [31:0] frozen_value[COUNTERS];

    // FREEZE shares byte 0 with the enables, so software sets and clears it by a read-modify-write
    task automatic freeze_write(bit frozen);
      logic [31:0] value;
      csr_read(REG_CONTROL, value);
      csr_write(REG_CONTROL, frozen ? value | FREEZE : value & ~FREEZE);
    endtask

    // Every counter against the model while FREEZE holds them, and with steady set against the
    // previous read as well. Traffic may go on meanwhile.
    task automatic read_frozen(bit steady);
      logic [31:0] value;
      if (!model.control()[2])
        fail("bench: counters read as frozen with FREEZE clear");
      for (int i = 0; i < COUNTERS; i++) begin
        csr_read(REG_DIRECT_RECORDS + 8'(4 * i), value);
        if (steady && value !== frozen_value[i])
          fail($sformatf("counter at %02h moved from %0d to %0d while frozen", REG_DIRECT_RECORDS + 4 * i,
                         frozen_value[i], value));
        else if (^value === 1'bx || !model.counter_ok(i, value))
          fail($sformatf("counter at %02h read %0d while frozen, model %s", REG_DIRECT_RECORDS + 4 * i,
                         value, model.counter_range(i)));
        frozen_value[i] = value;
      end
    endtask

    // Each strobe from both FREEZE values. Strobe 0 writes all three bits, and a write without it
    // leaves CONTROL as it was whatever its data. Traffic after each write shows whether the
    // counters count.
    task automatic freeze_strobes();
      logic [31:0] data;
      logic [31:0] expected;
      for (int strobe = 0; strobe < 16; strobe++)
        for (int start = 0; start < 2; start++) begin
          csr_write(REG_CONTROL, start ? 32'h7 : 32'h3);
          data = $urandom;
          if (strobe % 2 == 1)
            data[1:0] = 2'b11;
          data[2] = !start;
          expected = strobe % 2 == 1 ? data & 32'h7 : (start ? 32'h7 : 32'h3);
          csr_write(REG_CONTROL, data, 4'(strobe));
          expect_register(REG_CONTROL, expected);
          traffic(20);
          wait_quiet();
          check_counters();
        end
      csr_write(REG_CONTROL, CONTROL_RESET);
    endtask

    // The read-modify-write keeps both feeds enabled and their watermarks valid. A write of FREEZE
    // alone under strobe 0 also writes both enables as 0, as any CONTROL write does.
    task automatic freeze_enables();
      logic [31:0] value;
      longint accepted[2];
      traffic(300);
      cycles(60);
      csr_read(REG_CONTROL, value);
      if (value !== CONTROL_RESET)
        fail($sformatf("CONTROL read %h before the read-modify-write, expected %h", value, CONTROL_RESET));
      csr_write(REG_CONTROL, value | FREEZE);
      accepted = accepted_total;
      if (queued(DIRECT) == 0 || queued(CONSOLIDATED) == 0)
        fail("bench: traffic over before FREEZE was set");
      wait_quiet();
      if (accepted_total[DIRECT] == accepted[DIRECT] || accepted_total[CONSOLIDATED] == accepted[CONSOLIDATED])
        fail("a feed stopped after the read-modify-write that set FREEZE");
      expect_register(REG_CONTROL, 32'h7);
      check_counters();

      csr_write(REG_CONTROL, FREEZE, 4'b0001);
      expect_register(REG_CONTROL, FREEZE);
      accepted = accepted_total;
      void'(send(DIRECT, TRADE, fresh_key(), now_time));
      void'(send(CONSOLIDATED, TRADE, fresh_key(), now_time));
      cycles(400);
      if (accepted_total[DIRECT] != accepted[DIRECT] || accepted_total[CONSOLIDATED] != accepted[CONSOLIDATED])
        fail("a feed accepted a record after a write of FREEZE alone");
      check_counters();
      csr_write(REG_CONTROL, CONTROL_RESET);
      wait_quiet();
      check_counters();
    endtask

    // Events while frozen are lost for good: the counters hold through them and after FREEZE is
    // cleared, and the first record after that counts one.
    task automatic freeze_quiet();
      logic [31:0] value;
      longint counted[COUNTERS];
      longint frozen[COUNTERS];
      wait_quiet();
      check_counters();
      counted = model.events;
      frozen = model.frozen_events;
      freeze_write(1);
      read_frozen(0);
      load_counters();
      read_frozen(1);
      freeze_write(0);
      cycles(200);
      check_counters();
      for (int i = 0; i < COUNTERS; i++)
        if (model.events[i] != counted[i] || model.frozen_events[i] == frozen[i])
          fail($sformatf("bench: counter at %02h had %0d events counted and %0d held while frozen",
                         REG_DIRECT_RECORDS + 4 * i, model.events[i] - counted[i],
                         model.frozen_events[i] - frozen[i]));
      void'(send(DIRECT, TRADE, fresh_key(), now_time));
      wait_sent();
      cycles(8);
      csr_read(REG_DIRECT_RECORDS, value);
      if (value !== 32'(model.counter[0]) || model.counter[0] != longint'(frozen_value[0]) + 1)
        fail($sformatf("DIRECT_RECORDS read %0d after the first record since FREEZE was cleared, expected %0d",
                       value, longint'(frozen_value[0]) + 1));
      load_counters();
      check_counters();
    endtask

    // FREEZE set and cleared while both feeds deliver, with every counter moved while frozen and
    // again after. The counters are read twice in traffic while frozen, and once more after a clear
    // of some of them.
    task automatic freeze_in_traffic();
      longint counted[COUNTERS];
      longint frozen[COUNTERS];
      for (int trial = 0; trial < 3; trial++) begin
        logic [31:0] clear;
        logic [3:0] strobe;
        frozen = model.frozen_events;
        traffic(400, 20);
        cycles($urandom_range(60, 240));
        freeze_write(1);
        if (queued(DIRECT) + queued(CONSOLIDATED) == 0)
          fail("bench: traffic over before FREEZE was set");
        load_counters();
        traffic(600, 20);
        cycles(40);
        read_frozen(0);
        read_frozen(1);

        // a clear while frozen: bit 0, the even counters, the odd ones
        clear = trial == 0 ? 32'h1 : trial == 1 ? 32'h0000_02AA : 32'h0000_0554;
        strobe = trial == 0 ? 4'b0001 : 4'b0011;
        csr_write(REG_COUNTER_CLEAR, clear | ($urandom & 32'hFFFF_F800), strobe);
        read_frozen(0);
        read_frozen(1);
        if (queued(DIRECT) + queued(CONSOLIDATED) == 0)
          fail("bench: traffic over before the frozen counters were read");
        for (int i = 0; i < COUNTERS; i++)
          if ((clear[0] || clear[i + 1]) && frozen_value[i] != 0)
            fail($sformatf("counter at %02h read %0d after a clear while frozen", REG_DIRECT_RECORDS + 4 * i,
                           frozen_value[i]));

        traffic(400, 20);
        freeze_write(0);
        if (queued(DIRECT) + queued(CONSOLIDATED) == 0)
          fail("bench: traffic over before FREEZE was cleared");
        counted = model.events;
        load_counters();
        check_counters();
        for (int i = 0; i < COUNTERS; i++)
          if (model.frozen_events[i] == frozen[i] || model.events[i] == counted[i])
            fail($sformatf("bench: counter at %02h had no event while frozen or none after", REG_DIRECT_RECORDS + 4 * i));
      end
    endtask

    // RUN 10: REGISTERS
    task automatic test_registers();
      logic [31:0] value;
      logic [31:0] data;
      int id;
      int other;
      longint first;
      longint release_edge;
      record_t pairs[$];
      watchdog_edges = 400000;
      start_run();

      // reset values, INFO and the unmapped space
      expect_register(REG_CONTROL, CONTROL_RESET);
      expect_register(REG_WINDOW, WINDOW_RESET);
      expect_register(REG_LEAD_LIMIT, LEAD_LIMIT_RESET);
      expect_register(REG_STATUS, 32'h1);
      for (int i = 0; i < COUNTERS; i++)
        expect_register(REG_DIRECT_RECORDS + 8'(4 * i), 32'h0);
      expect_register(REG_COUNTER_CLEAR, 32'h0);
      expect_register(REG_INFO, info_value(banks));
      for (int address = 8'h40; address < 256; address += 4)
        expect_register(8'(address), 32'h0);
      expect_register(8'h3F, info_value(banks));

      // write and read back, whole and byte by byte
      for (int i = 0; i < 24; i++) begin
        logic [7:0] address;
        address = 8'(4 * (i % 3));
        data = $urandom;
        if (address == REG_CONTROL)
          data[1:0] = 2'b11;
        csr_write(address | 8'($urandom_range(3)), data, 4'($urandom_range(15)));
        csr_read(address | 8'($urandom_range(3)), value);
      end
      csr_write(REG_CONTROL, CONTROL_RESET);
      csr_write(REG_WINDOW, 32'hFFFF_FFFF);
      expect_register(REG_WINDOW, 32'h000F_FFFF);
      csr_write(REG_WINDOW, 32'h0000_0000, 4'b0100);
      csr_read(REG_WINDOW, value);
      if (value[19:0] !== 20'h0_FFFF)
        fail($sformatf("WINDOW byte 2 write gave %h", value));
      csr_write(REG_WINDOW, 32'h0000_5A00, 4'b0010);
      csr_read(REG_WINDOW, value);
      if (value[19:0] !== 20'h0_5AFF)
        fail($sformatf("WINDOW byte 1 write gave %h", value));

      // LEAD_LIMIT saturates at 2^20
      csr_write(REG_LEAD_LIMIT, 32'h0010_0001);
      expect_register(REG_LEAD_LIMIT, 32'h0010_0000);
      csr_write(REG_LEAD_LIMIT, 32'hFFFF_FFFF);
      expect_register(REG_LEAD_LIMIT, 32'h0010_0000);
      csr_write(REG_LEAD_LIMIT, 32'h000F_FFFF);
      expect_register(REG_LEAD_LIMIT, 32'h000F_FFFF);
      csr_write(REG_LEAD_LIMIT, 32'h0000_0400);
      csr_write(REG_LEAD_LIMIT, 32'h0000_12FF, 4'b0001);
      expect_register(REG_LEAD_LIMIT, 32'h0000_04FF);
      csr_write(REG_LEAD_LIMIT, 32'h001F_0000, 4'b0100);
      expect_register(REG_LEAD_LIMIT, 32'h0010_0000);

      // address and data arriving apart, and read-only and unmapped writes
      id = start_write(REG_WINDOW, 32'h0000_0777, 4'hF, 0, 3);
      wait_write(id);
      id = start_write(REG_WINDOW, 32'h0000_0555, 4'hF, 0, -3);
      wait_write(id);
      expect_register(REG_WINDOW, 32'h0000_0555);
      for (int address = 8'h0C; address < 256; address += 4)
        if (address != REG_COUNTER_CLEAR)
          csr_write(8'(address), $urandom);
      expect_register(REG_CONTROL, 32'h3);
      expect_register(REG_WINDOW, 32'h0000_0555);
      expect_register(REG_LEAD_LIMIT, 32'h0010_0000);
      expect_register(REG_STATUS, 32'h1);
      expect_register(REG_INFO, info_value(banks));
      for (int i = 0; i < COUNTERS; i++)
        expect_register(REG_DIRECT_RECORDS + 8'(4 * i), 32'h0);

      // a write and a read of one register in the same cycle, and reads beside writes
      for (int i = 0; i < 8; i++) begin
        id = start_write(REG_WINDOW, 32'h400 + 32'(i));
        other = start_read(i % 2 ? REG_WINDOW : REG_LEAD_LIMIT);
        wait_write(id);
        wait_read(other, value);
      end
      csr_write(REG_WINDOW, WINDOW_RESET);
      csr_write(REG_LEAD_LIMIT, LEAD_LIMIT_RESET);

      // counters against the model, with out-of-sequence records and restarts
      prime();
      wait_sent();
      traffic(400, 30);
      wait_quiet();
      void'(send(DIRECT, TRADE, random_key(), model.reference[DIRECT] + 2 * SPAN));
      heartbeat(CONSOLIDATED, model.reference[CONSOLIDATED] - 500);
      wait_quiet();
      void'(send(DIRECT, TRADE, random_key(), now_time + 3 * SPAN));
      void'(send(DIRECT, TRADE, random_key(), now_time + 3 * SPAN));
      heartbeat(CONSOLIDATED, now_time + 3 * SPAN);
      heartbeat(CONSOLIDATED, now_time + 3 * SPAN);
      now_time += 3 * SPAN;
      traffic(200, 20);
      drain();
      check_counters();

      // COUNTER_CLEAR
      csr_write(REG_COUNTER_CLEAR, 32'h0);
      csr_write(REG_COUNTER_CLEAR, 32'h1, 4'b1110);
      csr_write(REG_COUNTER_CLEAR, 32'hFFFF_F800);
      check_counters();
      if (model.counter[0] == 0)
        fail("bench: counters are zero before COUNTER_CLEAR");
      csr_write(REG_COUNTER_CLEAR, 32'hFFFF_FFFE);
      check_counters();
      for (int i = 0; i < COUNTERS; i++)
        if (model.counter[i] != 0)
          fail("bench: model counters not cleared by bits 1 to 10");
      traffic(100);
      wait_quiet();
      check_counters();
      csr_write(REG_COUNTER_CLEAR, 32'h1);
      check_counters();
      for (int i = 0; i < COUNTERS; i++)
        if (model.counter[i] != 0)
          fail("bench: model counters not cleared");
      traffic(100);
      wait_quiet();
      check_counters();
      clear_strobes();
      clear_with_bit_zero();
      clear_in_traffic();
      clear_after_cfg_reset();
      freeze_strobes();
      freeze_enables();
      freeze_quiet();
      freeze_in_traffic();

      // a feed disabled with records queued in a bank, WINDOW written in traffic, the feed enabled again
      traffic(600, 0, 2, 8'h01, 0, 0, 4);
      cycles(60);
      feed_pause[DIRECT] = 1;
      while (offered[DIRECT])
        cycles(1);
      csr_write(REG_CONTROL, 32'h2);
      cycles(40);
      csr_write(REG_WINDOW, 32'h600);
      cycles(300);
      csr_write(REG_CONTROL, 32'h3);
      feed_pause[DIRECT] = 0;
      wait_quiet();
      csr_write(REG_WINDOW, WINDOW_RESET);
      traffic(300);
      wait_quiet();

      // A feed disabled while it offers in every cycle. A transfer at the edge at which the write
      // takes effect still meets the feed's watermark, and one at the next edge finds it cleared,
      // so that one is a first time and leaves as a gap out of sequence.
      change_edge_transfers = '{0, 0};
      for (int trial = 0; trial < 12; trial++) begin
        for (int i = 0; i < 40; i++)
          void'(send(CONSOLIDATED, random_kind(), random_key(), now_time));
        heartbeat(DIRECT, now_time);
        cycles($urandom_range(8, 11));
        csr_write(REG_CONTROL, 32'h1);
        cycles(20);
        csr_write(REG_CONTROL, 32'h3);
        wait_quiet();
        now_time++;
      end
      $display("NOTE transfers at the edge of a disable %0d, at the edge after it %0d",
               change_edge_transfers[0], change_edge_transfers[1]);
      if (change_edge_transfers[0] == 0 || change_edge_transfers[1] == 0)
        fail("bench: no transfer at the edge at which a disable took effect, or at the edge after it");
      traffic(300);
      wait_quiet();

      // a feed starting late after a core reset, with a clear of every counter in the first cycle
      // after the reset
      core_reset(8);
      release_edge = edge_count;
      id = start_write(REG_COUNTER_CLEAR, 32'h0000_07FE);
      wait_write(id);
      if (write_status[id].address_edge - release_edge > 16)
        fail($sformatf("COUNTER_CLEAR after the core reset accepted only %0d cycles later",
                       write_status[id].address_edge - release_edge));
      wait_ready();
      check_counters();
      first = accepted_total[DIRECT];
      for (int i = 0; i < 16; i++)
        pairs.push_back(send(DIRECT, random_kind(), random_key(), now_time + i));
      cycles(2000);
      if (accepted_total[DIRECT] - first > 3)
        fail($sformatf("direct feed accepted %0d records while the consolidated feed had no watermark",
                       accepted_total[DIRECT] - first));
      foreach (pairs[i])
        void'(send(CONSOLIDATED, pairs[i].kind, pairs[i].key, now_time + i + 1));
      now_time += 17;
      wait_quiet();
      traffic(300);
      wait_quiet();
      finish_run();
    endtask

    // CLEAR AGAINST EVENTS
    // A train of events of one counter, with a clear of that counter alone committed inside it.
    // The counter starts from at least one count, so an event that won over the clear in its cycle
    // would leave more than the train's own events, which the model's range does not allow.
    record_t train_records[$];

    // records or heartbeats out of sequence on one feed, each lower than the last so that none is
    // a restart
    function automatic void stale_records(int source, int length, int kind = TRADE);
      longint t;
      t = model.reference[source] - 100;
      for (int k = 0; k < length; k++)
        void'(send(source, kind, key_in_bank(k % banks), t - k));
    endfunction

    // restarts of one feed, each followed by a first time at the other feed's reference time
    function automatic void restarts(int source, int length);
      longint floor_value;
      floor_value = model.reference[1 - source];
      for (int k = 0; k < length; k++) begin
        heartbeat(source, floor_value + 2 * SPAN);
        heartbeat(source, floor_value + 2 * SPAN);
        heartbeat(source, floor_value);
      end
    endfunction

    // Records wait at a paused feed, and beats at a stalled result port, until the train starts.
    task automatic prepare_events(int index, int length);
      int source;
      source = index % 2;
      train_records.delete();
      if (index < 2 || index > 5) begin
        // A time in sequence first, so that the train's first time out of sequence is no restart.
        // It may be the feed's first time, which holds the feed for a few cycles, so the train is
        // queued only after that hold has passed and starts in the cycle after its release.
        heartbeat(source, model.reference[source]);
        wait_sent();
        cycles(8);
        feed_pause[source] = 1;
        if (index >= 8)
          restarts(source, length);
        else if (index >= 6)
          stale_records(source, length, HEARTBEAT);
        else
          for (int k = 0; k < length; k++)
            train_records.push_back(send(source, random_kind(), key_in_bank(k % banks), now_time));
        return;
      end
      ready_low_until = edge_count + 1000000;
      cycles(4);
      case (index)
        2: for (int k = 0; k < length; k++)
             send_pair(random_kind(), key_in_bank(k % banks), now_time, now_time);
        3: begin
          int bucket;
          for (int k = 0; k < length; k++) begin
            if (k % 2 == 0)
              bucket = (k / 2 % banks) * 256 + $urandom_range(255);
            train_records.push_back(send(DIRECT, random_kind(), key_in_bucket(bucket), now_time));
          end
          wait_sent();
          advance(now_time + model.window() + 64);
        end
        4: for (int k = 0; k < length; k++) begin
          int bucket;
          bucket = (k % banks) * 256 + $urandom_range(255);
          for (int i = 0; i < 3; i++)
            train_records.push_back(send(DIRECT, random_kind(), key_in_bucket(bucket), now_time));
        end
        default: stale_records(DIRECT, length);
      endcase
      wait_sent();
      // the ager moves E within 4,096 cycles and visits the row within as many again
      cycles(index == 3 ? 3 * 4096 : 60);
    endtask

    function automatic void start_events(int index);
      if (index < 2 || index > 5)
        feed_pause = '{0, 0};
      else
        ready_low_until = edge_count + 1;
    endfunction

    task automatic finish_events();
      wait_sent();
      wait_quiet();
      foreach (train_records[i])
        if (model.holds(train_records[i].id))
          void'(send(1 - train_records[i].source, train_records[i].kind, train_records[i].key, now_time));
      wait_quiet();
    endtask

    // The clear starts at a cfg_clk edge, so it commits at a fixed edge after that, and the train
    // starts offset edges before the clear does.
    task automatic clear_against_train(int index, int offset);
      int id;
      longint events_before;
      if (model.counter[index] == 0) begin
        prepare_events(index, 1);
        start_events(index);
        finish_events();
      end
      prepare_events(index, index == 3 ? 2 * banks : index >= 8 ? 4 : 10);
      events_before = model.events[index];
      @(negedge core_clk);
      while (cfg_clk !== 1'b1)
        @(negedge core_clk);
      cycles(offset % 2);
      start_events(index);
      cycles(offset);
      id = start_write(REG_COUNTER_CLEAR, 32'h1 << (index + 1));
      wait_write(id);
      finish_events();
      check_counters();
      if (trace)
        $display("TRACE clear against train: counter %0d offset %0d read %0d of %0d events", index,
                 offset, model.counter[index], model.events[index] - events_before);
      if (model.counter[index] == 0 || model.counter[index] >= model.events[index] - events_before)
        fail($sformatf("bench: the clear of counter at %02h at offset %0d fell outside its train (%0d of %0d left)",
                       REG_DIRECT_RECORDS + 4 * index, offset, model.counter[index],
                       model.events[index] - events_before));
    endtask

    // Each sweep of offsets is longer than the spacing of its train's events, so that for one
    // offset the clear meets an event in its own cycle.
    task automatic clear_against_events();
      drain();
      for (int index = 0; index < COUNTERS; index++) begin
        int first;
        int last;
        first = index >= 8 ? 3 : 0;
        last = index == 3 ? 1 : index >= 8 ? 8 : index >= 6 ? 5 : 3;
        for (int offset = first; offset <= last; offset++)
          clear_against_train(index, offset);
      end
      drain();
    endtask

    // COUNTER LATENCIES
    // Reads of one counter follow each other every three cfg_clk cycles while its events are let
    // through one at a time, seven edges apart (thirteen for a restart), so that they meet the
    // reads at every phase. A read takes its value at the cfg_clk edge after its address handshake
    // and misses a change at that edge. Every latency below LATENCY_TRIES is tried against every
    // read: the interface note's must fit them all, and over the sweep of all counters no other may.
    localparam int LATENCY_TRIES = 8;
    bit latency_fits[3][LATENCY_TRIES];     // records and heartbeats, beats, clears
    bit freeze_fits[2][2][LATENCY_TRIES];   // FREEZE cleared or set, against records and heartbeats or beats
    bit freeze_seen[2][2][3];               // events one edge before, at and after the FREEZE edge

    function automatic int event_class(int index);
      return index >= 2 && index <= 5 ? 1 : 0;
    endfunction

    function automatic int event_latency(int index);
      return event_class(index) == 1 ? BEAT_LATENCY : RECORD_LATENCY;
    endfunction

    function automatic void watch(int index);
      model.watch_index = index;
      model.watch_edges.delete();
      model.watch_counted.delete();
    endfunction

    // the value that a read with its address handshake at the edge takes, for counted events that
    // change the counter latency edges after their logged edges
    function automatic longint value_seen(longint base, longint address_edge, int latency);
      longint value;
      value = base;
      foreach (model.watch_edges[k])
        if (model.watch_counted[k] && model.watch_edges[k] + latency <= address_edge + 1)
          value++;
      return value;
    endfunction

    function automatic string fitting(bit fits[LATENCY_TRIES]);
      string text;
      text = "";
      for (int latency = 0; latency < LATENCY_TRIES; latency++)
        if (fits[latency])
          text = {text, text == "" ? "" : " ", $sformatf("%0d", latency)};
      return text == "" ? "none" : text;
    endfunction

    // one record or heartbeat from the paused feed (three heartbeats for a restart), or one beat
    // from the stalled result port
    task automatic release_event(int index);
      int source;
      int target;
      if (event_class(index) == 1) begin
        ready_low_until = edge_count + 1;
        @(negedge core_clk);
        ready_low_until = edge_count + 1000000;
        return;
      end
      source = index % 2;
      target = queued(source) - (index >= 8 ? 3 : 1);
      feed_pause[source] = 0;
      while (queued(source) > target)
        @(negedge core_clk);
      feed_pause[source] = 1;
    endtask

    task automatic latency_sweep(int index);
      int length;
      int spacing;
      int reads[$];
      longint base;
      longint start;
      logic [7:0] address;
      address = REG_DIRECT_RECORDS + 8'(4 * index);
      length = index == 3 ? 2 * banks : index >= 8 ? 4 : 10;
      spacing = index >= 8 ? 13 : 7;
      watch(index);
      base = model.counter[index];
      prepare_events(index, length);
      for (int k = 0; k < (length * spacing + 60) / 6; k++)
        reads.push_back(start_read(address));
      cycles(12);
      start = edge_count;
      for (int k = 0; k < length; k++) begin
        while (edge_count < start + k * spacing)
          @(negedge core_clk);
        release_event(index);
      end
      foreach (reads[j]) begin
        logic [31:0] value;
        wait_read(reads[j], value);
      end
      unwatch();
      feed_pause = '{0, 0};
      ready_low_until = 0;
      if (model.watch_edges.size() != length)
        fail($sformatf("bench: %0d events of counter at %02h let through, expected %0d", model.watch_edges.size(),
                       address, length));
      for (int latency = 0; latency < LATENCY_TRIES; latency++) begin
        bit fits;
        fits = 1;
        foreach (reads[j]) begin
          csr_status_t status;
          longint expected;
          status = read_status[reads[j]];
          expected = value_seen(base, status.address_edge, latency);
          if (status.data !== 32'(expected)) begin
            if (fits && latency == event_latency(index))
              fail($sformatf("counter at %02h read %0d with its address handshake at edge %0d, expected %0d",
                             address, status.data, status.address_edge, expected));
            fits = 0;
          end
        end
        latency_fits[event_class(index)][latency] &= fits;
      end
      finish_events();
      check_counters();
    endtask

    // A clear of the counter against a stream of reads, at one of the three phases of the write
    // against the reads.
    task automatic clear_latency(int index, int phase);
      int reads[$];
      int id;
      longint base;
      longint complete;
      logic [7:0] address;
      address = REG_DIRECT_RECORDS + 8'(4 * index);
      base = model.counter[index];
      if (base == 0)
        fail($sformatf("bench: counter at %02h is zero before its clear", address));
      for (int k = 0; k < 8; k++)
        reads.push_back(start_read(address));
      cycles(12 + 2 * phase);
      id = start_write(REG_COUNTER_CLEAR, 32'h1 << (index + 1));
      wait_write(id);
      foreach (reads[j]) begin
        logic [31:0] value;
        wait_read(reads[j], value);
      end
      complete = write_status[id].address_edge;
      for (int latency = 0; latency < LATENCY_TRIES; latency++) begin
        bit fits;
        fits = 1;
        foreach (reads[j]) begin
          csr_status_t status;
          longint expected;
          status = read_status[reads[j]];
          expected = complete + latency <= status.address_edge + 1 ? 0 : base;
          if (status.data !== 32'(expected)) begin
            if (fits && latency == CLEAR_LATENCY)
              fail($sformatf("counter at %02h read %0d with its address handshake at edge %0d and the clear complete at %0d, expected %0d",
                             address, status.data, status.address_edge, complete, expected));
            fits = 0;
          end
        end
        latency_fits[2][latency] &= fits;
      end
      check_counters();
    endtask

    // WRITES AGAINST EVENTS
    // A train of one counter's events with a write inside it that sets FREEZE, clears it, or
    // clears the counter. The counter keeps exactly the events that reach it before the edge
    // FREEZE_LATENCY after the CONTROL write is complete (FREEZE set), or from that edge on
    // (FREEZE cleared), or after the edge CLEAR_LATENCY after the COUNTER_CLEAR write. The train
    // starts offset edges before the write, as in the clear against events.
    localparam int FREEZE_CLEARED = 0;
    localparam int FREEZE_SET = 1;
    localparam int CLEARED = 2;

    function automatic bit kept(int mode, longint reach_edge, longint complete, int latency);
      case (mode)
        FREEZE_CLEARED: return reach_edge >= complete + latency;
        FREEZE_SET: return reach_edge < complete + latency;
        default: return reach_edge > complete + latency;
      endcase
    endfunction

    // every event that the watch has seen is settled
    task automatic unwatch();
      while (model.waiting_index.size() > 0)
        @(negedge core_clk);
      model.watch_index = -1;
    endtask

    task automatic write_against_train(int index, int offset, int mode);
      int id;
      int kind;
      longint base;
      longint complete;
      logic [7:0] address;
      logic [31:0] value;
      address = REG_DIRECT_RECORDS + 8'(4 * index);
      kind = event_class(index);
      if (mode == FREEZE_CLEARED)
        csr_write(REG_CONTROL, 32'h7);
      watch(index);
      base = model.counter[index];
      prepare_events(index, index == 3 ? 2 * banks : index >= 8 ? 4 : 10);
      @(negedge core_clk);
      while (cfg_clk !== 1'b1)
        @(negedge core_clk);
      cycles(offset % 2);
      start_events(index);
      cycles(offset);
      id = mode == CLEARED ? start_write(REG_COUNTER_CLEAR, 32'h1 << (index + 1)) :
           start_write(REG_CONTROL, mode == FREEZE_SET ? 32'h7 : 32'h3);
      wait_write(id);
      finish_events();
      unwatch();
      complete = write_status[id].address_edge;
      csr_read(address, value);
      if (value !== 32'(model.counter[index]))
        fail($sformatf("counter at %02h read %0d after a write complete at edge %0d in a train of its events, expected %0d",
                       address, value, complete, model.counter[index]));
      for (int latency = 0; latency < LATENCY_TRIES; latency++) begin
        longint counted;
        counted = mode == CLEARED ? 0 : base;
        foreach (model.watch_edges[k])
          if (kept(mode, model.watch_edges[k] + event_latency(index), complete, latency))
            counted++;
        if (mode == CLEARED)
          latency_fits[2][latency] &= value === 32'(counted);
        else
          freeze_fits[mode][kind][latency] &= value === 32'(counted);
      end
      foreach (model.watch_edges[k]) begin
        longint distance;
        distance = model.watch_edges[k] + event_latency(index) - complete - FREEZE_LATENCY;
        if (mode != CLEARED && distance >= -1 && distance <= 1)
          freeze_seen[mode][kind][distance + 1] = 1;
      end
      if (trace)
        $display("TRACE write %0d against train: counter %0d offset %0d complete at edge %0d, %0d of %0d events kept",
                 mode, index, offset, complete, value - (mode == CLEARED ? 0 : base), model.watch_edges.size());
      if (mode == FREEZE_SET)
        csr_write(REG_CONTROL, CONTROL_RESET);
      check_counters();
    endtask

    function automatic int open_count(bit fits[LATENCY_TRIES]);
      int count;
      count = 0;
      foreach (fits[latency])
        count += fits[latency];
      return count;
    endfunction

    task automatic counter_latencies();
      string names[3];
      names = '{"records and heartbeats", "beats", "COUNTER_CLEAR writes"};
      for (int latency = 0; latency < LATENCY_TRIES; latency++) begin
        for (int c = 0; c < 3; c++)
          latency_fits[c][latency] = 1;
        for (int mode = 0; mode < 2; mode++)
          for (int c = 0; c < 2; c++) begin
            freeze_fits[mode][c][latency] = 1;
            if (latency < 3)
              freeze_seen[mode][c][latency] = 0;
          end
      end
      drain();
      check_counters();

      // reads against single events and clears, with FREEZE at 0
      for (int index = 0; index < COUNTERS; index++) begin
        latency_sweep(index);
        clear_latency(index, index % 3);
      end

      // trains against FREEZE set, FREEZE cleared and a clear of the counter
      for (int index = 0; index < COUNTERS; index++) begin
        int first;
        int last;
        first = index >= 8 ? 3 : 0;
        last = index == 3 ? 1 : index >= 8 ? 8 : index >= 6 ? 5 : 3;
        for (int offset = first; offset <= last; offset++)
          for (int mode = 0; mode < 3; mode++)
            write_against_train(index, offset, mode);
      end

      for (int c = 0; c < 3; c++) begin
        $display("NOTE counter latency of %s, edges that fit: %s", names[c], fitting(latency_fits[c]));
        if (open_count(latency_fits[c]) > 1)
          fail($sformatf("bench: the reads and trains leave more than one latency of %s open", names[c]));
      end
      for (int mode = 0; mode < 2; mode++)
        for (int c = 0; c < 2; c++) begin
          string action;
          action = "cleared";
          if (mode == FREEZE_SET)
            action = "set";
          $display("NOTE FREEZE %s against %s, edges from the write that fit: %s", action, names[c],
                   fitting(freeze_fits[mode][c]));
          if (open_count(freeze_fits[mode][c]) > 1)
            fail($sformatf("bench: the trains leave more than one FREEZE edge open against %s", names[c]));
          if (!freeze_fits[mode][c][FREEZE_LATENCY])
            fail($sformatf("FREEZE %s does not act on %s %0d edges after the write", action, names[c],
                           FREEZE_LATENCY));
          for (int k = 0; k < 3; k++)
            if (!freeze_seen[mode][c][k])
              fail($sformatf("bench: no train put one of its %s %0d edges from the edge at which FREEZE %s acts",
                             names[c], k - 1, action));
        end
      drain();
    endtask

    // RUN 11: DESIGN REVIEW CASES
    task automatic test_review();
      int window;
      longint t;
      longint release_edge;
      longint deadline;
      longint base;
      int visits;
      longint first_visit;
      longint last_visit;
      record_t stale[256];
      record_t live[256];
      record_t chosen[$];
      logic [79:0] key;
      longint results_before[4];
      watchdog_edges = 400000;
      start_run();
      prime();
      wait_sent();
      window = model.window();

      // R2: records reach rows of the bank at every phase around the ager's visit
      t = now_time;
      for (int row = 0; row < 256; row++) begin
        stale[row] = send(CONSOLIDATED, random_kind(), key_in_bucket(row), t);
        live[row] = send(CONSOLIDATED, random_kind(), key_in_bucket(row), t + window + 100);
      end
      wait_sent();
      now_time = t + window + 120;
      expired_rows.delete();
      expired_edges.delete();
      advance(now_time);
      release_edge = edge_count;
      while (expired_rows.size() < 2) begin
        cycles(1);
        if (edge_count - release_edge > 3 * 4096) begin
          fail("no gap expired from the bank after its entries passed the window");
          abort_run();
        end
      end
      first_visit = expired_edges[0];
      last_visit = expired_edges[1];
      visits = expired_rows[1] - expired_rows[0];
      if (visits <= 0)
        visits = 1;
      $display("NOTE ager seen at rows %0d and %0d, edges %0d and %0d", expired_rows[0],
               expired_rows[1], first_visit, last_visit);
      // partners one row ahead of the ager each, each a cycle later than the last relative to it
      for (int k = 2; k < 250; k++) begin
        int row;
        longint due;
        row = (expired_rows[0] + k * visits) % 256;
        due = first_visit + k * (last_visit - first_visit) + (k % 17) - 12;
        while (edge_count < due)
          cycles(1);
        if (model.holds(live[row].id))
          enqueue(DIRECT, make_record(DIRECT, live[row].kind, live[row].key, now_time));
      end
      wait_quiet();
      for (int row = 0; row < 256; row++)
        if (model.holds(live[row].id))
          void'(send(DIRECT, live[row].kind, live[row].key, now_time));
      wait_quiet();
      for (int row = 0; row < 256; row++)
        wait_gone(stale[row].id, 3 * 4096);

      // R4: a trade and a quote on one key, the partner missing on one side
      results_before = model.results;
      for (int i = 0; i < 16; i++) begin
        record_t trade;
        record_t quote;
        key = fresh_key();
        trade = send(i % 2 ? DIRECT : CONSOLIDATED, TRADE, key, now_time);
        quote = send(i % 2 ? DIRECT : CONSOLIDATED, i % 4 < 2 ? BID : ASK, key, now_time);
        void'(send(i % 2 ? CONSOLIDATED : DIRECT, quote.kind, key, now_time + 1));
        chosen.push_back(trade);
      end
      key = fresh_key();
      void'(send(CONSOLIDATED, TRADE, key, now_time));
      void'(send(CONSOLIDATED, BID, key, now_time));
      void'(send(CONSOLIDATED, ASK, key, now_time));
      wait_sent();
      void'(send(DIRECT, BID, key, now_time + 1));
      void'(send(DIRECT, ASK, key, now_time + 1));
      now_time += 2;
      wait_quiet();
      if (model.results[MATCH] != results_before[MATCH] + 18)
        fail($sformatf("quotes beside an unmatched trade on one key: %0d matches, expected 18",
                       model.results[MATCH] - results_before[MATCH]));
      foreach (chosen[i])
        if (!model.holds(chosen[i].id))
          fail("a trade without partner left before its time");
      advance(now_time + window + 16);
      foreach (chosen[i])
        wait_gone(chosen[i].id, 3 * 4096 + 2000);
      chosen.delete();

      // R3: a saturated result port while entries expire; each gap leaves within the bound
      for (int i = 0; i < 300; i++)
        chosen.push_back(send(i % 2 ? DIRECT : CONSOLIDATED, random_kind(), random_key(), now_time));
      wait_sent();
      cycles(20);
      ready_low_until = edge_count + 9000;
      traffic(400);
      advance(now_time + window + 32);
      traffic(200);
      while (edge_count < ready_low_until)
        cycles(1);
      release_edge = edge_count;
      deadline = release_edge + 2 * 4096 + model.outstanding() + 256;
      foreach (chosen[i])
        wait_gone(chosen[i].id, deadline - edge_count > 0 ? deadline - edge_count : 1);
      chosen.delete();
      wait_quiet();

      // a queued record hides its feed's lower watermark while its partner's row is aged
      csr_write(REG_WINDOW, 32'd8);
      window = 8;
      for (int trial = 0; trial < 120; trial++) begin
        record_t partner;
        record_t record;
        int kind;
        int row;
        t = now_time;
        kind = random_kind();
        row = $urandom_range(255);
        key = key_in_bucket(row);
        partner = send(CONSOLIDATED, kind, key, t);
        wait_sent();
        cycles($urandom_range(0, 15));
        for (int i = 0; i < 10; i++) begin
          void'(send(DIRECT, random_kind(), key_in_bucket((row + 1 + i) % 256), t));
          void'(send(CONSOLIDATED, random_kind(), key_in_bucket((row + 11 + i) % 256), t));
        end
        record = send(DIRECT, kind, key, t);
        heartbeat(DIRECT, t + 64);
        heartbeat(DIRECT, t + 64);
        heartbeat(CONSOLIDATED, t + 64);
        heartbeat(CONSOLIDATED, t + 64);
        now_time = t + 64;
        wait_quiet(4);
        if (model.holds(partner.id) || model.holds(record.id))
          fail("a queued record did not meet its partner");
      end
      csr_write(REG_WINDOW, WINDOW_RESET);
      window = model.window();
      drain();

      // feeds starting near 5 x 2^20 after a core reset: nothing expires before its partner
      for (int pass = 0; pass < 2; pass++) begin
        core_reset(8);
        wait_ready();
        results_before = model.results;
        base = 5 * SPAN - (pass == 0 ? 0 : 100);
        heartbeat(DIRECT, base);
        heartbeat(CONSOLIDATED, base);
        for (int i = 0; i < 32; i++)
          chosen.push_back(send(DIRECT, random_kind(), random_key(), base + i / 4));
        wait_sent();
        cycles(5000);
        foreach (chosen[i])
          void'(send(CONSOLIDATED, chosen[i].kind, chosen[i].key, base + 8 + i / 4));
        chosen.delete();
        wait_quiet();
        if (model.results[MATCH] != results_before[MATCH] + 32)
          fail("records near 5 x 2^20 after reset did not match their partners");
        now_time = base + 20;
      end
      traffic(300);
      wait_quiet();
      busy_bank_expiry();
      clear_against_events();
      first_time_hold();
      finish_run();
    endtask

    // FIRST-TIME HOLD
    // A case against the first release 1.6 revision. With result_tready low, bank X's results fill up and
    // the consolidated feed's record q waits in X's queue. The feed then restarts and takes a first
    // time, and its record z for the direct entry p must wait at the port until q has issued. Had z
    // waited behind q instead, its feed's later heartbeats would lift the horizon past p.
    // Times are offsets from base.
    task automatic hold_case_start(longint base, int bank, int partners, output record_t stored[$],
                                   output record_t p);
      core_reset(8);
      wait_ready();
      heartbeat(DIRECT, base + 10000);
      heartbeat(CONSOLIDATED, base + 10000);
      wait_sent();
      stored.delete();
      for (int i = 0; i < partners; i++)
        stored.push_back(send(CONSOLIDATED, random_kind(), key_in_bucket(fresh_bucket_in_bank(bank)),
                              base + 10010));
      heartbeat(DIRECT, base + 10030);
      heartbeat(DIRECT, base + 10030);
      p = send(DIRECT, random_kind(), key_in_bucket(fresh_bucket_in_bank(bank)), base + 10040);
      wait_quiet();
      heartbeat(CONSOLIDATED, base + 14990);
      heartbeat(CONSOLIDATED, base + 14990);
      wait_sent();
      ready_low_until = edge_count + 1000000;
      cycles(16);
    endtask

    // the feed's tready stays low with nothing offered, so some bank queue of the feed lacks room
    task automatic feed_held(int source, output bit held);
      held = 0;
      cycles(12);
      for (int i = 0; i < 40; i++) begin
        if ((source == DIRECT ? direct_tready : consolidated_tready) === 1'b1)
          return;
        cycles(1);
      end
      held = 1;
    endtask

    // match the stored partners from the first index on, with the result port free
    task automatic hold_case_match(longint base, record_t stored[$], int first);
      ready_low_until = 0;
      for (int i = first; i < stored.size(); i++)
        void'(send(DIRECT, stored[i].kind, stored[i].key, base + 10030));
      wait_quiet();
    endtask

    task automatic first_time_hold();
      record_t stored[$];
      record_t p;
      record_t q;
      record_t first;
      record_t z;
      record_t fill;
      longint base;
      longint accepted_before;
      longint direct_before;
      longint matches_before;
      int bank;
      int direct_held;
      int consolidated_held;
      int fills;
      bit held;
      base = ((now_time >> 23) + 4) << 23;
      bank = random_bank(0);

      // Calibration. The direct feed fills X's results one record at a time until it is held by
      // room, with some of its records left in X's queue. The consolidated feed then sends records
      // to the stalled bank one at a time until it is held too, which counts the records that a
      // queue holds before room is lost. The difference is what X takes with the port stalled.
      hold_case_start(base, bank, 16, stored, p);
      direct_held = 0;
      for (int i = 0; i < 16 && direct_held == 0; i++) begin
        fill = send(DIRECT, stored[i].kind, stored[i].key, base + 10030);
        wait_accepted(fill.id);
        feed_held(DIRECT, held);
        if (held)
          direct_held = i + 1;
      end
      consolidated_held = 0;
      for (int i = 0; i < 8 && direct_held > 0 && consolidated_held == 0; i++) begin
        fill = send(CONSOLIDATED, random_kind(), key_in_bucket(fresh_bucket_in_bank(bank)), base + 14990);
        wait_accepted(fill.id);
        feed_held(CONSOLIDATED, held);
        if (held)
          consolidated_held = i + 1;
      end
      fills = direct_held - consolidated_held;
      $display("NOTE first-time hold: feeds held after %0d direct and %0d more consolidated records to bank %0d with result_tready low",
               direct_held, consolidated_held, bank);
      hold_case_match(base, stored, direct_held);
      if (direct_held == 0 || consolidated_held == 0 || fills < 1) begin
        fail("bench: bank X's results could not be filled");
        return;
      end
      base += 1 << 23;

      // The case. X holds no entry but p that can expire, since expired entries would fill the
      // bank's gap results behind the stalled port and stop its ager before it reached p.
      hold_case_start(base, bank, fills, stored, p);
      matches_before = model.results[MATCH];
      for (int i = 0; i < fills; i++)
        void'(send(DIRECT, stored[i].kind, stored[i].key, base + 10030));
      wait_sent();
      cycles(12);
      if (direct_tready !== 1'b1)
        fail("bench: the direct feed is held after filling bank X's results");
      q = send(CONSOLIDATED, random_kind(), key_in_bucket(fresh_bucket_in_bank(bank)), base + 15000);
      wait_accepted(q.id);
      heartbeat(CONSOLIDATED, base + 10050);
      heartbeat(CONSOLIDATED, base + 10051);
      first = send(CONSOLIDATED, HEARTBEAT, '0, base + 10052);
      wait_accepted(first.id);
      accepted_before = accepted_total[CONSOLIDATED];
      direct_before = accepted_total[DIRECT];
      z = send(CONSOLIDATED, p.kind, p.key, base + 10053);
      heartbeat(CONSOLIDATED, base + 11500);
      heartbeat(CONSOLIDATED, base + 12500);
      heartbeat(DIRECT, base + 11000);
      heartbeat(DIRECT, base + 12000);
      heartbeat(DIRECT, base + 12100);
      cycles(3 * 4096 + 2000);
      if (accepted_total[CONSOLIDATED] != accepted_before)
        fail($sformatf("consolidated feed took %0d transfers after its first time while its record %0d waited in stalled bank %0d",
                       accepted_total[CONSOLIDATED] - accepted_before, q.id, bank));
      if (accepted_total[DIRECT] - direct_before != 3)
        fail("bench: the direct heartbeats were not taken while bank X was stalled");
      ready_low_until = 0;
      wait_quiet();
      if (model.holds(p.id) || model.holds(z.id) || model.results[MATCH] != matches_before + fills + 1)
        fail($sformatf("first-time hold: record %0d did not match entry %0d", z.id, p.id));
      now_time = base + 12500;
    endtask

    // RUN 12: RANDOM
    task automatic test_random();
      longint budget;
      int window;
      watchdog_edges = 400000;
      budget = 60000;
      start_run();
      prime();
      wait_sent();
      while (edge_count < budget && model.errors == 0) begin
        int choice;
        choice = $urandom_range(19);
        offer_percent = '{$urandom_range(20, 100), $urandom_range(20, 100)};
        ready_percent = $urandom_range(3) == 0 ? 100 : $urandom_range(20, 100);
        if (choice < 8) begin
          bit pooled;
          pooled = $urandom_range(2) == 0;
          traffic($urandom_range(100, 600), $urandom_range(0, 60), $urandom_range(0, 4),
                  $urandom_range(1, 255), pooled ? $urandom_range(3, 40) : 0,
                  $urandom_range(0, 1) ? 0 : $urandom_range(20, 200), $urandom_range(1, 8));
          if ($urandom_range(3) == 0)
            ready_low_until = edge_count + $urandom_range(100, 3000);
          wait_sent();
        end else if (choice < 10) begin
          int source;
          source = $urandom_range(1);
          wait_sent();
          if ($urandom_range(1))
            void'(send(source, random_kind(), random_key(), model.reference[source] + SPAN +
                       $urandom_range(1, 100000)));
          else
            void'(send(source, random_kind(), random_key(), model.reference[source] -
                       $urandom_range(1, 1000)));
          traffic($urandom_range(20, 100));
          wait_sent();
        end else if (choice < 12) begin
          wait_quiet();
          window = $urandom_range(64, 4096);
          csr_write(REG_WINDOW, 32'(window));
          csr_write(REG_LEAD_LIMIT, $urandom_range(2) == 0 ? 32'($urandom_range(64, 4096)) :
                    32'($urandom));
          traffic($urandom_range(100, 400));
          wait_sent();
        end else if (choice < 14) begin
          int source;
          source = $urandom_range(1);
          wait_sent();
          feed_pause[source] = 1;
          csr_write(REG_CONTROL, 32'(1 << (1 - source)) | (model.control() & FREEZE));
          for (int i = 0; i < 40; i++)
            void'(send(1 - source, random_kind(), random_key(), now_time + i / 4));
          now_time += 10;
          wait_sent();
          csr_write(REG_CONTROL, 32'h3 | (model.control() & FREEZE));
          feed_pause[source] = 0;
          traffic($urandom_range(50, 300));
          wait_sent();
        end else if (choice == 14) begin
          traffic($urandom_range(200, 600));
          cycles($urandom_range(20, 300));
          if (model.control()[2])
            read_frozen(0);
          core_reset($urandom_range(4, 12));
          wait_ready();
          prime();
          wait_sent();
        end else if (choice == 15) begin
          int id;
          logic [31:0] value;
          traffic($urandom_range(200, 600));
          cycles($urandom_range(20, 100));
          if (model.control()[2])
            read_frozen(0);
          id = start_read(8'(4 * $urandom_range(15)), $urandom_range(0, 40));
          cycles($urandom_range(0, 12));
          cfg_reset($urandom_range(4, 8));
          wait_read(id, value);
          if (model.control()[2])
            read_frozen(1);
          wait_sent();
        end else if (choice == 16) begin
          wait_quiet();
          advance(now_time + model.window() + $urandom_range(0, 5000));
        end else if (choice == 17) begin
          longint jump;
          drain();
          jump = now_time + SPAN + $urandom_range(SPAN, 2 * SPAN);
          void'(send(DIRECT, random_kind(), random_key(), jump));
          void'(send(DIRECT, random_kind(), random_key(), jump));
          void'(send(CONSOLIDATED, random_kind(), random_key(), jump));
          void'(send(CONSOLIDATED, random_kind(), random_key(), jump));
          now_time = jump;
          wait_sent();
        end else if (choice == 18) begin
          ready_low_until = edge_count + $urandom_range(1000, 6000);
          traffic($urandom_range(300, 900), 20);
          wait_sent();
        end else begin
          wait_quiet();
          drain();
          check_counters();
          csr_write(REG_COUNTER_CLEAR, 32'h1);
          if ($urandom_range(1))
            freeze_write(!model.control()[2]);
        end
      end
      finish_run();
    endtask

    // COUNTERS OF A DIRECTED CASE
    // Every counter is read exactly, after a core reset. The wait is for the result stream to fall
    // silent, not for the model's results, so that a design that made other beats still has its
    // counters read.
    task automatic expect_counters(string name, longint expected[COUNTERS], logic [31:0] status);
      logic [31:0] value;
      longint start;
      wait_sent();
      start = edge_count;
      while (edge_count - last_beat_edge < 200 && edge_count - start < 20000)
        @(negedge core_clk);
      for (int i = 0; i < COUNTERS; i++) begin
        csr_read(REG_DIRECT_RECORDS + 8'(4 * i), value);
        if (value != expected[i])
          fail($sformatf("%s: counter at %02h read %0d, expected %0d", name, REG_DIRECT_RECORDS + 4 * i,
                         value, expected[i]));
      end
      csr_read(REG_STATUS, value);
      if (value !== status)
        fail($sformatf("%s: STATUS read %h, expected %h", name, value, status));
    endtask

    // Offers still waiting are dropped while the core logic is in reset, where no transfer can
    // happen, so that a case that failed leaves nothing for the next one.
    task automatic core_reset_dropping(int length = 8);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      cycles(6);
      direct_queue.delete();
      consolidated_queue.delete();
      offered = '{0, 0};
      cycles(length - 6);
      core_rst_n = 1'b1;
      wait_ready();
    endtask

    // wait until both feeds have taken what was sent, or fail after the limit
    task automatic wait_taken(string what, int limit, output bit taken);
      longint start;
      start = edge_count;
      taken = 1;
      while (queued(DIRECT) > 0 || queued(CONSOLIDATED) > 0 || offered[DIRECT] || offered[CONSOLIDATED]) begin
        @(negedge core_clk);
        if (edge_count - start > limit) begin
          fail($sformatf("%s: %0d direct and %0d consolidated times not taken in %0d cycles (watermarks %b %0h and %b %0h)",
                         what, queued(DIRECT) + offered[DIRECT], queued(CONSOLIDATED) + offered[CONSOLIDATED],
                         limit, model.mark_valid[DIRECT], model.reference[DIRECT],
                         model.mark_valid[CONSOLIDATED], model.reference[CONSOLIDATED]));
          taken = 0;
          return;
        end
      end
    endtask

    // FLOOR RECOVERY
    // A corrupt consolidated first time far ahead, then restarts and enable changes on both feeds.
    // The floor stays at the smaller reference time of the last settled cycle, so the good times
    // that follow are taken as first times and the pair after them matches.
    task automatic test_floor_recovery();
      longint t;
      longint d;
      longint results_before[4];
      longint expected[COUNTERS];
      logic [79:0] key;
      record_t corrupt;
      record_t direct_trade;
      record_t consolidated_trade;
      watchdog_edges = edge_count + 150000;
      start_run();
      results_before = model.results;
      t = 7000000;
      d = t + 3 * SPAN;

      // both first times
      heartbeat(DIRECT, t);
      heartbeat(CONSOLIDATED, t);
      wait_sent();
      expect_register(REG_STATUS, 32'h7);

      // consolidated out of sequence, then a restart
      heartbeat(CONSOLIDATED, t + 4 * SPAN);
      heartbeat(CONSOLIDATED, t + 4 * SPAN + 1);
      wait_sent();
      expect_register(REG_CONSOLIDATED_RESTARTS, 32'h1);
      expect_register(REG_STATUS, 32'h3);

      // the corrupt trade is the consolidated first time
      corrupt = send(CONSOLIDATED, TRADE, fresh_key(), t + (longint'(1) << 40));
      wait_sent();
      expect_register(REG_STATUS, 32'h7);

      // direct out of sequence, then a restart
      heartbeat(DIRECT, d);
      heartbeat(DIRECT, d + 10);
      wait_sent();
      expect_register(REG_DIRECT_RESTARTS, 32'h1);
      expect_register(REG_STATUS, 32'h5);

      // disable and enable each feed and both
      csr_write(REG_CONTROL, 32'h1, 4'b0001);
      csr_write(REG_CONTROL, 32'h3, 4'b0001);
      csr_write(REG_CONTROL, 32'h2, 4'b0001);
      csr_write(REG_CONTROL, 32'h3, 4'b0001);
      csr_write(REG_CONTROL, 32'h0, 4'b0001);
      csr_write(REG_CONTROL, 32'h3, 4'b0001);
      expect_register(REG_STATUS, 32'h1);

      // good rising times on both feeds, then one pair
      for (int i = 1; i <= 20; i++) begin
        heartbeat(DIRECT, d + 1000 * i);
        heartbeat(CONSOLIDATED, d + 1000 * i);
      end
      key = fresh_key();
      direct_trade = send(DIRECT, TRADE, key, d + 20001);
      consolidated_trade = send(CONSOLIDATED, TRADE, key, d + 20002);
      wait_sent();
      expected = '{1, 2, 1, 0, 0, 1, 2, 2, 1, 1};
      expect_counters("floor recovery", expected, 32'h7);
      if (model.results[MATCH] != results_before[MATCH] + 1 ||
          model.results[GAP_OUT_OF_SEQUENCE] != results_before[GAP_OUT_OF_SEQUENCE] + 1 ||
          model.holds(corrupt.id) || model.holds(direct_trade.id) || model.holds(consolidated_trade.id))
        fail($sformatf("floor recovery: %0d matches and %0d gaps out of sequence, expected the pair's match and the corrupt trade's gap",
                       model.results[MATCH] - results_before[MATCH],
                       model.results[GAP_OUT_OF_SEQUENCE] - results_before[GAP_OUT_OF_SEQUENCE]));
      now_time = d + 20003;
      finish_run();
    endtask

    // TOP OF EVENT TIME
    // Feeds at the top of the 57-bit event time. The effective horizon cannot step its full 2^20
    // there, and the feeds must still be taken as the rules say. Nothing is left pending at the
    // end, because time cannot pass the top to drain it.
    task automatic test_event_time_top();
      longint top;
      longint t;
      longint below[10];
      logic [79:0] key;
      record_t single;
      record_t direct_trade;
      record_t consolidated_trade;
      bit taken;
      longint restarts_before[2];
      longint out_of_sequence_before[2];
      watchdog_edges = edge_count + 300000;
      start_run();
      top = (longint'(1) << 57) - 1;

      // both first times 2^19 below the top, then the top itself on the direct feed
      heartbeat(DIRECT, top - SPAN / 2);
      heartbeat(CONSOLIDATED, top - SPAN / 2);
      wait_sent();
      heartbeat(DIRECT, top);
      heartbeat(CONSOLIDATED, top - 10);
      wait_taken("heartbeats at the top", 4 * 4096, taken);
      if (taken) begin
        key = fresh_key();
        direct_trade = send(DIRECT, TRADE, key, top - 4);
        consolidated_trade = send(CONSOLIDATED, TRADE, key, top - 2);
        wait_taken("a pair at the top", 4 * 4096, taken);
      end
      if (taken) begin
        wait_quiet();
        if (model.holds(direct_trade.id) || model.holds(consolidated_trade.id))
          fail("a pair at the top of event time did not match");
        check_counters();
      end

      // A walk to the top in steps, two heartbeats each, so that the step of 2^22 restarts both
      // feeds. Pairs match at each step with times in sequence, and an entry left at the first
      // step must expire on the way.
      core_reset_dropping();
      restarts_before = model.restarts_total;
      out_of_sequence_before = model.out_of_sequence_total;
      below = '{1 << 23, 1 << 22, 3 << 20, 1 << 21, 3 << 19, 1 << 20, (1 << 20) - 1024,
                (1 << 20) - 2048, 3 << 18, 1 << 19};
      foreach (below[k]) begin
        t = top - below[k];
        for (int s = 0; s < 2; s++) begin
          heartbeat(s, t);
          heartbeat(s, t);
        end
        if (k != 1) begin
          key = fresh_key();
          void'(send(DIRECT, TRADE, key, t + 1));
          void'(send(CONSOLIDATED, TRADE, key, t + 2));
        end
        if (k == 0)
          single = send(DIRECT, BID, fresh_key(), t + 3);
        wait_taken($sformatf("step to %0d below the top", below[k]), 12 * 4096, taken);
        if (!taken)
          abort_run();
        cycles(3 * 4096);
        check_counters();
      end
      if (model.holds(single.id))
        fail("an entry passed by the horizon near the top of event time did not expire");
      if (model.restarts_total[DIRECT] - restarts_before[DIRECT] != 1 ||
          model.restarts_total[CONSOLIDATED] - restarts_before[CONSOLIDATED] != 1 ||
          model.out_of_sequence_total[DIRECT] - out_of_sequence_before[DIRECT] != 2 ||
          model.out_of_sequence_total[CONSOLIDATED] - out_of_sequence_before[CONSOLIDATED] != 2)
        fail("bench: the walk to the top did not restart each feed once");
      wait_quiet();
      check_counters();
      end_test();
    endtask

    // REGISTER ACCESS IN A CORE RESET
    // Edges are numbered from a cfg_clk edge, edge 0, and core_rst_n falls right after edge 0 or
    // edge 1 for four cycles. The core logic is then in reset from the fifth edge after the fall to
    // the fourth after the rise, and a write complete from the third edge after the fall on is
    // held and takes effect at the eighth edge after the rise.
    task automatic reset_fall(int phase, output longint zero_edge, output longint fall_edge,
                              output longint rise_edge);
      zero_edge = edge_count;
      if (phase == 1)
        @(negedge core_clk);
      core_rst_n = 1'b0;
      fall_edge = edge_count;
      cycles(4);
      core_rst_n = 1'b1;
      rise_edge = edge_count;
    endtask

    task automatic wait_cfg_edge();
      @(negedge core_clk);
      while (cfg_clk !== 1'b1)
        @(negedge core_clk);
    endtask

    function automatic void check_not_in_reset(string what, longint taken, longint zero_edge,
                                               longint fall_edge, longint rise_edge);
      if (taken >= fall_edge + 5 && taken <= rise_edge + 4)
        fail($sformatf("%s taken at edge %0d, with the core logic in reset from edge %0d to %0d", what,
                       taken - zero_edge, fall_edge + 5 - zero_edge, rise_edge + 4 - zero_edge));
    endfunction

    // The work order's case: the write and a LEAD_LIMIT read rise right after edge 2, so the write
    // is complete at edge 4, the fourth edge after the fall at one phase and the third at the other.
    // A WINDOW read waits behind the first read through the reset.
    task automatic reset_write_case(int phase);
      logic [31:0] value;
      logic [31:0] window_value;
      int write_id;
      int read_id;
      int window_read;
      longint zero_edge;
      longint fall_edge;
      longint rise_edge;
      longint effect;
      csr_write(REG_LEAD_LIMIT, 32'h5000);
      cycles(20);
      wait_cfg_edge();
      write_id = start_write(REG_WINDOW, 32'h111);
      read_id = start_read(REG_LEAD_LIMIT);
      window_read = start_read(REG_WINDOW);
      reset_fall(phase, zero_edge, fall_edge, rise_edge);
      wait_write(write_id);
      wait_read(read_id, value);
      wait_read(window_read, window_value);
      effect = rise_edge + 8;
      $display("NOTE reset write: reset fell after edge %0d, write complete at edge %0d, B at edge %0d, reads at edges %0d and %0d",
               fall_edge - zero_edge, write_status[write_id].address_edge - zero_edge,
               write_status[write_id].response_edge - zero_edge,
               read_status[read_id].address_edge - zero_edge,
               read_status[window_read].address_edge - zero_edge);
      if (write_status[write_id].address_edge != zero_edge + 4)
        fail($sformatf("bench: WINDOW write complete at edge %0d, not at edge 4",
                       write_status[write_id].address_edge - zero_edge));
      check_not_in_reset("WINDOW write", write_status[write_id].address_edge, zero_edge, fall_edge, rise_edge);
      check_not_in_reset("LEAD_LIMIT read", read_status[read_id].address_edge, zero_edge, fall_edge, rise_edge);
      check_not_in_reset("WINDOW read", read_status[window_read].address_edge, zero_edge, fall_edge, rise_edge);
      if (!write_status[write_id].responded)
        fail("WINDOW write held through a core reset got no response");
      else if (write_status[write_id].response_edge <= effect)
        fail($sformatf("B of the held WINDOW write at edge %0d, before the write takes effect at edge %0d",
                       write_status[write_id].response_edge - zero_edge, effect - zero_edge));
      if (value !== 32'h5000 && value !== LEAD_LIMIT_RESET)
        fail($sformatf("LEAD_LIMIT read %h across a core reset, expected 00005000 or %h", value,
                       LEAD_LIMIT_RESET));
      if (window_value !== WINDOW_RESET && window_value !== 32'h111)
        fail($sformatf("WINDOW read %h after the core reset, expected %h or 00000111", window_value,
                       WINDOW_RESET));
      wait_ready();
      csr_read(REG_WINDOW, value);
      if (value !== 32'h111)
        fail($sformatf("WINDOW read %h after a write held through a core reset, expected 111", value));
      csr_write(REG_WINDOW, WINDOW_RESET);
    endtask

    // The boundary: a write complete at edge 2, the first or second edge after the fall, takes
    // effect before the reset and is cleared by it. A LEAD_LIMIT write raised after its B waits
    // through the reset and is applied.
    task automatic reset_early_write_case(int phase);
      logic [31:0] value;
      int early_id;
      int late_id;
      longint zero_edge;
      longint fall_edge;
      longint rise_edge;
      cycles(20);
      wait_cfg_edge();
      early_id = start_write(REG_WINDOW, 32'h222);
      late_id = start_write(REG_LEAD_LIMIT, 32'h6000);
      cycles(2);
      reset_fall(phase, zero_edge, fall_edge, rise_edge);
      wait_write(early_id);
      wait_write(late_id);
      $display("NOTE early write: reset fell after edge %0d, WINDOW write complete at edge %0d, LEAD_LIMIT write at edge %0d",
               fall_edge - zero_edge, write_status[early_id].address_edge - zero_edge,
               write_status[late_id].address_edge - zero_edge);
      if (write_status[early_id].address_edge != zero_edge + 2)
        fail($sformatf("bench: WINDOW write complete at edge %0d, not at edge 2",
                       write_status[early_id].address_edge - zero_edge));
      check_not_in_reset("LEAD_LIMIT write", write_status[late_id].address_edge, zero_edge, fall_edge, rise_edge);
      wait_ready();
      csr_read(REG_WINDOW, value);
      if (value !== WINDOW_RESET)
        fail($sformatf("WINDOW read %h after a write complete before the third edge of a core reset, expected %h",
                       value, WINDOW_RESET));
      csr_read(REG_LEAD_LIMIT, value);
      if (value !== 32'h6000)
        fail($sformatf("LEAD_LIMIT read %h after a write raised in a core reset, expected 00006000", value));
      csr_write(REG_LEAD_LIMIT, LEAD_LIMIT_RESET);
    endtask

    // both feeds offer in every cycle while the reset falls, so that a transfer is offered at the
    // first edge at which the core logic is in reset, the fifth after the fall
    task automatic reset_stream_case(int phase);
      prime();
      wait_sent();
      for (int i = 0; i < 48; i++) begin
        heartbeat(DIRECT, now_time);
        heartbeat(CONSOLIDATED, now_time);
      end
      cycles(8);
      while (cfg_clk !== 1'b1)
        @(negedge core_clk);
      if (phase == 1)
        @(negedge core_clk);
      core_rst_n = 1'b0;
      cycles(4);
      if (!offered[DIRECT] || !offered[CONSOLIDATED])
        fail("bench: no transfer offered at the fifth edge after core_rst_n fell");
      core_rst_n = 1'b1;
      wait_ready();
      wait_sent();
      check_counters();
    endtask

    task automatic test_reset_write();
      watchdog_edges = edge_count + 60000;
      start_run();
      for (int phase = 0; phase < 2; phase++) begin
        reset_write_case(phase);
        reset_early_write_case(phase);
      end
      for (int phase = 0; phase < 2; phase++)
        reset_stream_case(phase);
      finish_run();
    endtask
  endclass

  frc_tb_runner runner = new();

  // RUN SELECTION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    model.verbose = trace;
    void'($urandom(seed));
    current_test = "";
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        test_list.push_back(current_test);
        current_test = "";
      end else begin
        current_test = {current_test, test_name.substr(i, i)};
      end

    // A run may chain tests, each after a core reset, because the sign-off takes at most twelve
    // runs. Each test but the last hands over after its own final checks.
    foreach (test_list[i]) begin
      test_index = i;
      current_test = test_list[i];
      $display("NOTE test %s seed %0d", current_test, seed);
      if (i > 0)
        runner.core_reset(8);
      case (current_test)
        "workload": runner.test_workload();
        "latency": runner.test_latency();
        "loaded": runner.test_loaded();
        "reset_core": runner.test_reset_core();
        "reset_cfg": runner.test_reset_cfg();
        "reset_min": runner.test_reset_min();
        "backpressure": runner.test_backpressure();
        "events": runner.test_events();
        "order": runner.test_order();
        "registers": runner.test_registers();
        "review": runner.test_review();
        "random": runner.test_random();
        "floor_recovery": runner.test_floor_recovery();
        "event_time_top": runner.test_event_time_top();
        "reset_write": runner.test_reset_write();
        default: begin
          fail($sformatf("unknown test %s", current_test));
          report();
        end
      endcase
    end
  end

endmodule
