--- a/tb/frc_tb_pkg.sv
+++ b/tb/frc_tb_pkg.sv
@@ -37,6 +37,7 @@
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0003;
   localparam logic [31:0] WINDOW_RESET = 32'h0000_0400;
   localparam logic [31:0] LEAD_LIMIT_RESET = 32'h0010_0000;
+  localparam logic [3:0]  REVISION = 4'd1;
 
   // config registers kept with a history: CONTROL, WINDOW, LEAD_LIMIT
   // No unpacked array of queues is used here or in the bench: Verilator 5.046 loses queue
@@ -46,6 +47,11 @@
   // counters in address order from DIRECT_RECORDS
   localparam int COUNTERS = 10;
 
+  // The ports do not show how long an accepted record or a transferred beat takes to reach its
+  // counter. A counter cleared in traffic may therefore still count events up to this many edges
+  // before its clear, and may lose one in the clear's own edge.
+  localparam int CLEAR_MARGIN = 16;
+
   // TYPES
   typedef struct {
     int           id;
@@ -218,6 +224,10 @@
     endcase
   endfunction
 
+  function automatic logic [31:0] info_value(int banks);
+    return {16'h4652, 4'd0, REVISION, 4'd0, 4'(banks)};
+  endfunction
+
   function automatic logic [31:0] config_reset(int index);
     case (index)
       0: return CONTROL_RESET;
@@ -240,6 +250,12 @@
     bit alternative_open[CONFIG_REGISTERS];
     logic [31:0] alternative[CONFIG_REGISTERS];
     longint counter[COUNTERS];
+    longint events[COUNTERS];         // counted events, never cleared
+    longint counter_recent[COUNTERS][CLEAR_MARGIN + 1];   // edges of each counter's latest events
+    int     counter_next[COUNTERS];
+    longint clear_edge[COUNTERS];
+    int     counter_above[COUNTERS];   // events cleared here that the design may count after its clear
+    int     counter_below[COUNTERS];   // events counted here that the design may have cleared
 
     // event time of each feed
     bit     mark_valid[2];
@@ -293,6 +309,11 @@
       epoch_valid.push_back(0);
       latency_edge = -1;
       prior_edge = '{-1, -1};
+      for (int i = 0; i < COUNTERS; i++) begin
+        clear_edge[i] = -1000;
+        for (int k = 0; k <= CLEAR_MARGIN; k++)
+          counter_recent[i][k] = -1000;
+      end
     endfunction
 
     function void fail(string message);
@@ -361,12 +382,54 @@
             end
         set_config(index, merged, edge_number);
         update_bound();
-      end else if ({address[7:2], 2'b00} == REG_COUNTER_CLEAR && strobe[0] && data[0]) begin
+      end else if ({address[7:2], 2'b00} == REG_COUNTER_CLEAR) begin
         for (int i = 0; i < COUNTERS; i++)
-          counter[i] = 0;
+          if ((strobe[0] && data[0]) || (strobe[(i + 1) / 8] && data[i + 1]))
+            clear_counter(i, edge_number);
       end
     endfunction
 
+    // COUNTERS
+    function void count(int index);
+      counter[index]++;
+      events[index]++;
+      counter_recent[index][counter_next[index]] = now;
+      counter_next[index] = (counter_next[index] + 1) % (CLEAR_MARGIN + 1);
+      if (now == clear_edge[index])
+        counter_below[index]++;
+    endfunction
+
+    function void clear_counter(int index, longint edge_number);
+      counter[index] = 0;
+      clear_edge[index] = edge_number;
+      counter_below[index] = 0;
+      counter_above[index] = 0;
+      for (int k = 0; k <= CLEAR_MARGIN; k++)
+        if (edge_number - counter_recent[index][k] <= CLEAR_MARGIN &&
+            counter_recent[index][k] < edge_number)
+          counter_above[index]++;
+    endfunction
+
+    function bit counter_ok(int index, logic [31:0] value);
+      return longint'(value) >= counter[index] - counter_below[index] &&
+             longint'(value) <= counter[index] + counter_above[index];
+    endfunction
+
+    function string counter_range(int index);
+      if (counter_below[index] == 0 && counter_above[index] == 0)
+        return $sformatf("%0d", counter[index]);
+      return $sformatf("%0d to %0d", counter[index] - counter_below[index],
+                       counter[index] + counter_above[index]);
+    endfunction
+
+    // a read of a quiet design settles a counter cleared in traffic
+    function void counter_settle(int index, logic [31:0] value);
+      counter[index] = longint'(value);
+      counter_below[index] = 0;
+      counter_above[index] = 0;
+      clear_edge[index] = -1000;
+    endfunction
+
     // value seen by a read with address handshake at edge first and data at edge last
     function bit config_read_ok(int index, logic [31:0] value, longint first, longint last);
       logic [31:0] mask;
@@ -432,7 +495,7 @@
         set_config(i, config_reset(i), edge_number - 1);
       end
       for (int i = 0; i < COUNTERS; i++)
-        counter[i] = 0;
+        counter_settle(i, 0);
       for (int s = 0; s < 2; s++) begin
         mark_valid[s] = 0;
         had_mark[s] = 0;
@@ -523,7 +586,7 @@
         $display("TRACE edge %0d out of sequence on %s at %0h, reference %0h", edge_number,
                  source == DIRECT ? "direct" : "consolidated", t, reference[source]);
       out_of_sequence_total[source]++;
-      counter[source == DIRECT ? 6 : 7]++;
+      count(source == DIRECT ? 6 : 7);
     endfunction
 
     // returns OUT_OF_SEQUENCE, IN_SEQUENCE or FIRST_TIME
@@ -566,7 +629,7 @@
         if (verbose)
           $display("TRACE edge %0d restart of %s at %0h", edge_number,
                    source == DIRECT ? "direct" : "consolidated", t);
-        counter[source == DIRECT ? 8 : 9]++;
+        count(source == DIRECT ? 8 : 9);
         count_out_of_sequence(source, t, edge_number);
         return OUT_OF_SEQUENCE;
       end
@@ -643,7 +706,7 @@
         return;
       end
       accepted_records[r.source]++;
-      counter[r.source == DIRECT ? 0 : 1]++;
+      count(r.source == DIRECT ? 0 : 1);
       bucket = bucket_of(r.key, banks);
       bank = bucket >> 8;
       e = entry_of(r, edge_number);
@@ -762,7 +825,7 @@
       latency_edge = -1;
       bucket = bucket_of(b.key, banks);
       bank = bucket >> 8;
-      counter[2 + b.result]++;
+      count(2 + b.result);
 
       if (b.result == GAP_EXPIRED) begin
         entry_t probe_entry;
--- a/tb/frc_tb.sv
+++ b/tb/frc_tb.sv
@@ -418,8 +418,8 @@
                        model.config_value[index] & config_mask(index)));
       model.config_settle(index, status.data, edge_count);
     end else if (address == REG_INFO) begin
-      if (status.data[31:4] !== 28'h4652_000 || (banks_known && status.data[3:0] !== 4'(banks)))
-        fail($sformatf("INFO read %h, expected %h", status.data, 32'h4652_0000 | banks));
+      if (status.data[31:4] !== info_value(0)[31:4] || (banks_known && status.data[3:0] !== 4'(banks)))
+        fail($sformatf("INFO read %h, expected %h", status.data, info_value(banks)));
     end else if (address == REG_COUNTER_CLEAR || address >= 8'h40) begin
       if (status.data !== 32'h0)
         fail($sformatf("read of %02h gave %h, expected 0", address, status.data));
@@ -1069,9 +1069,11 @@
       logic [31:0] value;
       for (int i = 0; i < COUNTERS; i++) begin
         csr_read(REG_DIRECT_RECORDS + 8'(4 * i), value);
-        if (value !== model.counter[i][31:0])
-          fail($sformatf("counter at %02h read %0d, model %0d", REG_DIRECT_RECORDS + 4 * i, value,
-                         model.counter[i]));
+        if (^value === 1'bx || !model.counter_ok(i, value))
+          fail($sformatf("counter at %02h read %0d, model %s", REG_DIRECT_RECORDS + 4 * i, value,
+                         model.counter_range(i)));
+        else
+          model.counter_settle(i, value);
       end
       csr_read(REG_STATUS, value);
       if (value !== {29'b0, model.mark_valid[CONSOLIDATED], model.mark_valid[DIRECT], 1'b1})
@@ -2235,6 +2237,32 @@
       check_counters();
       traffic(300);
       wait_quiet();
+
+      // An older entry in way 1 is evicted before a younger one in way 0, in every bank. The three
+      // records reach one row in consecutive cycles, so both ways hold forwarded records. Each
+      // triple is offered at another of the 15 phases of the ager's slot, because an age
+      // operation issued between its records hides the comparison, and starts after the last.
+      core_reset(8);
+      wait_ready();
+      prime();
+      wait_sent();
+      t = now_time;
+      for (int bank = 0; bank < banks; bank++)
+        for (int phase = 0; phase < 15; phase++) begin
+          bucket = fresh_bucket_in_bank(bank);
+          t += 100;
+          a = make_record(DIRECT, TRADE, key_in_bucket(bucket), t + 20);
+          b = make_record(DIRECT, TRADE, key_in_bucket(bucket), t + 10);
+          c = make_record(DIRECT, TRADE, key_in_bucket(bucket), t + 30);
+          cycles(phase);
+          enqueue(DIRECT, a);
+          enqueue(DIRECT, b);
+          enqueue(DIRECT, c);
+          wait_quiet();
+          if (!model.holds(a.id) || model.holds(b.id) || !model.holds(c.id))
+            fail($sformatf("eviction of the older entry in way 1 not seen in bank %0d", bank));
+        end
+
       test_cases();
       prime();
       traffic(200);
@@ -2486,6 +2514,130 @@
       finish_run();
     endtask
 
+    // COUNTER CLEARS
+    // Moves every counter at least once: a match, an eviction whose two survivors expire in the
+    // drain, a record out of sequence and a restart on each feed.
+    task automatic load_counters();
+      int bucket;
+      send_pair(TRADE, fresh_key(), now_time, now_time);
+      bucket = fresh_bucket();
+      for (int i = 0; i < 3; i++)
+        void'(send(DIRECT, random_kind(), key_in_bucket(bucket), now_time));
+      wait_sent();
+      disturb();
+      drain();
+    endtask
+
+    // a record out of sequence, then a restart of each feed
+    task automatic disturb();
+      for (int s = 0; s < 2; s++) begin
+        void'(send(s, random_kind(), random_key(), model.reference[s] - 100));
+        heartbeat(s, model.reference[s] + 2 * SPAN);
+        heartbeat(s, model.reference[s] + 2 * SPAN);
+        wait_sent();
+      end
+      wait_quiet();
+    endtask
+
+    function automatic logic [3:0] strobe_of_bit(int position);
+      return 4'b0001 << (position / 8);
+    endfunction
+
+    // Each of bits 1 to 10 with its byte strobe withheld, then given, in rising order and then in
+    // falling order, so that a bit that also clears another counter finds that counter still set.
+    task automatic clear_strobes();
+      for (int pass = 0; pass < 2; pass++) begin
+        load_counters();
+        check_counters();
+        for (int k = 0; k < COUNTERS; k++) begin
+          int index;
+          logic [3:0] own;
+          logic [31:0] data;
+          index = pass == 0 ? k : COUNTERS - 1 - k;
+          own = strobe_of_bit(index + 1);
+          data = (32'h1 << (index + 1)) | (pass == 0 ? 32'h0 : $urandom & 32'hFFFF_F800);
+          if (model.counter[index] == 0)
+            fail($sformatf("bench: counter at %02h is zero before its clear",
+                           REG_DIRECT_RECORDS + 4 * index));
+          csr_write(REG_COUNTER_CLEAR, data, pass == 0 ? ~own : 4'($urandom) & ~own);
+          check_counters();
+          csr_write(REG_COUNTER_CLEAR, data, pass == 0 ? own : 4'hF);
+          check_counters();
+        end
+      end
+    endtask
+
+    // bit 0 beside other bits: its own strobe decides, and bits 31:11 add nothing
+    task automatic clear_with_bit_zero();
+      load_counters();
+      csr_write(REG_COUNTER_CLEAR, 32'h0000_0701, 4'b0010);
+      check_counters();
+      disturb();
+      check_counters();
+      csr_write(REG_COUNTER_CLEAR, 32'hFFFF_FF01, 4'b0001);
+      check_counters();
+      load_counters();
+      csr_write(REG_COUNTER_CLEAR, 32'h0000_0003, 4'b1110);
+      csr_write(REG_COUNTER_CLEAR, 32'hFFFF_F800);
+      check_counters();
+      csr_write(REG_COUNTER_CLEAR, 32'h0000_07FF);
+      check_counters();
+      for (int i = 0; i < COUNTERS; i++)
+        if (model.counter[i] != 0)
+          fail("bench: model counters not cleared by bits 0 to 10");
+    endtask
+
+    // Each counter cleared alone while both feeds deliver, with times out of sequence and a
+    // restart among the records. The other counters must not lose a count.
+    task automatic clear_in_traffic();
+      for (int index = 0; index < COUNTERS; index++) begin
+        int restarting;
+        int id;
+        restarting = index % 2;
+        traffic(150, 0);
+        heartbeat(DIRECT, now_time - 5000);
+        heartbeat(CONSOLIDATED, now_time - 5000);
+        traffic(150, 0);
+        heartbeat(restarting, now_time + 2 * SPAN);
+        heartbeat(restarting, now_time + 2 * SPAN);
+        heartbeat(restarting, now_time);
+        traffic(150, 0);
+        cycles($urandom_range(60, 240));
+        id = start_write(REG_COUNTER_CLEAR, 32'h1 << (index + 1));
+        wait_write(id);
+        if (queued(DIRECT) + queued(CONSOLIDATED) == 0)
+          fail("bench: traffic over before the clear");
+        if (model.outstanding() > 0)
+          drain();
+        else
+          wait_quiet();
+        check_counters();
+      end
+    endtask
+
+    // A clear of one counter in the first cycle after a cfg reset, which leaves the counters
+    // as they were. Then bit 0 alone.
+    task automatic clear_after_cfg_reset();
+      load_counters();
+      check_counters();
+      for (int index = 0; index <= COUNTERS; index++) begin
+        int id;
+        if (index == COUNTERS)
+          disturb();
+        cfg_reset(4);
+        id = index == COUNTERS ? start_write(REG_COUNTER_CLEAR, 32'h1, 4'b0001) :
+             start_write(REG_COUNTER_CLEAR, 32'h1 << (index + 1), strobe_of_bit(index + 1));
+        wait_write(id);
+        if (write_status[id].address_edge - cfg_release_edge > 16)
+          fail($sformatf("COUNTER_CLEAR after the cfg reset accepted only %0d cycles later",
+                         write_status[id].address_edge - cfg_release_edge));
+        check_counters();
+      end
+      for (int i = 0; i < COUNTERS; i++)
+        if (model.counter[i] != 0)
+          fail("bench: model counters not cleared after the cfg resets");
+    endtask
+
     // RUN 10: REGISTERS
     task automatic test_registers();
       logic [31:0] value;
@@ -2493,8 +2645,9 @@
       int id;
       int other;
       longint first;
+      longint release_edge;
       record_t pairs[$];
-      watchdog_edges = 250000;
+      watchdog_edges = 400000;
       start_run();
 
       // reset values, INFO and the unmapped space
@@ -2505,10 +2658,10 @@
       for (int i = 0; i < COUNTERS; i++)
         expect_register(REG_DIRECT_RECORDS + 8'(4 * i), 32'h0);
       expect_register(REG_COUNTER_CLEAR, 32'h0);
-      expect_register(REG_INFO, 32'h4652_0000 | banks);
+      expect_register(REG_INFO, info_value(banks));
       for (int address = 8'h40; address < 256; address += 4)
         expect_register(8'(address), 32'h0);
-      expect_register(8'h3F, 32'h4652_0000 | banks);
+      expect_register(8'h3F, info_value(banks));
 
       // write and read back, whole and byte by byte
       for (int i = 0; i < 24; i++) begin
@@ -2560,7 +2713,7 @@
       expect_register(REG_WINDOW, 32'h0000_0555);
       expect_register(REG_LEAD_LIMIT, 32'h0010_0000);
       expect_register(REG_STATUS, 32'h1);
-      expect_register(REG_INFO, 32'h4652_0000 | banks);
+      expect_register(REG_INFO, info_value(banks));
       for (int i = 0; i < COUNTERS; i++)
         expect_register(REG_DIRECT_RECORDS + 8'(4 * i), 32'h0);
 
@@ -2594,10 +2747,18 @@
       // COUNTER_CLEAR
       csr_write(REG_COUNTER_CLEAR, 32'h0);
       csr_write(REG_COUNTER_CLEAR, 32'h1, 4'b1110);
-      csr_write(REG_COUNTER_CLEAR, 32'hFFFF_FFFE);
+      csr_write(REG_COUNTER_CLEAR, 32'hFFFF_F800);
       check_counters();
       if (model.counter[0] == 0)
         fail("bench: counters are zero before COUNTER_CLEAR");
+      csr_write(REG_COUNTER_CLEAR, 32'hFFFF_FFFE);
+      check_counters();
+      for (int i = 0; i < COUNTERS; i++)
+        if (model.counter[i] != 0)
+          fail("bench: model counters not cleared by bits 1 to 10");
+      traffic(100);
+      wait_quiet();
+      check_counters();
       csr_write(REG_COUNTER_CLEAR, 32'h1);
       check_counters();
       for (int i = 0; i < COUNTERS; i++)
@@ -2606,6 +2767,10 @@
       traffic(100);
       wait_quiet();
       check_counters();
+      clear_strobes();
+      clear_with_bit_zero();
+      clear_in_traffic();
+      clear_after_cfg_reset();
 
       // a feed disabled with records queued in a bank, WINDOW written in traffic, the feed enabled again
       traffic(600, 0, 2, 8'h01, 0, 0, 4);
@@ -2624,9 +2789,17 @@
       traffic(300);
       wait_quiet();
 
-      // a feed starting late after a core reset
+      // a feed starting late after a core reset, with a clear of every counter in the first cycle
+      // after the reset
       core_reset(8);
+      release_edge = edge_count;
+      id = start_write(REG_COUNTER_CLEAR, 32'h0000_07FE);
+      wait_write(id);
+      if (write_status[id].address_edge - release_edge > 16)
+        fail($sformatf("COUNTER_CLEAR after the core reset accepted only %0d cycles later",
+                       write_status[id].address_edge - release_edge));
       wait_ready();
+      check_counters();
       first = accepted_total[DIRECT];
       for (int i = 0; i < 16; i++)
         pairs.push_back(send(DIRECT, random_kind(), random_key(), now_time + i));
@@ -2643,6 +2816,141 @@
       finish_run();
     endtask
 
+    // CLEAR AGAINST EVENTS
+    // A train of events of one counter, with a clear of that counter alone committed inside it.
+    // The counter starts from at least one count, so an event that won over the clear in its cycle
+    // would leave more than the train's own events, which the model's range does not allow.
+    record_t train_records[$];
+
+    // records or heartbeats out of sequence on one feed, each lower than the last so that none is
+    // a restart
+    function automatic void stale_records(int source, int length, int kind = TRADE);
+      longint t;
+      t = model.reference[source] - 100;
+      for (int k = 0; k < length; k++)
+        void'(send(source, kind, key_in_bank(k % banks), t - k));
+    endfunction
+
+    // restarts of one feed, each followed by a first time at the other feed's reference time
+    function automatic void restarts(int source, int length);
+      longint floor_value;
+      floor_value = model.reference[1 - source];
+      for (int k = 0; k < length; k++) begin
+        heartbeat(source, floor_value + 2 * SPAN);
+        heartbeat(source, floor_value + 2 * SPAN);
+        heartbeat(source, floor_value);
+      end
+    endfunction
+
+    // Records wait at a paused feed, and beats at a stalled result port, until the train starts.
+    task automatic prepare_events(int index, int length);
+      int source;
+      source = index % 2;
+      train_records.delete();
+      if (index < 2 || index > 5) begin
+        // a time in sequence first, so that the train's first time out of sequence is no restart
+        heartbeat(source, model.reference[source]);
+        wait_sent();
+        feed_pause[source] = 1;
+        if (index >= 8)
+          restarts(source, length);
+        else if (index >= 6)
+          stale_records(source, length, HEARTBEAT);
+        else
+          for (int k = 0; k < length; k++)
+            train_records.push_back(send(source, random_kind(), key_in_bank(k % banks), now_time));
+        return;
+      end
+      ready_low_until = edge_count + 1000000;
+      cycles(4);
+      case (index)
+        2: for (int k = 0; k < length; k++)
+             send_pair(random_kind(), key_in_bank(k % banks), now_time, now_time);
+        3: begin
+          int bucket;
+          for (int k = 0; k < length; k++) begin
+            if (k % 2 == 0)
+              bucket = (k / 2 % banks) * 256 + $urandom_range(255);
+            train_records.push_back(send(DIRECT, random_kind(), key_in_bucket(bucket), now_time));
+          end
+          wait_sent();
+          advance(now_time + model.window() + 64);
+        end
+        4: for (int k = 0; k < length; k++) begin
+          int bucket;
+          bucket = (k % banks) * 256 + $urandom_range(255);
+          for (int i = 0; i < 3; i++)
+            train_records.push_back(send(DIRECT, random_kind(), key_in_bucket(bucket), now_time));
+        end
+        default: stale_records(DIRECT, length);
+      endcase
+      wait_sent();
+      // the ager moves E within 4,096 cycles and visits the row within as many again
+      cycles(index == 3 ? 3 * 4096 : 60);
+    endtask
+
+    function automatic void start_events(int index);
+      if (index < 2 || index > 5)
+        feed_pause = '{0, 0};
+      else
+        ready_low_until = edge_count + 1;
+    endfunction
+
+    task automatic finish_events();
+      wait_sent();
+      wait_quiet();
+      foreach (train_records[i])
+        if (model.holds(train_records[i].id))
+          void'(send(1 - train_records[i].source, train_records[i].kind, train_records[i].key, now_time));
+      wait_quiet();
+    endtask
+
+    // The clear starts at a cfg_clk edge, so it commits at a fixed edge after that, and the train
+    // starts offset edges before the clear does.
+    task automatic clear_against_train(int index, int offset);
+      int id;
+      longint events_before;
+      if (model.counter[index] == 0) begin
+        prepare_events(index, 1);
+        start_events(index);
+        finish_events();
+      end
+      prepare_events(index, index == 3 ? 2 * banks : index >= 8 ? 4 : 10);
+      events_before = model.events[index];
+      @(negedge core_clk);
+      while (cfg_clk !== 1'b1)
+        @(negedge core_clk);
+      cycles(offset % 2);
+      start_events(index);
+      cycles(offset);
+      id = start_write(REG_COUNTER_CLEAR, 32'h1 << (index + 1));
+      wait_write(id);
+      finish_events();
+      check_counters();
+      if (trace)
+        $display("TRACE clear against train: counter %0d offset %0d read %0d of %0d events", index,
+                 offset, model.counter[index], model.events[index] - events_before);
+      if (model.counter[index] == 0 || model.counter[index] >= model.events[index] - events_before)
+        fail($sformatf("bench: the clear of counter at %02h at offset %0d fell outside its train (%0d of %0d left)",
+                       REG_DIRECT_RECORDS + 4 * index, offset, model.counter[index],
+                       model.events[index] - events_before));
+    endtask
+
+    // Each sweep of offsets is longer than the spacing of its train's events, so that for one
+    // offset the clear meets an event in its own cycle.
+    task automatic clear_against_events();
+      drain();
+      for (int index = 0; index < COUNTERS; index++) begin
+        int first;
+        int last;
+        first = index >= 8 ? 3 : 0;
+        last = index == 3 ? 1 : index >= 8 ? 8 : index >= 6 ? 5 : 3;
+        for (int offset = first; offset <= last; offset++)
+          clear_against_train(index, offset);
+      end
+      drain();
+    endtask
+
     // RUN 11: DESIGN REVIEW CASES
     task automatic test_review();
       int window;
@@ -2814,6 +3122,7 @@
       traffic(300);
       wait_quiet();
       busy_bank_expiry();
+      clear_against_events();
       finish_run();
     endtask
 
