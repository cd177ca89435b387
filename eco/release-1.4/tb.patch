--- a/tb/frc_tb_pkg.sv
+++ b/tb/frc_tb_pkg.sv
@@ -37,7 +37,8 @@
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0003;
   localparam logic [31:0] WINDOW_RESET = 32'h0000_0400;
   localparam logic [31:0] LEAD_LIMIT_RESET = 32'h0010_0000;
-  localparam logic [3:0]  REVISION = 4'd1;
+  localparam logic [3:0]  REVISION = 4'd2;
+  localparam logic [31:0] FREEZE = 32'h0000_0004;   // CONTROL bit 2
 
   // config registers kept with a history: CONTROL, WINDOW, LEAD_LIMIT
   // No unpacked array of queues is used here or in the bench: Verilator 5.046 loses queue
@@ -52,6 +53,16 @@
   // before its clear, and may lose one in the clear's own edge.
   localparam int CLEAR_MARGIN = 16;
 
+  // COUNTER TIMING
+  // Edges from an accepted record or heartbeat, a transferred beat and a COUNTER_CLEAR write to the
+  // counter's change (Hoarfrost-FRC interface, Register access). FREEZE holds a counter from the
+  // edge FREEZE_LATENCY after the cfg_clk edge at which the CONTROL write is complete, and lets it
+  // count again from the same edge after a write that clears FREEZE.
+  localparam int RECORD_LATENCY = 2;
+  localparam int BEAT_LATENCY = 1;
+  localparam int CLEAR_LATENCY = 1;
+  localparam int FREEZE_LATENCY = 2;
+
   // TYPES
   typedef struct {
     int           id;
@@ -218,7 +229,7 @@
 
   function automatic logic [31:0] config_mask(int index);
     case (index)
-      0: return 32'h0000_0003;
+      0: return 32'h0000_0007;
       1: return 32'h000F_FFFF;
       default: return 32'h001F_FFFF;
     endcase
@@ -256,6 +267,12 @@
     longint clear_edge[COUNTERS];
     int     counter_above[COUNTERS];   // events cleared here that the design may count after its clear
     int     counter_below[COUNTERS];   // events counted here that the design may have cleared
+    longint frozen_events[COUNTERS];  // events that FREEZE kept from their counter
+    int     waiting_index[$];         // events still to meet the FREEZE value of their counter edge
+    longint waiting_edge[$];
+    int     watch_index = -1;         // counter whose events are logged for a latency sweep
+    longint watch_edges[$];
+    bit     watch_counted[$];
 
     // event time of each feed
     bit     mark_valid[2];
@@ -336,6 +353,14 @@
       return config_value[0][source];
     endfunction
 
+    // FREEZE as applied at the edge, from the register history
+    function bit frozen_at(longint edge_number);
+      for (int k = history.size() - 1; k >= 0; k--)
+        if (history[k].index == 0 && history[k].from_edge <= edge_number)
+          return history[k].value[2];
+      return 0;
+    endfunction
+
     // REGISTER WRITES
     function int last_span(int index);
       for (int k = history.size() - 1; k >= 0; k--)
@@ -390,12 +415,45 @@
     endfunction
 
     // COUNTERS
+    // The model applies a register write one edge after the write is complete, so the FREEZE value
+    // that meets an event is known FREEZE_LATENCY - 1 edges before the event reaches its counter.
+    // Records and heartbeats wait here for that edge, and beats meet it at once.
     function void count(int index);
+      waiting_index.push_back(index);
+      waiting_edge.push_back(now);
+      settle_events(now);
+    endfunction
+
+    function longint counter_edge(int index, longint edge_number);
+      return edge_number + (index >= 2 && index <= 5 ? BEAT_LATENCY : RECORD_LATENCY);
+    endfunction
+
+    function void settle_events(longint edge_number);
+      while (waiting_index.size() > 0 &&
+             counter_edge(waiting_index[0], waiting_edge[0]) - FREEZE_LATENCY + 1 <= edge_number) begin
+        int index;
+        longint event_edge;
+        bit counted;
+        index = waiting_index.pop_front();
+        event_edge = waiting_edge.pop_front();
+        counted = !frozen_at(counter_edge(index, event_edge) - FREEZE_LATENCY + 1);
+        if (index == watch_index) begin
+          watch_edges.push_back(event_edge);
+          watch_counted.push_back(counted);
+        end
+        if (counted)
+          tally(index, event_edge);
+        else
+          frozen_events[index]++;
+      end
+    endfunction
+
+    function void tally(int index, longint edge_number);
       counter[index]++;
       events[index]++;
-      counter_recent[index][counter_next[index]] = now;
+      counter_recent[index][counter_next[index]] = edge_number;
       counter_next[index] = (counter_next[index] + 1) % (CLEAR_MARGIN + 1);
-      if (now == clear_edge[index])
+      if (edge_number == clear_edge[index])
         counter_below[index]++;
     endfunction
 
@@ -494,6 +552,8 @@
         alternative_open[i] = 0;
         set_config(i, config_reset(i), edge_number - 1);
       end
+      waiting_index.delete();
+      waiting_edge.delete();
       for (int i = 0; i < COUNTERS; i++)
         counter_settle(i, 0);
       for (int s = 0; s < 2; s++) begin
--- a/tb/frc_tb.sv
+++ b/tb/frc_tb.sv
@@ -462,6 +462,7 @@
       model.csr_write(commit_address, commit_data, commit_strobe, edge_count, commit_uncertain);
       commit_pending = 0;
     end
+    model.settle_events(edge_count);
     if (edge_count == 1)
       void'($urandom(seed + 17));
 
@@ -785,6 +786,7 @@
     $display("SUMMARY dropped_by_reset %0d still_pending %0d expiry_checks %0d ambiguous_probes %0d",
              model.dropped, model.outstanding(), model.expired_checked, model.ambiguous_probes);
     $display("SUMMARY range_checked %0d", range_checked);
+    $display("SUMMARY held_by_freeze %0d", model.frozen_events.sum());
     accepted = model.accepted_records[DIRECT] + model.accepted_records[CONSOLIDATED];
     if (model.reported + model.dropped + model.outstanding() != accepted)
       fail($sformatf("records unaccounted: %0d accepted, %0d reported, %0d dropped, %0d pending",
@@ -1242,7 +1244,7 @@
       feed_pause = '{0, 0};
       offer_percent = '{100, 100};
       if (model.control()[1:0] != 2'b11)
-        csr_write(REG_CONTROL, 32'h3);
+        csr_write(REG_CONTROL, model.control() | 32'h3);
       target = later(now_time, later(model.reference[DIRECT], model.reference[CONSOLIDATED]));
       target = later(target, model.latest_pending_time());
       target += model.window() + 64;
@@ -1463,7 +1465,7 @@
       longint clean_b;
       longint busy_b;
       int samples_a;
-      watchdog_edges = 120000;
+      watchdog_edges = 400000;
       start_run();
       prime();
       wait_sent();
@@ -1499,6 +1501,7 @@
       $display("FIGURE match_latency_cycles %0d", probe_max);
       if (probe_max > 10)
         fail($sformatf("match latency %0d cycles is above 10", probe_max));
+      counter_latencies();
       finish_run();
     endtask
 
@@ -1591,6 +1594,23 @@
       wait_quiet();
       traffic(300);
       wait_quiet();
+
+      // a core reset in traffic while frozen clears FREEZE and the counters, and counting goes on
+      freeze_write(1);
+      traffic(800, 10, 3, 255, 0, 100);
+      cycles(200);
+      read_frozen(0);
+      core_reset(6);
+      feed_pause = '{1, 1};
+      wait_ready();
+      expect_register(REG_CONTROL, CONTROL_RESET);
+      check_counters();
+      feed_pause = '{0, 0};
+      traffic(300);
+      wait_quiet();
+      check_counters();
+      if (model.counter[0] == 0 || model.counter[1] == 0 || model.counter[2] == 0)
+        fail("bench: nothing counted after the core reset that cleared FREEZE");
       finish_run();
     endtask
 
@@ -1652,6 +1672,24 @@
       expect_register(REG_LEAD_LIMIT, 32'h6000);
       csr_write(REG_LEAD_LIMIT, LEAD_LIMIT_RESET);
       csr_write(REG_WINDOW, WINDOW_RESET);
+
+      // a cfg reset in traffic while frozen keeps FREEZE, and the counters stay where they are
+      freeze_write(1);
+      traffic(1500, 10, 3, 255, 0, 100);
+      cycles(100);
+      read_frozen(0);
+      accepted_before = accepted_total[DIRECT] + accepted_total[CONSOLIDATED];
+      cfg_reset(6);
+      if (accepted_total[DIRECT] + accepted_total[CONSOLIDATED] - accepted_before < 8)
+        fail("traffic stopped during the cfg reset while frozen");
+      expect_register(REG_CONTROL, 32'h7);
+      read_frozen(1);
+      wait_quiet();
+      read_frozen(1);
+      freeze_write(0);
+      traffic(300);
+      wait_quiet();
+      check_counters();
       finish_run();
     endtask
 
@@ -2638,6 +2676,171 @@
           fail("bench: model counters not cleared after the cfg resets");
     endtask
 
+    // FREEZE
+    logic [31:0] frozen_value[COUNTERS];
+
+    // FREEZE shares byte 0 with the enables, so software sets and clears it by a read-modify-write
+    task automatic freeze_write(bit frozen);
+      logic [31:0] value;
+      csr_read(REG_CONTROL, value);
+      csr_write(REG_CONTROL, frozen ? value | FREEZE : value & ~FREEZE);
+    endtask
+
+    // Every counter against the model while FREEZE holds them, and with steady set against the
+    // previous read as well. Traffic may go on meanwhile.
+    task automatic read_frozen(bit steady);
+      logic [31:0] value;
+      if (!model.control()[2])
+        fail("bench: counters read as frozen with FREEZE clear");
+      for (int i = 0; i < COUNTERS; i++) begin
+        csr_read(REG_DIRECT_RECORDS + 8'(4 * i), value);
+        if (steady && value !== frozen_value[i])
+          fail($sformatf("counter at %02h moved from %0d to %0d while frozen", REG_DIRECT_RECORDS + 4 * i,
+                         frozen_value[i], value));
+        else if (^value === 1'bx || !model.counter_ok(i, value))
+          fail($sformatf("counter at %02h read %0d while frozen, model %s", REG_DIRECT_RECORDS + 4 * i,
+                         value, model.counter_range(i)));
+        frozen_value[i] = value;
+      end
+    endtask
+
+    // Each strobe from both FREEZE values. Strobe 0 writes all three bits, and a write without it
+    // leaves CONTROL as it was whatever its data. Traffic after each write shows whether the
+    // counters count.
+    task automatic freeze_strobes();
+      logic [31:0] data;
+      logic [31:0] expected;
+      for (int strobe = 0; strobe < 16; strobe++)
+        for (int start = 0; start < 2; start++) begin
+          csr_write(REG_CONTROL, start ? 32'h7 : 32'h3);
+          data = $urandom;
+          if (strobe % 2 == 1)
+            data[1:0] = 2'b11;
+          data[2] = !start;
+          expected = strobe % 2 == 1 ? data & 32'h7 : (start ? 32'h7 : 32'h3);
+          csr_write(REG_CONTROL, data, 4'(strobe));
+          expect_register(REG_CONTROL, expected);
+          traffic(20);
+          wait_quiet();
+          check_counters();
+        end
+      csr_write(REG_CONTROL, CONTROL_RESET);
+    endtask
+
+    // The read-modify-write keeps both feeds enabled and their watermarks valid. A write of FREEZE
+    // alone under strobe 0 also writes both enables as 0, as any CONTROL write does.
+    task automatic freeze_enables();
+      logic [31:0] value;
+      longint accepted[2];
+      traffic(300);
+      cycles(60);
+      csr_read(REG_CONTROL, value);
+      if (value !== CONTROL_RESET)
+        fail($sformatf("CONTROL read %h before the read-modify-write, expected %h", value, CONTROL_RESET));
+      csr_write(REG_CONTROL, value | FREEZE);
+      accepted = accepted_total;
+      if (queued(DIRECT) == 0 || queued(CONSOLIDATED) == 0)
+        fail("bench: traffic over before FREEZE was set");
+      wait_quiet();
+      if (accepted_total[DIRECT] == accepted[DIRECT] || accepted_total[CONSOLIDATED] == accepted[CONSOLIDATED])
+        fail("a feed stopped after the read-modify-write that set FREEZE");
+      expect_register(REG_CONTROL, 32'h7);
+      check_counters();
+
+      csr_write(REG_CONTROL, FREEZE, 4'b0001);
+      expect_register(REG_CONTROL, FREEZE);
+      accepted = accepted_total;
+      void'(send(DIRECT, TRADE, fresh_key(), now_time));
+      void'(send(CONSOLIDATED, TRADE, fresh_key(), now_time));
+      cycles(400);
+      if (accepted_total[DIRECT] != accepted[DIRECT] || accepted_total[CONSOLIDATED] != accepted[CONSOLIDATED])
+        fail("a feed accepted a record after a write of FREEZE alone");
+      check_counters();
+      csr_write(REG_CONTROL, CONTROL_RESET);
+      wait_quiet();
+      check_counters();
+    endtask
+
+    // Events while frozen are lost for good: the counters hold through them and after FREEZE is
+    // cleared, and the first record after that counts one.
+    task automatic freeze_quiet();
+      logic [31:0] value;
+      longint counted[COUNTERS];
+      longint frozen[COUNTERS];
+      wait_quiet();
+      check_counters();
+      counted = model.events;
+      frozen = model.frozen_events;
+      freeze_write(1);
+      read_frozen(0);
+      load_counters();
+      read_frozen(1);
+      freeze_write(0);
+      cycles(200);
+      check_counters();
+      for (int i = 0; i < COUNTERS; i++)
+        if (model.events[i] != counted[i] || model.frozen_events[i] == frozen[i])
+          fail($sformatf("bench: counter at %02h had %0d events counted and %0d held while frozen",
+                         REG_DIRECT_RECORDS + 4 * i, model.events[i] - counted[i],
+                         model.frozen_events[i] - frozen[i]));
+      void'(send(DIRECT, TRADE, fresh_key(), now_time));
+      wait_sent();
+      cycles(8);
+      csr_read(REG_DIRECT_RECORDS, value);
+      if (value !== 32'(model.counter[0]) || model.counter[0] != longint'(frozen_value[0]) + 1)
+        fail($sformatf("DIRECT_RECORDS read %0d after the first record since FREEZE was cleared, expected %0d",
+                       value, longint'(frozen_value[0]) + 1));
+      load_counters();
+      check_counters();
+    endtask
+
+    // FREEZE set and cleared while both feeds deliver, with every counter moved while frozen and
+    // again after. The counters are read twice in traffic while frozen, and once more after a clear
+    // of some of them.
+    task automatic freeze_in_traffic();
+      longint counted[COUNTERS];
+      longint frozen[COUNTERS];
+      for (int trial = 0; trial < 3; trial++) begin
+        logic [31:0] clear;
+        logic [3:0] strobe;
+        frozen = model.frozen_events;
+        traffic(400, 20);
+        cycles($urandom_range(60, 240));
+        freeze_write(1);
+        if (queued(DIRECT) + queued(CONSOLIDATED) == 0)
+          fail("bench: traffic over before FREEZE was set");
+        load_counters();
+        traffic(600, 20);
+        cycles(40);
+        read_frozen(0);
+        read_frozen(1);
+
+        // a clear while frozen: bit 0, the even counters, the odd ones
+        clear = trial == 0 ? 32'h1 : trial == 1 ? 32'h0000_02AA : 32'h0000_0554;
+        strobe = trial == 0 ? 4'b0001 : 4'b0011;
+        csr_write(REG_COUNTER_CLEAR, clear | ($urandom & 32'hFFFF_F800), strobe);
+        read_frozen(0);
+        read_frozen(1);
+        if (queued(DIRECT) + queued(CONSOLIDATED) == 0)
+          fail("bench: traffic over before the frozen counters were read");
+        for (int i = 0; i < COUNTERS; i++)
+          if ((clear[0] || clear[i + 1]) && frozen_value[i] != 0)
+            fail($sformatf("counter at %02h read %0d after a clear while frozen", REG_DIRECT_RECORDS + 4 * i,
+                           frozen_value[i]));
+
+        traffic(400, 20);
+        freeze_write(0);
+        if (queued(DIRECT) + queued(CONSOLIDATED) == 0)
+          fail("bench: traffic over before FREEZE was cleared");
+        counted = model.events;
+        load_counters();
+        check_counters();
+        for (int i = 0; i < COUNTERS; i++)
+          if (model.frozen_events[i] == frozen[i] || model.events[i] == counted[i])
+            fail($sformatf("bench: counter at %02h had no event while frozen or none after", REG_DIRECT_RECORDS + 4 * i));
+      end
+    endtask
+
     // RUN 10: REGISTERS
     task automatic test_registers();
       logic [31:0] value;
@@ -2676,6 +2879,7 @@
         csr_write(address | 8'($urandom_range(3)), data, 4'($urandom_range(15)));
         csr_read(address | 8'($urandom_range(3)), value);
       end
+      csr_write(REG_CONTROL, CONTROL_RESET);
       csr_write(REG_WINDOW, 32'hFFFF_FFFF);
       expect_register(REG_WINDOW, 32'h000F_FFFF);
       csr_write(REG_WINDOW, 32'h0000_0000, 4'b0100);
@@ -2771,6 +2975,10 @@
       clear_with_bit_zero();
       clear_in_traffic();
       clear_after_cfg_reset();
+      freeze_strobes();
+      freeze_enables();
+      freeze_quiet();
+      freeze_in_traffic();
 
       // a feed disabled with records queued in a bank, WINDOW written in traffic, the feed enabled again
       traffic(600, 0, 2, 8'h01, 0, 0, 4);
@@ -2951,6 +3159,312 @@
       drain();
     endtask
 
+    // COUNTER LATENCIES
+    // Reads of one counter follow each other every three cfg_clk cycles while its events are let
+    // through one at a time, seven edges apart (thirteen for a restart), so that they meet the
+    // reads at every phase. A read takes its value at the cfg_clk edge after its address handshake
+    // and misses a change at that edge. Every latency below LATENCY_TRIES is tried against every
+    // read: the interface note's must fit them all, and over the sweep of all counters no other may.
+    localparam int LATENCY_TRIES = 8;
+    bit latency_fits[3][LATENCY_TRIES];     // records and heartbeats, beats, clears
+    bit freeze_fits[2][2][LATENCY_TRIES];   // FREEZE cleared or set, against records and heartbeats or beats
+    bit freeze_seen[2][2][3];               // events one edge before, at and after the FREEZE edge
+
+    function automatic int event_class(int index);
+      return index >= 2 && index <= 5 ? 1 : 0;
+    endfunction
+
+    function automatic int event_latency(int index);
+      return event_class(index) == 1 ? BEAT_LATENCY : RECORD_LATENCY;
+    endfunction
+
+    function automatic void watch(int index);
+      model.watch_index = index;
+      model.watch_edges.delete();
+      model.watch_counted.delete();
+    endfunction
+
+    // the value that a read with its address handshake at the edge takes, for counted events that
+    // change the counter latency edges after their logged edges
+    function automatic longint value_seen(longint base, longint address_edge, int latency);
+      longint value;
+      value = base;
+      foreach (model.watch_edges[k])
+        if (model.watch_counted[k] && model.watch_edges[k] + latency <= address_edge + 1)
+          value++;
+      return value;
+    endfunction
+
+    function automatic string fitting(bit fits[LATENCY_TRIES]);
+      string text;
+      text = "";
+      for (int latency = 0; latency < LATENCY_TRIES; latency++)
+        if (fits[latency])
+          text = {text, text == "" ? "" : " ", $sformatf("%0d", latency)};
+      return text == "" ? "none" : text;
+    endfunction
+
+    // one record or heartbeat from the paused feed (three heartbeats for a restart), or one beat
+    // from the stalled result port
+    task automatic release_event(int index);
+      int source;
+      int target;
+      if (event_class(index) == 1) begin
+        ready_low_until = edge_count + 1;
+        @(negedge core_clk);
+        ready_low_until = edge_count + 1000000;
+        return;
+      end
+      source = index % 2;
+      target = queued(source) - (index >= 8 ? 3 : 1);
+      feed_pause[source] = 0;
+      while (queued(source) > target)
+        @(negedge core_clk);
+      feed_pause[source] = 1;
+    endtask
+
+    task automatic latency_sweep(int index);
+      int length;
+      int spacing;
+      int reads[$];
+      longint base;
+      longint start;
+      logic [7:0] address;
+      address = REG_DIRECT_RECORDS + 8'(4 * index);
+      length = index == 3 ? 2 * banks : index >= 8 ? 4 : 10;
+      spacing = index >= 8 ? 13 : 7;
+      watch(index);
+      base = model.counter[index];
+      prepare_events(index, length);
+      for (int k = 0; k < (length * spacing + 60) / 6; k++)
+        reads.push_back(start_read(address));
+      cycles(12);
+      start = edge_count;
+      for (int k = 0; k < length; k++) begin
+        while (edge_count < start + k * spacing)
+          @(negedge core_clk);
+        release_event(index);
+      end
+      foreach (reads[j]) begin
+        logic [31:0] value;
+        wait_read(reads[j], value);
+      end
+      unwatch();
+      feed_pause = '{0, 0};
+      ready_low_until = 0;
+      if (model.watch_edges.size() != length)
+        fail($sformatf("bench: %0d events of counter at %02h let through, expected %0d", model.watch_edges.size(),
+                       address, length));
+      for (int latency = 0; latency < LATENCY_TRIES; latency++) begin
+        bit fits;
+        fits = 1;
+        foreach (reads[j]) begin
+          csr_status_t status;
+          longint expected;
+          status = read_status[reads[j]];
+          expected = value_seen(base, status.address_edge, latency);
+          if (status.data !== 32'(expected)) begin
+            if (fits && latency == event_latency(index))
+              fail($sformatf("counter at %02h read %0d with its address handshake at edge %0d, expected %0d",
+                             address, status.data, status.address_edge, expected));
+            fits = 0;
+          end
+        end
+        latency_fits[event_class(index)][latency] &= fits;
+      end
+      finish_events();
+      check_counters();
+    endtask
+
+    // A clear of the counter against a stream of reads, at one of the three phases of the write
+    // against the reads.
+    task automatic clear_latency(int index, int phase);
+      int reads[$];
+      int id;
+      longint base;
+      longint complete;
+      logic [7:0] address;
+      address = REG_DIRECT_RECORDS + 8'(4 * index);
+      base = model.counter[index];
+      if (base == 0)
+        fail($sformatf("bench: counter at %02h is zero before its clear", address));
+      for (int k = 0; k < 8; k++)
+        reads.push_back(start_read(address));
+      cycles(12 + 2 * phase);
+      id = start_write(REG_COUNTER_CLEAR, 32'h1 << (index + 1));
+      wait_write(id);
+      foreach (reads[j]) begin
+        logic [31:0] value;
+        wait_read(reads[j], value);
+      end
+      complete = write_status[id].address_edge;
+      for (int latency = 0; latency < LATENCY_TRIES; latency++) begin
+        bit fits;
+        fits = 1;
+        foreach (reads[j]) begin
+          csr_status_t status;
+          longint expected;
+          status = read_status[reads[j]];
+          expected = complete + latency <= status.address_edge + 1 ? 0 : base;
+          if (status.data !== 32'(expected)) begin
+            if (fits && latency == CLEAR_LATENCY)
+              fail($sformatf("counter at %02h read %0d with its address handshake at edge %0d and the clear complete at %0d, expected %0d",
+                             address, status.data, status.address_edge, complete, expected));
+            fits = 0;
+          end
+        end
+        latency_fits[2][latency] &= fits;
+      end
+      check_counters();
+    endtask
+
+    // WRITES AGAINST EVENTS
+    // A train of one counter's events with a write inside it that sets FREEZE, clears it, or
+    // clears the counter. The counter keeps exactly the events that reach it before the edge
+    // FREEZE_LATENCY after the CONTROL write is complete (FREEZE set), or from that edge on
+    // (FREEZE cleared), or after the edge CLEAR_LATENCY after the COUNTER_CLEAR write. The train
+    // starts offset edges before the write, as in the clear against events.
+    localparam int FREEZE_CLEARED = 0;
+    localparam int FREEZE_SET = 1;
+    localparam int CLEARED = 2;
+
+    function automatic bit kept(int mode, longint reach_edge, longint complete, int latency);
+      case (mode)
+        FREEZE_CLEARED: return reach_edge >= complete + latency;
+        FREEZE_SET: return reach_edge < complete + latency;
+        default: return reach_edge > complete + latency;
+      endcase
+    endfunction
+
+    // every event that the watch has seen is settled
+    task automatic unwatch();
+      while (model.waiting_index.size() > 0)
+        @(negedge core_clk);
+      model.watch_index = -1;
+    endtask
+
+    task automatic write_against_train(int index, int offset, int mode);
+      int id;
+      int kind;
+      longint base;
+      longint complete;
+      logic [7:0] address;
+      logic [31:0] value;
+      address = REG_DIRECT_RECORDS + 8'(4 * index);
+      kind = event_class(index);
+      if (mode == FREEZE_CLEARED)
+        csr_write(REG_CONTROL, 32'h7);
+      watch(index);
+      base = model.counter[index];
+      prepare_events(index, index == 3 ? 2 * banks : index >= 8 ? 4 : 10);
+      @(negedge core_clk);
+      while (cfg_clk !== 1'b1)
+        @(negedge core_clk);
+      cycles(offset % 2);
+      start_events(index);
+      cycles(offset);
+      id = mode == CLEARED ? start_write(REG_COUNTER_CLEAR, 32'h1 << (index + 1)) :
+           start_write(REG_CONTROL, mode == FREEZE_SET ? 32'h7 : 32'h3);
+      wait_write(id);
+      finish_events();
+      unwatch();
+      complete = write_status[id].address_edge;
+      csr_read(address, value);
+      if (value !== 32'(model.counter[index]))
+        fail($sformatf("counter at %02h read %0d after a write complete at edge %0d in a train of its events, expected %0d",
+                       address, value, complete, model.counter[index]));
+      for (int latency = 0; latency < LATENCY_TRIES; latency++) begin
+        longint counted;
+        counted = mode == CLEARED ? 0 : base;
+        foreach (model.watch_edges[k])
+          if (kept(mode, model.watch_edges[k] + event_latency(index), complete, latency))
+            counted++;
+        if (mode == CLEARED)
+          latency_fits[2][latency] &= value === 32'(counted);
+        else
+          freeze_fits[mode][kind][latency] &= value === 32'(counted);
+      end
+      foreach (model.watch_edges[k]) begin
+        longint distance;
+        distance = model.watch_edges[k] + event_latency(index) - complete - FREEZE_LATENCY;
+        if (mode != CLEARED && distance >= -1 && distance <= 1)
+          freeze_seen[mode][kind][distance + 1] = 1;
+      end
+      if (trace)
+        $display("TRACE write %0d against train: counter %0d offset %0d complete at edge %0d, %0d of %0d events kept",
+                 mode, index, offset, complete, value - (mode == CLEARED ? 0 : base), model.watch_edges.size());
+      if (mode == FREEZE_SET)
+        csr_write(REG_CONTROL, CONTROL_RESET);
+      check_counters();
+    endtask
+
+    function automatic int open_count(bit fits[LATENCY_TRIES]);
+      int count;
+      count = 0;
+      foreach (fits[latency])
+        count += fits[latency];
+      return count;
+    endfunction
+
+    task automatic counter_latencies();
+      string names[3];
+      names = '{"records and heartbeats", "beats", "COUNTER_CLEAR writes"};
+      for (int latency = 0; latency < LATENCY_TRIES; latency++) begin
+        for (int c = 0; c < 3; c++)
+          latency_fits[c][latency] = 1;
+        for (int mode = 0; mode < 2; mode++)
+          for (int c = 0; c < 2; c++) begin
+            freeze_fits[mode][c][latency] = 1;
+            if (latency < 3)
+              freeze_seen[mode][c][latency] = 0;
+          end
+      end
+      drain();
+      check_counters();
+
+      // reads against single events and clears, with FREEZE at 0
+      for (int index = 0; index < COUNTERS; index++) begin
+        latency_sweep(index);
+        clear_latency(index, index % 3);
+      end
+
+      // trains against FREEZE set, FREEZE cleared and a clear of the counter
+      for (int index = 0; index < COUNTERS; index++) begin
+        int first;
+        int last;
+        first = index >= 8 ? 3 : 0;
+        last = index == 3 ? 1 : index >= 8 ? 8 : index >= 6 ? 5 : 3;
+        for (int offset = first; offset <= last; offset++)
+          for (int mode = 0; mode < 3; mode++)
+            write_against_train(index, offset, mode);
+      end
+
+      for (int c = 0; c < 3; c++) begin
+        $display("NOTE counter latency of %s, edges that fit: %s", names[c], fitting(latency_fits[c]));
+        if (open_count(latency_fits[c]) > 1)
+          fail($sformatf("bench: the reads and trains leave more than one latency of %s open", names[c]));
+      end
+      for (int mode = 0; mode < 2; mode++)
+        for (int c = 0; c < 2; c++) begin
+          string action;
+          action = "cleared";
+          if (mode == FREEZE_SET)
+            action = "set";
+          $display("NOTE FREEZE %s against %s, edges from the write that fit: %s", action, names[c],
+                   fitting(freeze_fits[mode][c]));
+          if (open_count(freeze_fits[mode][c]) > 1)
+            fail($sformatf("bench: the trains leave more than one FREEZE edge open against %s", names[c]));
+          if (!freeze_fits[mode][c][FREEZE_LATENCY])
+            fail($sformatf("FREEZE %s does not act on %s %0d edges after the write", action, names[c],
+                           FREEZE_LATENCY));
+          for (int k = 0; k < 3; k++)
+            if (!freeze_seen[mode][c][k])
+              fail($sformatf("bench: no train put one of its %s %0d edges from the edge at which FREEZE %s acts",
+                             names[c], k - 1, action));
+        end
+      drain();
+    endtask
+
     // RUN 11: DESIGN REVIEW CASES
     task automatic test_review();
       int window;
@@ -3174,18 +3688,20 @@
           source = $urandom_range(1);
           wait_sent();
           feed_pause[source] = 1;
-          csr_write(REG_CONTROL, 32'(1 << (1 - source)));
+          csr_write(REG_CONTROL, 32'(1 << (1 - source)) | (model.control() & FREEZE));
           for (int i = 0; i < 40; i++)
             void'(send(1 - source, random_kind(), random_key(), now_time + i / 4));
           now_time += 10;
           wait_sent();
-          csr_write(REG_CONTROL, 32'h3);
+          csr_write(REG_CONTROL, 32'h3 | (model.control() & FREEZE));
           feed_pause[source] = 0;
           traffic($urandom_range(50, 300));
           wait_sent();
         end else if (choice == 14) begin
           traffic($urandom_range(200, 600));
           cycles($urandom_range(20, 300));
+          if (model.control()[2])
+            read_frozen(0);
           core_reset($urandom_range(4, 12));
           wait_ready();
           prime();
@@ -3195,10 +3711,14 @@
           logic [31:0] value;
           traffic($urandom_range(200, 600));
           cycles($urandom_range(20, 100));
+          if (model.control()[2])
+            read_frozen(0);
           id = start_read(8'(4 * $urandom_range(15)), $urandom_range(0, 40));
           cycles($urandom_range(0, 12));
           cfg_reset($urandom_range(4, 8));
           wait_read(id, value);
+          if (model.control()[2])
+            read_frozen(1);
           wait_sent();
         end else if (choice == 16) begin
           wait_quiet();
@@ -3222,6 +3742,8 @@
           drain();
           check_counters();
           csr_write(REG_COUNTER_CLEAR, 32'h1);
+          if ($urandom_range(1))
+            freeze_write(!model.control()[2]);
         end
       end
       finish_run();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -132,7 +132,8 @@
                           phases of the cycle count. Then the same with every row of the bank
                           holding an entry that expires during the probes. Prints
                           ``FIGURE match_latency_cycles N`` over probes with no other beat in
-                          the merge, and fails above 10.
+                          the merge, and fails above 10. Then the counter latencies and the
+                          edge at which FREEZE acts (Release 1.4 bench).
 ``+test=loaded``          The same probes in bank 0 with traffic in the other banks. Prints
                           ``loaded_match_latency_cycles N``.
 ``+test=reset_core``      A core reset in traffic with results waiting, then a register write
@@ -513,3 +514,212 @@
   interface note. A latency one edge longer or shorter only moves each trial's count by one,
   which the check and the model's 16-edge range both accept. The directed simulation that
   measured the note's latencies is kept outside the repository.
+
+Release 1.4 bench
+-----------------
+
+Release 1.4 adds FREEZE as CONTROL bit 2 and raises REVISION to 2 (Hoarfrost-FRC interface,
+Registers). While FREEZE is 1 no counter counts, and an event that it held is never counted later.
+A COUNTER_CLEAR write and a core reset still clear the counters, a core reset also clears FREEZE,
+and a cfg reset leaves it as it is. The change is a metal-only ECO on release 1.3, so the bench
+for it is ``eco/tb.patch`` on this folder, which ``make eco-src`` applies in ``build/eco/src``
+and ``make eco-bench`` runs. Release 1.3's bench is this folder without the patch.
+
+The model takes the change as follows:
+
+- CONTROL has three bits and still resets to 0x3. A write under strobe 0 writes all three, so a
+  write of 0x4 sets FREEZE and disables both feeds. Software sets FREEZE by a read-modify-write.
+- Every INFO read must give REVISION 2 (0x46520206 at six banks).
+- Each event is counted at the edge at which it reaches its counter: two edges after the edge
+  that accepts a record or heartbeat, one after the edge that transfers a beat. FREEZE holds
+  the counters from the second ``core_clk`` edge after the ``cfg_clk`` edge at which the CONTROL
+  write is complete, and a write that clears it lets them count from the same edge. The model
+  decides each event against the FREEZE value of its counter edge, so counters of a quiet or
+  frozen design are compared exactly. The 16-edge margin of a clear in traffic stays.
+
+Counter timing
+~~~~~~~~~~~~~~
+
+The interface note's counter latencies (Register access) were measured in a directed simulation
+that was not kept. The ``latency`` run now measures them and the FREEZE edge in every run, and
+fails when they differ from the figures below.
+
+For each counter a stream of reads of that counter runs every three ``cfg_clk`` cycles while its
+events are let through one at a time, seven edges apart (thirteen for a restart), so that the
+events meet the reads at both phases of ``cfg_clk``. The events are 10 records, heartbeats out of
+sequence, matches, evictions or gaps out of sequence, 12 gap expired beats, or 4 restarts, from a
+paused feed or a stalled result port as in the clear against events. A read takes its value at
+the ``cfg_clk`` edge after its address handshake, so each read rules in or out every latency from
+0 to 7 edges. The note's latency must fit every read of the counter, and over all counters no
+other may fit. A clear of each counter then runs against the same stream of reads.
+
+Reads alone cannot tell a clear that acts one edge after the write from one that acts at the
+write's own edge, since both fall between the same two reads. The trains settle it: each counter
+gets the trains and offsets of the clear against events (46 in all), each once with a CONTROL
+write that sets FREEZE, once with one that clears it and once with a COUNTER_CLEAR of that
+counter inside. The counter must end with exactly the events that reached it before the FREEZE
+edge, from it on, or after the clear's edge. Over all trains only the figures below may fit, and
+for each kind of event some train must put one event one edge before the FREEZE edge, one at it
+and one after it.
+
+==================================  =========  ==================================================
+Event                               Latency    Meaning
+==================================  =========  ==================================================
+record or heartbeat                 2          to the counter edge, from the accepting edge
+result beat                         1          to the counter edge, from the transfer edge
+COUNTER_CLEAR write                 1          to the counter edge, from the complete write
+CONTROL write setting FREEZE        2          to the first edge at which no event is counted
+CONTROL write clearing FREEZE       2          to the first edge at which events count again
+==================================  =========  ==================================================
+
+In terms of the events, with W the ``cfg_clk`` edge at which the CONTROL write is complete, a
+write that sets FREEZE holds every record or heartbeat accepted at edge W or later and every beat
+transferred at W + 1 or later, and the ones before still count. A write that clears FREEZE lets
+the same events count again. FREEZE therefore acts one edge after a clear written at the same
+edge. These figures are from the ``latency`` run of seed 1 on the release 1.4 RTL (``make
+eco-bench``), whose lines are::
+
+    NOTE counter latency of records and heartbeats, edges that fit: 2
+    NOTE counter latency of beats, edges that fit: 1
+    NOTE counter latency of COUNTER_CLEAR writes, edges that fit: 1
+    NOTE FREEZE cleared against records and heartbeats, edges from the write that fit: 2
+    NOTE FREEZE cleared against beats, edges from the write that fit: 2
+    NOTE FREEZE set against records and heartbeats, edges from the write that fit: 2
+    NOTE FREEZE set against beats, edges from the write that fit: 2
+
+The first three lines are the same on the release 1.3 RTL, so its table still holds with FREEZE
+at 0.
+
+New checks
+~~~~~~~~~~
+
+==================  ======================  ====================================================
+Run                 Check                   What it does
+==================  ======================  ====================================================
+``latency``         counter latencies       Reads of each counter against single events, and a
+                                            clear of each counter against reads, as above.
+``latency``         writes against events   The 138 trains above, with the counter read
+                                            exactly after each.
+``registers``       FREEZE under strobes    From FREEZE at 0 and at 1, a write of the other
+                                            value under each of the 16 strobes. With strobe 0
+                                            CONTROL takes bits 2:0 of the data, without it
+                                            CONTROL stays as it was whatever the data. Traffic
+                                            after each write is counted or held as CONTROL
+                                            says.
+``registers``       read-modify-write       CONTROL read as 0x3 and written back with FREEZE in
+                                            traffic: both feeds go on accepting and keep their
+                                            watermarks (a cleared one would make the next
+                                            record a gap out of sequence, which the model does
+                                            not expect). Then 0x00000004 under strobe 0: CONTROL
+                                            reads 0x4, no record is taken in 400 cycles, and
+                                            both watermarks are cleared.
+``registers``       frozen while quiet      Every counter is moved while frozen. The counters
+                                            hold, and still hold 200 cycles after FREEZE is
+                                            cleared. The first record after that adds one.
+``registers``       FREEZE in traffic       Three trials. FREEZE is set in traffic, every
+                                            counter is moved while frozen, and every counter is
+                                            read twice while traffic goes on and must not move.
+                                            A clear while frozen follows (bit 0, then the even
+                                            counters, then the odd ones, with random bits 31:11),
+                                            and the counters are read twice more. FREEZE is
+                                            cleared in traffic and every counter moved again.
+                                            Each counter must see held events and counted ones.
+``reset_core``      core reset, frozen      In traffic. CONTROL reads 0x3 after it, every
+                                            counter is zero, and traffic after it is counted.
+``reset_cfg``       cfg reset, frozen       In traffic. Traffic goes on, CONTROL reads 0x7
+                                            after it, and the counters do not move through it
+                                            or after it until FREEZE is cleared.
+``random``          FREEZE toggled          Each counter check of the run toggles FREEZE by a
+                                            read-modify-write with a chance of one half, and
+                                            the run's CONTROL writes keep it. While it is set,
+                                            the counters are read before each core reset and
+                                            on both sides of each cfg reset.
+all                 INFO                    Every INFO read, with REVISION 2.
+==================  ======================  ====================================================
+
+Every run prints ``SUMMARY held_by_freeze N``, the events that FREEZE kept from their counters.
+In ``make eco-bench`` these were 669 in ``reset_core``, 4,479 in ``reset_cfg``, 1,112 in
+``latency``, 7,030 in ``registers``, 9,537 in ``random`` and none in the other runs.
+
+Release 1.3's bench on the new RTL
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Release 1.3's bench, run on the patched copy's RTL (sign-off's bench check of
+``signoff/frc_eco2.toml`` before ``eco/tb.patch`` existed), fails all twelve runs on the INFO
+read at edge 27 (19 in ``reset_min``), ``INFO read 46520206, expected 46520108``. Run in the
+simulator as in Running, its ``registers`` run also fails the INFO reads at edges 403, 795 and
+1681, and nothing else. Its mask of CONTROL is 0x3, so it does not see bit 2.
+
+The patched bench on other RTL
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+We ran the patched bench on the RTL of release 1.3 and on hand-made copies of the patched RTL,
+kept outside the repository, in the simulator as in Running. Every copy fails:
+
+=====================================================  ===============================================
+RTL                                                    Runs that fail
+=====================================================  ===============================================
+release 1.3                                            all twelve on INFO, and ``latency``,
+                                                       ``registers``, ``reset_core`` and ``reset_cfg``
+                                                       on FREEZE
+FREEZE left out of the counters' clock gate enables    ``latency``, ``registers``, ``reset_core``,
+                                                       ``reset_cfg`` and ``random``
+REVISION left at 1                                     all twelve
+FREEZE taken from a register one edge later            ``latency`` and ``registers``
+bit 2 of a CONTROL write taken without strobe 0        ``registers``
+FREEZE left out of the core reset                      ``reset_core``
+=====================================================  ===============================================
+
+The first errors of the ``latency`` run on the copy without FREEZE in the gates and on the copy
+one edge late, and of the ``registers`` run on the copy that ignores strobe 0 for bit 2, were::
+
+    ERROR edge 22831: counter at 10 read 82 after a write complete at edge 22757 in a train of its events, expected 80
+    ERROR edge 22831: counter at 10 read 79 after a write complete at edge 22757 in a train of its events, expected 80
+    ERROR edge 1019: read of 00 gave 00000007, expected 00000003
+
+On release 1.3 the counter latency sweeps pass with FREEZE at 0, and CONTROL reads 0x3 where
+0x7 was written.
+
+Results
+~~~~~~~
+
+================  =====================================================================
+Check             release 1.4, patched copy
+================  =====================================================================
+bench (12 runs)   pass, 8.53 to 11.14 s of simulation (6.29 and 6.42 s for release 1.3)
+lines             100 % (523 of 523)
+branches          99.6 % (255 of 256, the else at line 138 of ``frc_bank_horizon``)
+mutants, all      28 of 30, one proved equivalent and one set aside
+mutants, control  18 of 20
+================  =====================================================================
+
+The bench figures are the sum of the runs' CPU times in four runs of ``make eco-bench``, and
+those of release 1.3's bench on its own RTL in two runs of ``make bench``. They move with the
+machine's load, which other work kept high. The coverage is from ``signoff run
+signoff/frc_eco2.toml -j 4 --only coverage`` and the mutants from ``make eco-mutants`` with
+``-j 4``. The ``latency`` run went from 6,465 to 120,105 edges, ``registers`` from 40,533 to
+68,577, ``reset_core`` from 4,463 to 6,557 and ``reset_cfg`` from 4,061 to 6,667. ``random`` ends
+at 62,999 edges instead of 65,381, because its FREEZE writes draw from the random stream.
+
+The draw holds the same four survivors as release 1.3's, all in the bank, which the ECO leaves as
+it is. formal/README.rst gives their proofs of equivalence, and ``make formal`` was not run again
+for the patched copy. No mutant of the draw lies in the FREEZE logic. A second draw
+(``--seed 2``) caught 27 of 30 and 19 of 20. Its one mutant in the FREEZE logic, the FREEZE
+register stuck at 0, fails ``reset_core``. Its four survivors are outside the change and were not
+analysed: ``spare_age`` of the merge's input 1 stuck at 1, bit 5 of a bank's ``clear_row``
+inverted, bit 0 of a queue's ``count`` stuck at 0 in its room test, and bit 1 of a bank's
+``age_timer`` increment stuck at 1.
+
+The patched bench also passed the ``latency``, ``registers``, ``reset_core``, ``reset_cfg`` and
+``random`` runs with seeds 2 to 5 and a random start state (``+verilator+rand+reset+2``). The
+gate-level runs of sign-off were not made for the patched copy.
+
+Limits of the release 1.4 checks:
+
+- The model takes FREEZE from the register history as written, and does not open the
+  alternative values that a write straddling a core reset leaves for reads. No run writes
+  CONTROL across a core reset, so that case is not checked.
+- Records and heartbeats are taken as one kind of event, and so are the four kinds of beat. A
+  latency that only one counter got wrong still fails that counter's reads, but the sweep that
+  rules out the other latencies is over the whole kind.
+- The counter timing is measured at the default clock periods only.
