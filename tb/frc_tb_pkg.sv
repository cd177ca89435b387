package frc_tb_pkg;

  // CODES
  localparam int DIRECT = 0;
  localparam int CONSOLIDATED = 1;

  localparam int HEARTBEAT = 0;
  localparam int TRADE = 1;
  localparam int BID = 2;
  localparam int ASK = 3;

  localparam int MATCH = 0;
  localparam int GAP_EXPIRED = 1;
  localparam int GAP_EVICTED = 2;
  localparam int GAP_OUT_OF_SEQUENCE = 3;

  localparam longint SPAN = 64'd1 << 20;

  // REGISTERS
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_WINDOW = 8'h04;
  localparam logic [7:0] REG_LEAD_LIMIT = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_DIRECT_RECORDS = 8'h10;
  localparam logic [7:0] REG_CONSOLIDATED_RECORDS = 8'h14;
  localparam logic [7:0] REG_MATCHES = 8'h18;
  localparam logic [7:0] REG_GAPS_EXPIRED = 8'h1C;
  localparam logic [7:0] REG_GAPS_EVICTED = 8'h20;
  localparam logic [7:0] REG_GAPS_OUT_OF_SEQUENCE = 8'h24;
  localparam logic [7:0] REG_DIRECT_OUT_OF_SEQUENCE = 8'h28;
  localparam logic [7:0] REG_CONSOLIDATED_OUT_OF_SEQUENCE = 8'h2C;
  localparam logic [7:0] REG_DIRECT_RESTARTS = 8'h30;
  localparam logic [7:0] REG_CONSOLIDATED_RESTARTS = 8'h34;
  localparam logic [7:0] REG_COUNTER_CLEAR = 8'h38;
  localparam logic [7:0] REG_INFO = 8'h3C;

  localparam logic [31:0] CONTROL_RESET = 32'h0000_0003;
  localparam logic [31:0] WINDOW_RESET = 32'h0000_0400;
  localparam logic [31:0] LEAD_LIMIT_RESET = 32'h0010_0000;
  localparam logic [3:0]  REVISION = 4'd2;
  localparam logic [31:0] FREEZE = 32'h0000_0004;   // CONTROL bit 2

  // config registers kept with a history: CONTROL, WINDOW, LEAD_LIMIT
  // No unpacked array of queues is used here or in the bench: Verilator 5.046 loses queue
  // contents when such an array is indexed by a variable.
  localparam int CONFIG_REGISTERS = 3;

  // counters in address order from DIRECT_RECORDS
  localparam int COUNTERS = 10;

  // The ports do not show how long an accepted record or a transferred beat takes to reach its
  // counter. A counter cleared in traffic may therefore still count events up to this many edges
  // before its clear, and may lose one in the clear's own edge.
  localparam int CLEAR_MARGIN = 16;

  // COUNTER TIMING
  // Edges from an accepted record or heartbeat, a transferred beat and a COUNTER_CLEAR write to the
  // counter's change (Hoarfrost-FRC interface, Register access). FREEZE holds a counter from the
  // edge FREEZE_LATENCY after the cfg_clk edge at which the CONTROL write is complete, and lets it
  // count again from the same edge after a write that clears FREEZE.
  localparam int RECORD_LATENCY = 2;
  localparam int BEAT_LATENCY = 1;
  localparam int CLEAR_LATENCY = 1;
  localparam int FREEZE_LATENCY = 2;

  // TYPES
  typedef struct {
    int           id;
    int           source;
    int           kind;
    logic [79:0]  key;
    logic [21:0]  tag;
    logic [63:0]  timestamp;
    logic [255:0] tdata;
  } record_t;

  typedef struct {
    int          result;
    int          kind;
    bit          direct;
    bit          consolidated;
    logic [79:0] key;
    logic [21:0] direct_tag;
    logic [22:0] direct_time;
    logic [21:0] consolidated_tag;
    logic [22:0] consolidated_time;
  } beat_t;

  typedef struct {
    bit          valid;
    int          id;
    int          kind;
    int          source;
    logic [79:0] key;
    logic [21:0] tag;
    logic [22:0] entry_time;
    longint      event_time;
    int          epoch;
    longint      insert_edge;
  } entry_t;

  typedef struct {
    int     bank;
    beat_t  beat;
    bit     flexible;        // gap evicted that may also leave as gap expired
    int     ids[2];
    int     id_count;
    longint accept_edge;     // edge of the record that made this result
    entry_t entry;           // the evicted entry, for flexible results
  } expect_t;

  typedef struct {
    int     index;
    longint from_edge;
    longint to_edge;
    logic [31:0] value;
  } span_t;

  // FIELD HELPERS
  function automatic longint event_time_of(logic [63:0] timestamp);
    return longint'(timestamp[63:7]);
  endfunction

  function automatic logic [22:0] entry_time_of(logic [63:0] timestamp);
    return timestamp[29:7];
  endfunction

  function automatic int wrap23(longint difference);
    logic signed [22:0] value;
    value = difference[22:0];
    return int'(value);
  endfunction

  function automatic logic [10:0] key_hash(logic [79:0] key);
    logic [10:0] remainder;
    remainder = '0;
    for (int i = 79; i >= 0; i--)
      remainder = {remainder[9:0], key[i]} ^ (remainder[10] ? 11'h005 : 11'h000);
    return remainder;
  endfunction

  function automatic int bucket_of(logic [79:0] key, int banks);
    int g;
    g = int'(key_hash(key));
    return (banks == 8) ? g : ((g * banks) >> 3);
  endfunction

  function automatic logic [255:0] record_tdata(record_t r, logic [255:0] filler);
    logic [255:0] data;
    data = filler;
    data[1:0] = r.kind[1:0];
    data[87:8] = r.key;
    data[159:96] = r.timestamp;
    data[181:160] = r.tag;
    return data;
  endfunction

  function automatic logic [255:0] beat_reserved_mask();
    logic [255:0] mask;
    mask = '1;
    mask[1:0] = '0;
    mask[3:2] = '0;
    mask[4] = 1'b0;
    mask[5] = 1'b0;
    mask[87:8] = '0;
    mask[117:96] = '0;
    mask[150:128] = '0;
    mask[181:160] = '0;
    mask[214:192] = '0;
    return mask;
  endfunction

  function automatic beat_t beat_decode(logic [255:0] data);
    beat_t b;
    b.result = int'(data[1:0]);
    b.kind = int'(data[3:2]);
    b.direct = data[4];
    b.consolidated = data[5];
    b.key = data[87:8];
    b.direct_tag = data[117:96];
    b.direct_time = data[150:128];
    b.consolidated_tag = data[181:160];
    b.consolidated_time = data[214:192];
    return b;
  endfunction

  function automatic bit beat_same(beat_t a, beat_t b);
    return a.result == b.result && a.kind == b.kind && a.direct == b.direct &&
           a.consolidated == b.consolidated && a.key === b.key &&
           a.direct_tag === b.direct_tag && a.direct_time === b.direct_time &&
           a.consolidated_tag === b.consolidated_tag &&
           a.consolidated_time === b.consolidated_time;
  endfunction

  function automatic string result_name(int result);
    case (result)
      MATCH: return "match";
      GAP_EXPIRED: return "gap_expired";
      GAP_EVICTED: return "gap_evicted";
      default: return "gap_out_of_sequence";
    endcase
  endfunction

  function automatic string beat_text(beat_t b);
    string text;
    text = $sformatf("%s type %0d key %h", result_name(b.result), b.kind, b.key);
    if (b.direct)
      text = {text, $sformatf(" direct tag %h time %h", b.direct_tag, b.direct_time)};
    if (b.consolidated)
      text = {text, $sformatf(" consolidated tag %h time %h", b.consolidated_tag,
                              b.consolidated_time)};
    return text;
  endfunction

  function automatic string entry_text(entry_t e);
    return $sformatf("%s type %0d key %h tag %h time %h (record %0d)",
                     e.source == DIRECT ? "direct" : "consolidated", e.kind, e.key, e.tag,
                     e.entry_time, e.id);
  endfunction

  function automatic int config_index(logic [7:0] address);
    case ({address[7:2], 2'b00})
      REG_CONTROL: return 0;
      REG_WINDOW: return 1;
      REG_LEAD_LIMIT: return 2;
      default: return -1;
    endcase
  endfunction

  function automatic logic [31:0] config_mask(int index);
    case (index)
      0: return 32'h0000_0007;
      1: return 32'h000F_FFFF;
      default: return 32'h001F_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] info_value(int banks);
    return {16'h4652, 4'd0, REVISION, 4'd0, 4'(banks)};
  endfunction

  function automatic logic [31:0] config_reset(int index);
    case (index)
      0: return CONTROL_RESET;
      1: return WINDOW_RESET;
      default: return LEAD_LIMIT_RESET;
    endcase
  endfunction

  // REFERENCE MODEL
  class frc_model;
    int banks = 8;
    longint now;
    int errors;
    int error_limit = 40;
    bit verbose;

    // registers
    logic [31:0] config_value[CONFIG_REGISTERS];
    span_t history[$];
    bit alternative_open[CONFIG_REGISTERS];
    logic [31:0] alternative[CONFIG_REGISTERS];
    longint counter[COUNTERS];
    longint events[COUNTERS];         // counted events, never cleared
    longint counter_recent[COUNTERS][CLEAR_MARGIN + 1];   // edges of each counter's latest events
    int     counter_next[COUNTERS];
    longint clear_edge[COUNTERS];
    int     counter_above[COUNTERS];   // events cleared here that the design may count after its clear
    int     counter_below[COUNTERS];   // events counted here that the design may have cleared
    longint frozen_events[COUNTERS];  // events that FREEZE kept from their counter
    int     waiting_index[$];         // events still to meet the FREEZE value of their counter edge
    longint waiting_edge[$];
    int     watch_index = -1;         // counter whose events are logged for a latency sweep
    longint watch_edges[$];
    bit     watch_counted[$];

    // event time of each feed
    bit     mark_valid[2];
    longint reference[2];
    longint last_time[2];
    bit     last_out[2];
    longint out_time[2];
    longint special_edge[2];

    bit     enable_changed[2];        // cleared after the transfers of the edge at which CONTROL acts
    longint enable_change_edge[2] = '{-1, -1};

    // floor of first times: the smaller R of the enabled feeds in the last settled cycle
    bit     floor_valid;
    longint floor_value;
    bit     floor_settled;            // the cycle sampled at this edge, for transfers of later edges
    longint floor_sample;

    // table and results still to come
    entry_t  table_entry[];
    expect_t pending[$];              // record results in the order the banks make them
    expect_t expire_only[$];          // evictions already failed as out of order, still due as gap expired

    // horizon bound of each epoch (an epoch ends at a core reset)
    longint epoch_bound[$];
    bit     epoch_valid[$];

    // statistics of the run
    longint accepted_records[2];
    longint accepted_heartbeats[2];
    longint results[4];
    longint out_of_sequence_total[2];
    longint restarts_total[2];
    longint dropped;
    longint reported;
    longint ambiguous_probes;
    longint expired_checked;
    longint latency_edge;    // latency of the last match consumed, -1 if none
    int     latency_bank;

    function new();
      table_entry = new[8 * 512];
      for (int i = 0; i < CONFIG_REGISTERS; i++) begin
        span_t span;
        config_value[i] = config_reset(i);
        span.index = i;
        span.from_edge = 0;
        span.to_edge = 64'h7FFF_FFFF_FFFF_FFFF;
        span.value = config_reset(i);
        history.push_back(span);
      end
      epoch_bound.push_back(0);
      epoch_valid.push_back(0);
      latency_edge = -1;
      for (int i = 0; i < COUNTERS; i++) begin
        clear_edge[i] = -1000;
        for (int k = 0; k <= CLEAR_MARGIN; k++)
          counter_recent[i][k] = -1000;
      end
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR edge %0d: %s", now, message);
      else if (errors == error_limit + 1)
        $display("ERROR further errors not shown");
    endfunction

    function logic [31:0] control();
      return config_value[0];
    endfunction

    function int window();
      return int'(config_value[1][19:0]);
    endfunction

    function bit enabled(int source);
      return config_value[0][source];
    endfunction

    // FREEZE as applied at the edge, from the register history
    function bit frozen_at(longint edge_number);
      for (int k = history.size() - 1; k >= 0; k--)
        if (history[k].index == 0 && history[k].from_edge <= edge_number)
          return history[k].value[2];
      return 0;
    endfunction

    // REGISTER WRITES
    function int last_span(int index);
      for (int k = history.size() - 1; k >= 0; k--)
        if (history[k].index == index)
          return k;
      return -1;
    endfunction

    function void set_config(int index, logic [31:0] value, longint edge_number);
      span_t span;
      history[last_span(index)].to_edge = edge_number;
      span.index = index;
      span.from_edge = edge_number;
      span.to_edge = 64'h7FFF_FFFF_FFFF_FFFF;
      span.value = value;
      history.push_back(span);
      if (history.size() > 192 && last_span(history[0].index) != 0)
        void'(history.pop_front());
      config_value[index] = value;
    endfunction

    function void csr_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                            longint edge_number, bit uncertain);
      int index;
      logic [31:0] merged;
      index = config_index(address);
      if (index >= 0) begin
        merged = config_value[index];
        for (int b = 0; b < 4; b++)
          if (strobe[b])
            merged[8*b +: 8] = data[8*b +: 8];
        // LEAD_LIMIT saturates on the whole word after the strobes, bits above its field included
        if (index == 2 && merged > 32'h0010_0000)
          merged = 32'h0010_0000;
        merged &= config_mask(index);
        if (uncertain) begin
          alternative_open[index] = 1;
          alternative[index] = config_value[index];
        end
        if (index == 0)
          for (int s = 0; s < 2; s++)
            if (merged[s] != config_value[0][s]) begin
              enable_changed[s] = 1;
              enable_change_edge[s] = edge_number;
            end
        set_config(index, merged, edge_number);
        update_bound();
      end else if ({address[7:2], 2'b00} == REG_COUNTER_CLEAR) begin
        for (int i = 0; i < COUNTERS; i++)
          if ((strobe[0] && data[0]) || (strobe[(i + 1) / 8] && data[i + 1]))
            clear_counter(i, edge_number);
      end
    endfunction

    // A transfer at the edge at which an enable change takes effect still meets the feed's old
    // watermark and restart state, and later ones find them cleared.
    function void apply_enable_changes();
      for (int s = 0; s < 2; s++)
        if (enable_changed[s]) begin
          mark_valid[s] = 0;
          last_out[s] = 0;
          enable_changed[s] = 0;
        end
      update_bound();
    endfunction

    // COUNTERS
    // The model applies a register write one edge after the write is complete, so the FREEZE value
    // that meets an event is known FREEZE_LATENCY - 1 edges before the event reaches its counter.
    // Records and heartbeats wait here for that edge, and beats meet it at once.
    function void count(int index);
      waiting_index.push_back(index);
      waiting_edge.push_back(now);
      settle_events(now);
    endfunction

    function longint counter_edge(int index, longint edge_number);
      return edge_number + (index >= 2 && index <= 5 ? BEAT_LATENCY : RECORD_LATENCY);
    endfunction

    function void settle_events(longint edge_number);
      while (waiting_index.size() > 0 &&
             counter_edge(waiting_index[0], waiting_edge[0]) - FREEZE_LATENCY + 1 <= edge_number) begin
        int index;
        longint event_edge;
        bit counted;
        index = waiting_index.pop_front();
        event_edge = waiting_edge.pop_front();
        counted = !frozen_at(counter_edge(index, event_edge) - FREEZE_LATENCY + 1);
        if (index == watch_index) begin
          watch_edges.push_back(event_edge);
          watch_counted.push_back(counted);
        end
        if (counted)
          tally(index, event_edge);
        else
          frozen_events[index]++;
      end
    endfunction

    function void tally(int index, longint edge_number);
      counter[index]++;
      events[index]++;
      counter_recent[index][counter_next[index]] = edge_number;
      counter_next[index] = (counter_next[index] + 1) % (CLEAR_MARGIN + 1);
      // An event that reaches its counter at the clear's own edge is lost there. A beat transferred
      // at the edge at which the clear is complete is tallied only after the clear.
      if (counter_edge(index, edge_number) == clear_edge[index])
        counter_below[index]++;
    endfunction

    function void clear_counter(int index, longint edge_number);
      counter[index] = 0;
      clear_edge[index] = edge_number;
      counter_below[index] = 0;
      counter_above[index] = 0;
      for (int k = 0; k <= CLEAR_MARGIN; k++)
        if (edge_number - counter_recent[index][k] <= CLEAR_MARGIN &&
            counter_recent[index][k] < edge_number)
          counter_above[index]++;
    endfunction

    function bit counter_ok(int index, logic [31:0] value);
      return longint'(value) >= counter[index] - counter_below[index] &&
             longint'(value) <= counter[index] + counter_above[index];
    endfunction

    function string counter_range(int index);
      if (counter_below[index] == 0 && counter_above[index] == 0)
        return $sformatf("%0d", counter[index]);
      return $sformatf("%0d to %0d", counter[index] - counter_below[index],
                       counter[index] + counter_above[index]);
    endfunction

    // a read of a quiet design settles a counter cleared in traffic
    function void counter_settle(int index, logic [31:0] value);
      counter[index] = longint'(value);
      counter_below[index] = 0;
      counter_above[index] = 0;
      clear_edge[index] = -1000;
    endfunction

    // value seen by a read with address handshake at edge first and data at edge last
    function bit config_read_ok(int index, logic [31:0] value, longint first, longint last);
      logic [31:0] mask;
      mask = config_mask(index);
      if (alternative_open[index] && ((value ^ alternative[index]) & mask) == 0)
        return 1;
      foreach (history[i])
        if (history[i].index == index && history[i].to_edge >= first &&
            history[i].from_edge <= last && ((value ^ history[i].value) & mask) == 0)
          return 1;
      return 0;
    endfunction

    // a read settled an uncertain value
    function void config_settle(int index, logic [31:0] value, longint edge_number);
      logic [31:0] mask;
      mask = config_mask(index);
      if (!alternative_open[index])
        return;
      alternative_open[index] = 0;
      if (((value ^ config_value[index]) & mask) != 0)
        set_config(index, value & mask, edge_number);
    endfunction

    function int window_minimum(longint first);
      int minimum;
      minimum = window();
      foreach (history[i])
        if (history[i].index == 1 && history[i].to_edge >= first &&
            int'(history[i].value[19:0]) < minimum)
          minimum = int'(history[i].value[19:0]);
      return minimum;
    endfunction

    function longint lead_maximum(longint first);
      longint maximum;
      maximum = 0;
      foreach (history[i])
        if (history[i].index == 2 && history[i].to_edge >= first &&
            longint'(history[i].value) > maximum)
          maximum = longint'(history[i].value);
      return maximum;
    endfunction

    function bit config_changed_since(int index, longint first);
      return history[last_span(index)].from_edge >= first;
    endfunction

    // CORE RESET
    function void core_reset(longint edge_number);
      foreach (pending[i])
        dropped += pending[i].id_count;
      dropped += expire_only.size();
      pending.delete();
      expire_only.delete();
      foreach (table_entry[i])
        if (table_entry[i].valid) begin
          dropped++;
          table_entry[i].valid = 0;
        end
      for (int i = 0; i < CONFIG_REGISTERS; i++) begin
        alternative_open[i] = 0;
        set_config(i, config_reset(i), edge_number - 1);
      end
      waiting_index.delete();
      waiting_edge.delete();
      for (int i = 0; i < COUNTERS; i++)
        counter_settle(i, 0);
      for (int s = 0; s < 2; s++) begin
        mark_valid[s] = 0;
        last_out[s] = 0;
        special_edge[s] = edge_number;
      end
      floor_valid = 0;
      floor_settled = 0;
      enable_changed = '{0, 0};
      new_epoch();
    endfunction

    // HORIZON BOUND
    function void new_epoch();
      epoch_bound.push_back(0);
      epoch_valid.push_back(0);
      update_bound();
    endfunction

    function void update_bound();
      longint low;
      bit any;
      any = 0;
      low = 0;
      for (int s = 0; s < 2; s++)
        if (enabled(s)) begin
          if (!mark_valid[s])
            return;
          if (!any || reference[s] < low)
            low = reference[s];
          any = 1;
        end
      if (!any)
        return;
      if (!epoch_valid[$] || low > epoch_bound[$]) begin
        epoch_bound[$] = low;
        epoch_valid[$] = 1;
      end
    endfunction

    // Full event times are compared here. Within 2^22 units this is the modulo 2^23 rule; beyond
    // it the modulo rule would let an entry ahead of the horizon expire, which the cases of feeds
    // starting 5 x 2^20 units apart forbid.
    function bit expirable(entry_t e);
      int limit;
      limit = window_minimum(e.insert_edge - 64);
      for (int p = e.epoch; p < epoch_bound.size(); p++)
        if (epoch_valid[p] && epoch_bound[p] - e.event_time > limit)
          return 1;
      return 0;
    endfunction

    function longint horizon_bound();
      return epoch_valid[$] ? epoch_bound[$] : -1;
    endfunction

    // EVENT TIME
    localparam int OUT_OF_SEQUENCE = 0;
    localparam int IN_SEQUENCE = 1;
    localparam int FIRST_TIME = 2;

    // A cycle is settled when some feed is enabled and every enabled feed has a valid watermark.
    // The cycle that follows edge k is judged with the enables in force after edge k and the
    // watermarks before the transfers of edge k, and its floor serves transfers from edge k + 1 on.
    // sample_floor runs before the edge's transfers and commit_floor after them.
    function void sample_floor();
      bit any;
      longint low;
      any = 0;
      low = 0;
      floor_settled = 0;
      for (int s = 0; s < 2; s++)
        if (enabled(s)) begin
          if (!mark_valid[s])
            return;
          if (!any || reference[s] < low)
            low = reference[s];
          any = 1;
        end
      floor_settled = any;
      floor_sample = low;
    endfunction

    function void commit_floor();
      if (floor_settled) begin
        floor_valid = 1;
        floor_value = floor_sample;
      end
      floor_settled = 0;
    endfunction

    function bit floor_of(output longint value);
      value = floor_value;
      return floor_valid;
    endfunction

    function void count_out_of_sequence(int source, longint t, longint edge_number);
      if (verbose)
        $display("TRACE edge %0d out of sequence on %s at %0h, reference %0h", edge_number,
                 source == DIRECT ? "direct" : "consolidated", t, reference[source]);
      out_of_sequence_total[source]++;
      count(source == DIRECT ? 6 : 7);
    endfunction

    // returns OUT_OF_SEQUENCE, IN_SEQUENCE or FIRST_TIME
    function int classify(int source, longint t, longint edge_number);
      if (!mark_valid[source]) begin
        if (floor_valid && t < floor_value) begin
          count_out_of_sequence(source, t, edge_number);
          return OUT_OF_SEQUENCE;
        end
        mark_valid[source] = 1;
        reference[source] = t;
        last_time[source] = t;
        last_out[source] = 0;
        special_edge[source] = edge_number;
        update_bound();
        return FIRST_TIME;
      end

      if (t >= reference[source] && t <= reference[source] + SPAN) begin
        reference[source] = (t < last_time[source]) ? t : last_time[source];
        last_time[source] = t;
        last_out[source] = 0;
        update_bound();
        return IN_SEQUENCE;
      end

      // a restart costs this time too, and the next one is a first time
      if (last_out[source] && t >= out_time[source] && t <= out_time[source] + SPAN) begin
        mark_valid[source] = 0;
        last_out[source] = 0;
        special_edge[source] = edge_number;
        restarts_total[source]++;
        if (verbose)
          $display("TRACE edge %0d restart of %s at %0h", edge_number,
                   source == DIRECT ? "direct" : "consolidated", t);
        count(source == DIRECT ? 8 : 9);
        count_out_of_sequence(source, t, edge_number);
        return OUT_OF_SEQUENCE;
      end

      last_out[source] = 1;
      out_time[source] = t;
      count_out_of_sequence(source, t, edge_number);
      return OUT_OF_SEQUENCE;
    endfunction

    // PROCESSING
    function beat_t gap_beat(int result, entry_t e);
      beat_t b;
      b = '{default: '0};
      b.result = result;
      b.kind = e.kind;
      b.key = e.key;
      if (e.source == DIRECT) begin
        b.direct = 1;
        b.direct_tag = e.tag;
        b.direct_time = e.entry_time;
      end else begin
        b.consolidated = 1;
        b.consolidated_tag = e.tag;
        b.consolidated_time = e.entry_time;
      end
      return b;
    endfunction

    function entry_t entry_of(record_t r, longint edge_number);
      entry_t e;
      e.valid = 1;
      e.id = r.id;
      e.kind = r.kind;
      e.source = r.source;
      e.key = r.key;
      e.tag = r.tag;
      e.entry_time = entry_time_of(r.timestamp);
      e.event_time = event_time_of(r.timestamp);
      e.epoch = epoch_bound.size() - 1;
      e.insert_edge = edge_number;
      return e;
    endfunction

    // strictly older by entry time, then tag; a tie goes to way 0
    function bit older(entry_t a, entry_t b);
      int difference;
      difference = wrap23(longint'(a.entry_time) - longint'(b.entry_time));
      if (difference != 0)
        return difference < 0;
      return a.tag < b.tag;
    endfunction

    function bit candidate(entry_t e, entry_t r, int limit);
      int difference;
      difference = wrap23(longint'(r.entry_time) - longint'(e.entry_time));
      if (difference < 0)
        difference = -difference;
      return e.valid && e.kind == r.kind && e.key == r.key && e.source != r.source &&
             difference <= limit;
    endfunction

    function void accept(record_t r, longint edge_number);
      longint t;
      int verdict;
      int bucket;
      int bank;
      entry_t e;
      expect_t x;
      t = event_time_of(r.timestamp);
      verdict = classify(r.source, t, edge_number);
      if (r.kind == HEARTBEAT) begin
        accepted_heartbeats[r.source]++;
        return;
      end
      accepted_records[r.source]++;
      count(r.source == DIRECT ? 0 : 1);
      bucket = bucket_of(r.key, banks);
      bank = bucket >> 8;
      e = entry_of(r, edge_number);
      if (verdict != IN_SEQUENCE) begin
        x = '{default: '0};
        x.beat = gap_beat(GAP_OUT_OF_SEQUENCE, e);
        x.ids[0] = r.id;
        x.id_count = 1;
        x.accept_edge = edge_number;
        x.bank = bank;
        pending.push_back(x);
        return;
      end
      probe(e, bucket, edge_number);
    endfunction

    function void probe(entry_t e, int bucket, longint edge_number);
      int bank;
      int base;
      int chosen;
      int count;
      int other_count;
      int other_window;
      expect_t x;
      bank = bucket >> 8;
      base = bucket * 2;
      count = 0;
      chosen = -1;
      for (int w = 0; w < 2; w++)
        if (candidate(table_entry[base + w], e, window())) begin
          count++;
          if (chosen < 0 || older(table_entry[base + w], table_entry[base + chosen]))
            chosen = w;
        end

      // a recent WINDOW write leaves the probe's window open
      other_window = window_minimum(edge_number - 64);
      if (other_window != window()) begin
        other_count = 0;
        for (int w = 0; w < 2; w++)
          if (candidate(table_entry[base + w], e, other_window))
            other_count++;
        if (other_count != count) begin
          ambiguous_probes++;
          if (ambiguous_probes < 5)
            $display("NOTE edge %0d: probe of %s depends on a WINDOW write still in flight", now,
                     entry_text(e));
        end
      end

      if (count > 0) begin
        if (expirable(table_entry[base + chosen])) begin
          ambiguous_probes++;
          if (ambiguous_probes < 5)
            $display("NOTE edge %0d: probe of %s matches %s, which could have expired (horizon bound %0h)",
                     now, entry_text(e), entry_text(table_entry[base + chosen]), horizon_bound());
        end
        x = '{default: '0};
        x.beat = gap_beat(MATCH, e);
        if (e.source == DIRECT) begin
          x.beat.consolidated = 1;
          x.beat.consolidated_tag = table_entry[base + chosen].tag;
          x.beat.consolidated_time = table_entry[base + chosen].entry_time;
        end else begin
          x.beat.direct = 1;
          x.beat.direct_tag = table_entry[base + chosen].tag;
          x.beat.direct_time = table_entry[base + chosen].entry_time;
        end
        x.ids[0] = e.id;
        x.ids[1] = table_entry[base + chosen].id;
        x.id_count = 2;
        x.accept_edge = edge_number;
        x.bank = bank;
        pending.push_back(x);
        table_entry[base + chosen].valid = 0;
        return;
      end

      for (int w = 0; w < 2; w++)
        if (!table_entry[base + w].valid) begin
          table_entry[base + w] = e;
          return;
        end

      chosen = older(table_entry[base + 1], table_entry[base]) ? 1 : 0;
      x = '{default: '0};
      x.beat = gap_beat(GAP_EVICTED, table_entry[base + chosen]);
      x.flexible = 1;
      x.ids[0] = table_entry[base + chosen].id;
      x.id_count = 1;
      x.accept_edge = edge_number;
      x.entry = table_entry[base + chosen];
      x.bank = bank;
      pending.push_back(x);
      table_entry[base + chosen] = e;
    endfunction

    // RESULTS
    function void consume(expect_t x);
      reported += x.id_count;
      results[x.beat.result]++;
    endfunction

    function void check_expired(entry_t e, beat_t b);
      expired_checked++;
      if (!expirable(e))
        fail($sformatf("gap expired before the horizon passed it: %s, event time %0h, horizon at most %0h, window %0d",
                       beat_text(b), e.event_time, horizon_bound(),
                       window_minimum(e.insert_edge - 64)));
    endfunction

    function void on_beat(beat_t b, longint edge_number);
      int bucket;
      int bank;
      int found;
      latency_edge = -1;
      bucket = bucket_of(b.key, banks);
      bank = bucket >> 8;
      count(2 + b.result);

      if (b.result == GAP_EXPIRED) begin
        entry_t probe_entry;
        int base;
        if (b.direct == b.consolidated) begin
          fail($sformatf("gap expired with both or neither side: %s", beat_text(b)));
          return;
        end
        base = bucket * 2;
        for (int w = 0; w < 2; w++) begin
          probe_entry = table_entry[base + w];
          if (probe_entry.valid && beat_same(gap_beat(GAP_EXPIRED, probe_entry), b)) begin
            check_expired(probe_entry, b);
            table_entry[base + w].valid = 0;
            reported++;
            results[GAP_EXPIRED]++;
            return;
          end
        end
        foreach (pending[i])
          if (pending[i].flexible && beat_same(gap_beat(GAP_EXPIRED, pending[i].entry), b)) begin
            check_expired(pending[i].entry, b);
            reported++;
            results[GAP_EXPIRED]++;
            pending.delete(i);
            return;
          end
        foreach (expire_only[i])
          if (beat_same(gap_beat(GAP_EXPIRED, expire_only[i].entry), b)) begin
            check_expired(expire_only[i].entry, b);
            reported++;
            results[GAP_EXPIRED]++;
            expire_only.delete(i);
            return;
          end
        fail($sformatf("unexpected beat (no such pending entry): %s", beat_text(b)));
        return;
      end

      found = -1;
      foreach (pending[i])
        if (pending[i].bank == bank && beat_same(pending[i].beat, b)) begin
          found = i;
          break;
        end
      if (found < 0) begin
        int next;
        next = -1;
        foreach (pending[i])
          if (pending[i].bank == bank) begin
            next = i;
            break;
          end
        fail($sformatf("unexpected beat in bank %0d: %s%s", bank, beat_text(b),
                       next >= 0 ? {", next expected ", beat_text(pending[next].beat)} : ""));
        return;
      end
      consume(pending[found]);
      if (b.result == MATCH) begin
        latency_edge = edge_number - pending[found].accept_edge;
        latency_bank = bank;
      end
      pending.delete(found);

      // Results of the bank made before this one are now out of order. An eviction that the design
      // made as a gap expired is no exception: the probe that found its way empty came after the age
      // operation, so the gap expired was made before this result too. It stays due as gap expired.
      for (int i = found - 1; i >= 0; i--)
        if (pending[i].bank == bank) begin
          fail($sformatf("bank %0d order: %s left before %s", bank, beat_text(b),
                         beat_text(pending[i].beat)));
          if (pending[i].flexible)
            expire_only.push_back(pending[i]);
          else
            dropped += pending[i].id_count;
          pending.delete(i);
        end
    endfunction

    // STATE QUERIES
    function int table_count();
      int count;
      count = 0;
      foreach (table_entry[i])
        if (table_entry[i].valid)
          count++;
      return count;
    endfunction

    function int outstanding();
      int count;
      count = table_count();
      return count + pending.size() + expire_only.size();
    endfunction

    // the record still has a result to come
    function bit holds(int id);
      foreach (table_entry[i])
        if (table_entry[i].valid && table_entry[i].id == id)
          return 1;
      foreach (pending[i])
        for (int k = 0; k < pending[i].id_count; k++)
          if (pending[i].ids[k] == id)
            return 1;
      foreach (expire_only[i])
        if (expire_only[i].entry.id == id)
          return 1;
      return 0;
    endfunction

    function int results_due();
      return pending.size();
    endfunction

    function longint latest_pending_time();
      longint latest;
      latest = -1;
      foreach (table_entry[i])
        if (table_entry[i].valid && table_entry[i].event_time > latest)
          latest = table_entry[i].event_time;
      foreach (pending[i])
        if (pending[i].flexible && pending[i].entry.event_time > latest)
          latest = pending[i].entry.event_time;
      foreach (expire_only[i])
        if (expire_only[i].entry.event_time > latest)
          latest = expire_only[i].entry.event_time;
      return latest;
    endfunction

    function void list_outstanding(int limit);
      int shown;
      shown = 0;
      foreach (table_entry[i])
        if (table_entry[i].valid && shown < limit) begin
          $display("  pending in bank %0d row %0d way %0d: %s", i / 512, (i / 2) % 256, i % 2,
                   entry_text(table_entry[i]));
          shown++;
        end
      foreach (pending[i])
        if (shown < limit) begin
          $display("  result due in bank %0d: %s", pending[i].bank, beat_text(pending[i].beat));
          shown++;
        end
      foreach (expire_only[i])
        if (shown < limit) begin
          $display("  gap expired due in bank %0d: %s", expire_only[i].bank,
                   entry_text(expire_only[i].entry));
          shown++;
        end
    endfunction
  endclass

endpackage
