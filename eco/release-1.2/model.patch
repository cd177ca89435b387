--- a/model/frc_model.py
+++ b/model/frc_model.py
@@ -41,9 +41,24 @@
 RESET_WINDOW = 0x400
 RESET_LEAD_LIMIT = 0x100000
 
+# Counters in address order from 0x10. COUNTER_CLEAR bit 0 clears them all, bit i + 1 counter i.
+COUNTER_NAMES = ("DIRECT_RECORDS", "CONSOLIDATED_RECORDS", "MATCHES", "GAPS_EXPIRED", "GAPS_EVICTED",
+                 "GAPS_OUT_OF_SEQUENCE", "DIRECT_OUT_OF_SEQUENCE", "CONSOLIDATED_OUT_OF_SEQUENCE",
+                 "DIRECT_RESTARTS", "CONSOLIDATED_RESTARTS")
+RESULT_COUNTERS = {"match": "MATCHES", "gap_expired": "GAPS_EXPIRED", "gap_evicted": "GAPS_EVICTED",
+                   "gap_out_of_sequence": "GAPS_OUT_OF_SEQUENCE"}
+
+INFO_ID = 0x4652
+REVISION = 1
+
 # A WINDOW write reaches bank operations at a time the acceptance order does not show.
 WINDOW_WRITE_GUARD = 64
 
+# Nor does the order show when an event reaches its counter. A counter cleared within this many
+# cycles of its events may still count them after the clear, and an event in the clear's own cycle
+# may be lost in it.
+CLEAR_GUARD = 16
+
 
 # GF(2) POLYNOMIALS
 # Bit i of an integer is the coefficient of x^i. The field is built as in G. Gomes, "Códigos
@@ -138,6 +153,22 @@
     return index >> 8, index & 0xFF
 
 
+def info_value(banks):
+    return INFO_ID << 16 | REVISION << 8 | banks
+
+
+def strobe_mask(strobe):
+    return sum(0xFF << 8 * byte for byte in range(4) if strobe >> byte & 1)
+
+
+def cleared_counters(value, strobe=0xF):
+    """Names of the counters that a COUNTER_CLEAR write clears, each bit under its byte strobe."""
+    value &= strobe_mask(strobe)
+    if value & 1:
+        return COUNTER_NAMES
+    return tuple(name for bit, name in enumerate(COUNTER_NAMES, 1) if value >> bit & 1)
+
+
 # TIME
 
 def entry_time(event_time):
@@ -365,6 +396,7 @@
     address: int
     value: int
     line: int = 0
+    strobe: int = 0xF
 
 
 @dataclass
@@ -428,6 +460,18 @@
                                   "DIRECT_OUT_OF_SEQUENCE", "CONSOLIDATED_OUT_OF_SEQUENCE",
                                   "DIRECT_RESTARTS", "CONSOLIDATED_RESTARTS"), 0)
         window_writes = []
+        last_clear = {}
+        clear_cycle = {}
+        event_cycles = {name: [] for name in counters}
+        late = dict.fromkeys(counters, 0)      # events before the clear that may be counted after it
+        taken = dict.fromkeys(counters, 0)     # events in the clear's cycle that it may take
+
+        def count(name, cycle):
+            counters[name] += 1
+            event_cycles[name].append(cycle)
+            if clear_cycle.get(name) == cycle:
+                taken[name] += 1
+
         window_low = window
         lead_allowance = [None, None]
         steps = []
@@ -436,26 +480,35 @@
 
         for event in ordered:
             if isinstance(event, RegisterWrite):
+                mask = strobe_mask(event.strobe)
                 if event.address == REGISTERS["CONTROL"]:
-                    new = event.value & 0x3
+                    new = (event.value & mask | control & ~mask) & 0x3
                     for feed in FEEDS:
                         if (new ^ control) >> feed & 1:
                             feeds[feed].clear()
                     control = new
                 elif event.address == REGISTERS["WINDOW"]:
-                    window = event.value & 0xFFFFF
+                    window = (event.value & mask | window & ~mask) & 0xFFFFF
                     window_low = min(window_low, window)
                     window_writes.append(event.cycle)
                 elif event.address == REGISTERS["LEAD_LIMIT"]:
-                    lead_limit = min(event.value & 0x1FFFFF, 1 << 20)
+                    lead_limit = min((event.value & mask | lead_limit & ~mask) & 0x1FFFFF, 1 << 20)
                     # A lowered limit leaves the present lead in place; the feed is held until it is back within.
                     for feed in FEEDS:
                         if feeds[feed].valid and feeds[1 - feed].valid:
                             lead = feeds[feed].reference - feeds[1 - feed].reference
                             if lead > lead_limit:
                                 lead_allowance[feed] = max(lead, lead_allowance[feed] or 0)
-                elif event.address == REGISTERS["COUNTER_CLEAR"] and event.value & 1:
-                    counters = dict.fromkeys(counters, 0)
+                elif event.address == REGISTERS["COUNTER_CLEAR"]:
+                    for name in cleared_counters(event.value, event.strobe):
+                        # result counters restart from the record steps that follow
+                        last_clear[name] = len(steps)
+                        if name in counters:
+                            counters[name] = 0
+                            clear_cycle[name] = event.cycle
+                            taken[name] = 0
+                            late[name] = sum(1 for cycle in event_cycles[name]
+                                             if event.cycle - CLEAR_GUARD <= cycle < event.cycle)
                 continue
 
             # The floor sees the other feed as it was after the transfers of earlier cycles.
@@ -485,11 +538,11 @@
             valid_before = state.valid
             status = state.observe(event.record.event_time, before_cycle[1 - feed])
             if status in (OUT_OF_SEQUENCE, RESTART):
-                counters[f"{name}_OUT_OF_SEQUENCE"] += 1
+                count(f"{name}_OUT_OF_SEQUENCE", event.cycle)
             if status == RESTART:
-                counters[f"{name}_RESTARTS"] += 1
+                count(f"{name}_RESTARTS", event.cycle)
             if not event.record.is_heartbeat:
-                counters[f"{name}_RECORDS"] += 1
+                count(f"{name}_RECORDS", event.cycle)
             steps.append(dict(event=event, status=status, window=window, window_low=window_low, enabled=enabled,
                               reference_before=reference_before if valid_before else None,
                               references=(feeds[0].reference if feeds[0].valid else None,
@@ -508,7 +561,8 @@
         self.final_enabled = tuple(f for f in FEEDS if control >> f & 1)
         self.final_window = window
         self.final_window_low = window_low
-        outcome.counters.update({k: (v, v) for k, v in counters.items()})
+        self.last_clear = last_clear
+        outcome.counters.update({k: (v - taken[k], v + late[k]) for k, v in counters.items()})
         return steps
 
     # Upper bound of each bank's effective horizon before each of its records issues
@@ -572,13 +626,17 @@
         certain = dict.fromkeys(RESULT_NAMES, 0)
         possible = dict.fromkeys(RESULT_NAMES, 0)
 
-        def emit(bank, reasons, beat, serials, ordered):
+        # A beat made before its counter's last clear may be transferred before or after it.
+        def counted_surely(reason, serial):
+            return serial >= self.last_clear.get(RESULT_COUNTERS[RESULT_NAMES[reason]], 0)
+
+        def emit(bank, reasons, beat, serials, ordered, made):
             position = None
             if ordered:
                 position = positions[bank]
                 positions[bank] += 1
             outcome.results.append(Result(bank, position, tuple(reasons), beat, serials))
-            if len(reasons) == 1:
+            if len(reasons) == 1 and counted_surely(reasons[0], made):
                 certain[RESULT_NAMES[reasons[0]]] += 1
             for reason in reasons:
                 possible[RESULT_NAMES[reason]] += 1
@@ -594,7 +652,7 @@
                              record.event_time)
 
             if step["status"] in NOT_STORED:
-                emit(bank, (GAP_OUT_OF_SEQUENCE,), gap_beat(GAP_OUT_OF_SEQUENCE, incoming), (index,), True)
+                emit(bank, (GAP_OUT_OF_SEQUENCE,), gap_beat(GAP_OUT_OF_SEQUENCE, incoming), (index,), True, index)
                 continue
 
             window = step["window"]
@@ -621,7 +679,7 @@
                                          "expired; the result depends on the ager's timing")
                 partner = ways[way]
                 ways[way] = None
-                emit(bank, (MATCH,), match_beat(incoming, partner), (partner.serial, index), True)
+                emit(bank, (MATCH,), match_beat(incoming, partner), (partner.serial, index), True, index)
                 continue
             if action == "insert":
                 ways[way] = incoming
@@ -633,9 +691,10 @@
                                      "the result depends on the ager's timing")
             ways[way] = incoming
             if stale(evicted):
-                emit(bank, (GAP_EVICTED, GAP_EXPIRED), gap_beat(GAP_EVICTED, evicted), (evicted.serial,), False)
+                emit(bank, (GAP_EVICTED, GAP_EXPIRED), gap_beat(GAP_EVICTED, evicted), (evicted.serial,), False,
+                     index)
             else:
-                emit(bank, (GAP_EVICTED,), gap_beat(GAP_EVICTED, evicted), (evicted.serial,), True)
+                emit(bank, (GAP_EVICTED,), gap_beat(GAP_EVICTED, evicted), (evicted.serial,), True, index)
 
         # Entries left in the table
         for (bank, row), ways in sorted(tables.items()):
@@ -651,14 +710,12 @@
                 may = bound is not None and expired(entry, bound, smallest_window(entry, len(steps)))
                 must = horizon is not None and expired(entry, horizon, window)
                 outcome.leftovers.append(Leftover(bank, row, way, entry, may or must, must))
-                if must:
+                if must and counted_surely(GAP_EXPIRED, entry.serial):
                     certain["gap_expired"] += 1
                 if may or must:
                     possible["gap_expired"] += 1
 
-        names = {"match": "MATCHES", "gap_expired": "GAPS_EXPIRED", "gap_evicted": "GAPS_EVICTED",
-                 "gap_out_of_sequence": "GAPS_OUT_OF_SEQUENCE"}
-        for name, register in names.items():
+        for name, register in RESULT_COUNTERS.items():
             outcome.counters[register] = (certain[name], possible[name])
 
 
@@ -689,7 +746,12 @@
             if what == "write":
                 name = words[2].upper()
                 address = REGISTERS[name] if name in REGISTERS else int(words[2], 0)
-                events.append(RegisterWrite(cycle, address, parse_number(words[3]), number))
+                if len(words) not in (4, 5):
+                    raise ValueError("a write takes a register, a value and an optional strobe")
+                strobe = int(words[4], 0) if len(words) == 5 else 0xF
+                if not 0 <= strobe <= 0xF:
+                    raise ValueError("the strobe has four bits")
+                events.append(RegisterWrite(cycle, address, parse_number(words[3]), number, strobe))
                 continue
             feed = FEED_NAMES.index(what)
             if words[2] == "raw":
@@ -709,7 +771,7 @@
     return events, banks
 
 
-def format_outcome(outcome):
+def format_outcome(outcome, banks):
     lines = []
     ordered = sorted(outcome.results, key=lambda r: (r.bank, r.position is None,
                                                      r.position if r.position is not None else 0,
@@ -724,6 +786,7 @@
         lines.append(f"{state} {left.bank} {left.row} {left.way} {encode_beat(beat):064x}")
     for register, (low, high) in sorted(outcome.counters.items()):
         lines.append(f"counter {register} {low} {high}")
+    lines.append(f"register INFO {info_value(banks):#010x}")
     for note in outcome.notes:
         lines.append(f"note {note}")
     return lines
@@ -738,8 +801,9 @@
     check_hash_polynomial()
     with open(args.case) as handle:
         events, banks = parse_case(handle)
-    outcome = Reconciler(args.banks or banks).run(events)
-    for line in format_outcome(outcome):
+    banks = args.banks or banks
+    outcome = Reconciler(banks).run(events)
+    for line in format_outcome(outcome, banks):
         print(line)
     return 0
 
--- a/model/README.rst
+++ b/model/README.rst
@@ -70,9 +70,10 @@
                                                 ``trade``, ``bid`` or ``ask``, KEY is ``tdata[87:8]``
 ``CYCLE FEED heartbeat TIMESTAMP``              a heartbeat
 ``CYCLE FEED raw TDATA``                        a record or heartbeat as its 256-bit ``tdata`` in hexadecimal
-``CYCLE write REGISTER VALUE``                  a register write taking effect in that cycle; REGISTER is
+``CYCLE write REGISTER VALUE [STROBE]``         a register write taking effect in that cycle; REGISTER is
                                                 ``CONTROL``, ``WINDOW``, ``LEAD_LIMIT``, ``COUNTER_CLEAR``
-                                                or a byte address
+                                                or a byte address, and STROBE its four byte strobes
+                                                (``0xF`` when absent)
 ==============================================  ==========================================================
 
 CYCLE is the ``core_clk`` cycle of the handshake. Within one cycle a register write comes
@@ -94,9 +95,23 @@
 ``pending_or_expire BANK ROW WAY BEAT``             an entry that may stay pending or leave as gap expired
 ``pending BANK ROW WAY BEAT``                       an entry that stays pending (BEAT shows it as a gap)
 ``counter NAME LOW HIGH``                           the counter's expected range once the table has drained
+``register INFO VALUE``                             the value that INFO reads for the case's ``BANKS``
 ``note TEXT``                                       a case that depends on timing or breaks an acceptance rule
 ==================================================  =========================================================
 
+Counter clears
+~~~~~~~~~~~~~~
+
+A COUNTER_CLEAR write clears every counter with bit 0 and one counter with each of bits 1 to
+10, in address order from DIRECT_RECORDS (bit 1) to CONSOLIDATED_RESTARTS (bit 10). Each bit
+counts only under its byte strobe. The acceptance order does not show when an event reaches its
+counter, so a clear widens the range of the counters it clears. A record, time out of sequence or
+restart up to 16 cycles before the clear may still be counted after it (HIGH), and one in the
+clear's own cycle may be lost in it (LOW). A result beat made by a record accepted before the
+clear may be transferred on either side of it, and so may the gap expired of an entry stored
+before it, so these count toward HIGH only. Until release 1.2 the model's result counters did
+not see a clear at all.
+
 Event time in the model
 ~~~~~~~~~~~~~~~~~~~~~~~
 
