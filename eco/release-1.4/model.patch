--- a/model/frc_model.py
+++ b/model/frc_model.py
@@ -38,6 +38,8 @@
     "COUNTER_CLEAR": 0x38,
 }
 RESET_CONTROL = 0x3
+CONTROL_BITS = 0x7
+FREEZE = 0x4
 RESET_WINDOW = 0x400
 RESET_LEAD_LIMIT = 0x100000
 
@@ -49,7 +51,7 @@
                    "gap_out_of_sequence": "GAPS_OUT_OF_SEQUENCE"}
 
 INFO_ID = 0x4652
-REVISION = 1
+REVISION = 2
 
 # A WINDOW write reaches bank operations at a time the acceptance order does not show.
 WINDOW_WRITE_GUARD = 64
@@ -59,6 +61,13 @@
 # may be lost in it.
 CLEAR_GUARD = 16
 
+# A record or heartbeat reaches its counters RECORD_LATENCY cycles after its acceptance, and a
+# FREEZE write holds the counters from FREEZE_DELAY cycles after the cycle in which it takes
+# effect (Hoarfrost-FRC interface, Register access). A record accepted in the cycle before that of
+# the write is therefore already held.
+RECORD_LATENCY = 2
+FREEZE_DELAY = 1
+
 
 # GF(2) POLYNOMIALS
 # Bit i of an integer is the coefficient of x^i. The field is built as in G. Gomes, "Códigos
@@ -161,6 +170,45 @@
     return sum(0xFF << 8 * byte for byte in range(4) if strobe >> byte & 1)
 
 
+def control_values(events):
+    """Cycle and new CONTROL value of every CONTROL write, in acceptance order."""
+    control = RESET_CONTROL
+    values = []
+    writes = sorted((e for e in events if isinstance(e, RegisterWrite) and e.address == REGISTERS["CONTROL"]),
+                    key=lambda e: e.cycle)
+    for write in writes:
+        mask = strobe_mask(write.strobe)
+        control = (write.value & mask | control & ~mask) & CONTROL_BITS
+        values.append((write.cycle, control))
+    return values
+
+
+class FreezeSpans:
+    """The counter cycles that FREEZE holds, from the CONTROL writes of a case."""
+
+    def __init__(self, events):
+        self.changes = [(cycle + FREEZE_DELAY, bool(value & FREEZE)) for cycle, value in control_values(events)]
+
+    def holds(self, cycle):
+        held = False
+        for start, frozen in self.changes:
+            if start > cycle:
+                break
+            held = frozen
+        return held
+
+    def holds_record(self, cycle):
+        return self.holds(cycle + RECORD_LATENCY)
+
+    # A beat reaches its counter at some cycle after the record that made it, which the case does
+    # not fix. These say whether every such cycle, or some, lets it count.
+    def counts_surely(self, cycle):
+        return not self.holds(cycle + 1) and all(not frozen for start, frozen in self.changes if start > cycle + 1)
+
+    def counts_possibly(self, cycle):
+        return not self.holds(cycle + 1) or any(not frozen for start, frozen in self.changes if start > cycle + 1)
+
+
 def cleared_counters(value, strobe=0xF):
     """Names of the counters that a COUNTER_CLEAR write clears, each bit under its byte strobe."""
     value &= strobe_mask(strobe)
@@ -443,6 +491,7 @@
 
     def run(self, events):
         outcome = Outcome()
+        self.freeze = FreezeSpans(events)
         steps = self._time_pass(events, outcome)
         bounds = self._horizon_bounds(steps)
         self._table_pass(steps, bounds, outcome)
@@ -467,6 +516,8 @@
         taken = dict.fromkeys(counters, 0)     # events in the clear's cycle that it may take
 
         def count(name, cycle):
+            if self.freeze.holds_record(cycle):
+                return
             counters[name] += 1
             event_cycles[name].append(cycle)
             if clear_cycle.get(name) == cycle:
@@ -482,7 +533,7 @@
             if isinstance(event, RegisterWrite):
                 mask = strobe_mask(event.strobe)
                 if event.address == REGISTERS["CONTROL"]:
-                    new = (event.value & mask | control & ~mask) & 0x3
+                    new = (event.value & mask | control & ~mask) & CONTROL_BITS
                     for feed in FEEDS:
                         if (new ^ control) >> feed & 1:
                             feeds[feed].clear()
@@ -626,9 +677,14 @@
         certain = dict.fromkeys(RESULT_NAMES, 0)
         possible = dict.fromkeys(RESULT_NAMES, 0)
 
-        # A beat made before its counter's last clear may be transferred before or after it.
+        # A beat made before its counter's last clear may be transferred before or after it, and
+        # FREEZE may hold its counter at some of the cycles at which it can be transferred.
         def counted_surely(reason, serial):
-            return serial >= self.last_clear.get(RESULT_COUNTERS[RESULT_NAMES[reason]], 0)
+            return (serial >= self.last_clear.get(RESULT_COUNTERS[RESULT_NAMES[reason]], 0)
+                    and self.freeze.counts_surely(steps[serial]["event"].cycle))
+
+        def counted_possibly(serial):
+            return self.freeze.counts_possibly(steps[serial]["event"].cycle)
 
         def emit(bank, reasons, beat, serials, ordered, made):
             position = None
@@ -638,8 +694,9 @@
             outcome.results.append(Result(bank, position, tuple(reasons), beat, serials))
             if len(reasons) == 1 and counted_surely(reasons[0], made):
                 certain[RESULT_NAMES[reasons[0]]] += 1
-            for reason in reasons:
-                possible[RESULT_NAMES[reason]] += 1
+            if counted_possibly(made):
+                for reason in reasons:
+                    possible[RESULT_NAMES[reason]] += 1
 
         for index, step in enumerate(steps):
             event = step["event"]
@@ -712,7 +769,7 @@
                 outcome.leftovers.append(Leftover(bank, row, way, entry, may or must, must))
                 if must and counted_surely(GAP_EXPIRED, entry.serial):
                     certain["gap_expired"] += 1
-                if may or must:
+                if (may or must) and counted_possibly(entry.serial):
                     possible["gap_expired"] += 1
 
         for name, register in RESULT_COUNTERS.items():
--- a/model/README.rst
+++ b/model/README.rst
@@ -112,6 +112,23 @@
 before it, so these count toward HIGH only. Until release 1.2 the model's result counters did
 not see a clear at all.
 
+Counter freeze
+~~~~~~~~~~~~~~
+
+Release 1.4 adds FREEZE as CONTROL bit 2. While it is 1 no counter counts, and an event that it
+held is never counted later. It is written under strobe 0 with the two enables, so a CONTROL
+write of ``0x4`` also disables both feeds. The model holds the counters from the cycle after the
+one in which the write takes effect, and a record or heartbeat reaches its counters two cycles
+after its acceptance (Hoarfrost-FRC interface, Register access). A record accepted in the cycle
+before the write's is therefore the first one that a write setting FREEZE holds, and the first
+one that a write clearing it lets count. The testbench's ``latency`` run measured both edges on
+the release 1.4 RTL (Testbench, Release 1.4 bench).
+
+The case file does not give the cycle in which a beat is transferred, only that it comes after
+the acceptance of the record that made it. A result counts toward LOW when FREEZE is 0 at every
+cycle after that acceptance, and toward HIGH when it is 0 at some cycle after it, the end of the
+case included. A COUNTER_CLEAR write clears the counters whether FREEZE is set or not.
+
 Event time in the model
 ~~~~~~~~~~~~~~~~~~~~~~~
 
@@ -391,3 +408,8 @@
 expected beats or free outcomes, and a short run of the schedule simulation. The tests of the
 two WINDOW cases and of the lead fail on the model as it stood before these rules were written
 down.
+
+``tests/test_model_freeze.py`` checks INFO's REVISION 2, CONTROL writes under each strobe, FREEZE
+against records accepted around the write that sets or clears it, the out-of-sequence and restart
+counters while frozen, events held for good, and the ranges of the result counters. It fails on
+the model of release 1.3 in 14 of its 16 cases.
--- a/tests/test_model_freeze.py
+++ b/tests/test_model_freeze.py
@@ -0,0 +1,120 @@
+import pathlib
+import sys
+
+import pytest
+
+ROOT = pathlib.Path(__file__).resolve().parent.parent
+sys.path.insert(0, str(ROOT / "model"))
+
+import frc_model as frc  # noqa: E402
+
+KEY = 0x640000271000ABCD
+UNIT = 128
+CONTROL = frc.REGISTERS["CONTROL"]
+
+
+def start():
+    return [frc.Accepted(10, frc.DIRECT, frc.Record(0, timestamp=1000 * UNIT)),
+            frc.Accepted(11, frc.CONSOLIDATED, frc.Record(0, timestamp=1000 * UNIT))]
+
+
+def record(cycle, feed, key, units, tag):
+    return frc.Accepted(cycle, feed, frc.Record(1, key, units * UNIT, tag))
+
+
+def pair(cycle, key, units, tag):
+    return [record(cycle, frc.DIRECT, key, units, tag), record(cycle + 1, frc.CONSOLIDATED, key, units, tag + 1)]
+
+
+def direct_records(cycles):
+    return [record(cycle, frc.DIRECT, KEY ^ (cycle << 40), 1001, cycle) for cycle in cycles]
+
+
+def test_info_reads_revision_two():
+    assert frc.info_value(6) == 0x46520206
+    assert frc.info_value(8) == 0x46520208
+
+
+# A write that takes effect in cycle 100 holds the counter edges from 101 on, which records
+# accepted from cycle 99 on reach.
+@pytest.mark.parametrize("value, counted", [
+    (0x7, 2),
+    (0x3, 4),
+])
+def test_freeze_against_records_around_the_write(value, counted):
+    events = start() + [frc.RegisterWrite(100, CONTROL, value)] + direct_records(range(97, 101))
+    assert frc.Reconciler().run(events).counters["DIRECT_RECORDS"] == (counted, counted)
+
+
+def test_records_counted_again_from_the_same_edge():
+    events = start() + [frc.RegisterWrite(50, CONTROL, 0x7), frc.RegisterWrite(100, CONTROL, 0x3)]
+    events += direct_records(range(97, 101))
+    # 97 and 98 are held, 99 and 100 reach their counter at 101 and 102
+    assert frc.Reconciler().run(events).counters["DIRECT_RECORDS"] == (2, 2)
+
+
+def test_freeze_holds_out_of_sequence_and_restart_counters():
+    events = start() + [frc.RegisterWrite(50, CONTROL, 0x7)]
+    events += [frc.Accepted(60, frc.DIRECT, frc.Record(0, timestamp=900 * UNIT)),
+               frc.Accepted(61, frc.DIRECT, frc.Record(0, timestamp=(1000 + 3 * frc.STEP) * UNIT)),
+               frc.Accepted(62, frc.DIRECT, frc.Record(0, timestamp=(1000 + 3 * frc.STEP) * UNIT))]
+    counters = frc.Reconciler().run(events).counters
+    assert counters["DIRECT_OUT_OF_SEQUENCE"] == (0, 0)
+    assert counters["DIRECT_RESTARTS"] == (0, 0)
+    events[2] = frc.RegisterWrite(50, CONTROL, 0x3)
+    counters = frc.Reconciler().run(events).counters
+    assert counters["DIRECT_OUT_OF_SEQUENCE"] == (3, 3)
+    assert counters["DIRECT_RESTARTS"] == (1, 1)
+
+
+def test_events_while_frozen_are_not_counted_later():
+    events = start() + [frc.RegisterWrite(50, CONTROL, 0x7)] + pair(100, KEY, 1001, 1)
+    events.append(frc.RegisterWrite(200, CONTROL, 0x3))
+    events += pair(300, KEY ^ (1 << 40), 1002, 3)
+    counters = frc.Reconciler().run(events).counters
+    assert counters["DIRECT_RECORDS"] == (1, 1) and counters["CONSOLIDATED_RECORDS"] == (1, 1)
+    # The first match's beat may reach its counter while frozen or after, the second's after.
+    assert counters["MATCHES"] == (1, 2)
+
+
+def test_freeze_to_the_end_holds_every_result():
+    events = [frc.RegisterWrite(5, CONTROL, 0x7)] + start() + pair(100, KEY, 1001, 1)
+    events.append(frc.Accepted(120, frc.DIRECT, frc.Record(2, KEY ^ (1 << 41), 1001 * UNIT, 5)))
+    counters = frc.Reconciler().run(events).counters
+    assert all(counters[name] == (0, 0) for name in frc.COUNTER_NAMES)
+
+
+def test_a_later_freeze_leaves_a_result_uncertain():
+    events = start() + pair(100, KEY, 1001, 1) + [frc.RegisterWrite(150, CONTROL, 0x7)]
+    assert frc.Reconciler().run(events).counters["MATCHES"] == (0, 1)
+
+
+@pytest.mark.parametrize("value, strobe, control", [
+    (0x7, 0xF, 0x7),
+    (0x4, 0x1, 0x4),
+    (0x4, 0xE, 0x3),
+    (0xFFFFFFFC, 0xE, 0x3),
+    (0xFFFFFFFF, 0x1, 0x7),
+])
+def test_control_write_under_its_strobes(value, strobe, control):
+    assert frc.control_values([frc.RegisterWrite(10, CONTROL, value, 0, strobe)]) == [(10, control)]
+
+
+def test_freeze_alone_disables_both_feeds():
+    events = start() + [frc.RegisterWrite(50, CONTROL, 0x4)] + direct_records([60])
+    reconciler = frc.Reconciler()
+    outcome = reconciler.run(events)
+    assert reconciler.final_enabled == ()
+    assert any("disabled direct feed" in note for note in outcome.notes)
+    assert outcome.counters["DIRECT_RECORDS"] == (0, 0)
+
+
+def test_freeze_without_strobe_zero_changes_nothing():
+    events = start() + [frc.RegisterWrite(50, CONTROL, 0xFFFFFFFF, 0, 0xE)] + direct_records([60])
+    assert frc.Reconciler().run(events).counters["DIRECT_RECORDS"] == (1, 1)
+
+
+def test_freeze_in_a_case_file():
+    events, _ = frc.parse_case(["50 write CONTROL 0x7", "60 direct trade 0x1234 1001u 1",
+                                "70 write CONTROL 0x3 0x1", "80 direct trade 0x1235 1001u 2"])
+    assert frc.Reconciler().run(start() + events).counters["DIRECT_RECORDS"] == (1, 1)
