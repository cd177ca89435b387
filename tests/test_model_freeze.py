import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import frc_model as frc  # noqa: E402

KEY = 0x640000271000ABCD
UNIT = 128
CONTROL = frc.REGISTERS["CONTROL"]


def start():
    return [frc.Accepted(10, frc.DIRECT, frc.Record(0, timestamp=1000 * UNIT)),
            frc.Accepted(11, frc.CONSOLIDATED, frc.Record(0, timestamp=1000 * UNIT))]


def record(cycle, feed, key, units, tag):
    return frc.Accepted(cycle, feed, frc.Record(1, key, units * UNIT, tag))


def pair(cycle, key, units, tag):
    return [record(cycle, frc.DIRECT, key, units, tag), record(cycle + 1, frc.CONSOLIDATED, key, units, tag + 1)]


def direct_records(cycles):
    return [record(cycle, frc.DIRECT, KEY ^ (cycle << 40), 1001, cycle) for cycle in cycles]


def test_info_reads_revision_two():
    assert frc.info_value(6) == 0x46520206
    assert frc.info_value(8) == 0x46520208


# A write that takes effect in cycle 100 holds the counter edges from 101 on, which records
# accepted from cycle 99 on reach.
@pytest.mark.parametrize("value, counted", [
    (0x7, 2),
    (0x3, 4),
])
def test_freeze_against_records_around_the_write(value, counted):
    events = start() + [frc.RegisterWrite(100, CONTROL, value)] + direct_records(range(97, 101))
    assert frc.Reconciler().run(events).counters["DIRECT_RECORDS"] == (counted, counted)


def test_records_counted_again_from_the_same_edge():
    events = start() + [frc.RegisterWrite(50, CONTROL, 0x7), frc.RegisterWrite(100, CONTROL, 0x3)]
    events += direct_records(range(97, 101))
    # 97 and 98 are held, 99 and 100 reach their counter at 101 and 102
    assert frc.Reconciler().run(events).counters["DIRECT_RECORDS"] == (2, 2)


def test_freeze_holds_out_of_sequence_and_restart_counters():
    events = start() + [frc.RegisterWrite(50, CONTROL, 0x7)]
    events += [frc.Accepted(60, frc.DIRECT, frc.Record(0, timestamp=900 * UNIT)),
               frc.Accepted(61, frc.DIRECT, frc.Record(0, timestamp=(1000 + 3 * frc.STEP) * UNIT)),
               frc.Accepted(62, frc.DIRECT, frc.Record(0, timestamp=(1000 + 3 * frc.STEP) * UNIT))]
    counters = frc.Reconciler().run(events).counters
    assert counters["DIRECT_OUT_OF_SEQUENCE"] == (0, 0)
    assert counters["DIRECT_RESTARTS"] == (0, 0)
    events[2] = frc.RegisterWrite(50, CONTROL, 0x3)
    counters = frc.Reconciler().run(events).counters
    assert counters["DIRECT_OUT_OF_SEQUENCE"] == (3, 3)
    assert counters["DIRECT_RESTARTS"] == (1, 1)


def test_events_while_frozen_are_not_counted_later():
    events = start() + [frc.RegisterWrite(50, CONTROL, 0x7)] + pair(100, KEY, 1001, 1)
    events.append(frc.RegisterWrite(200, CONTROL, 0x3))
    events += pair(300, KEY ^ (1 << 40), 1002, 3)
    counters = frc.Reconciler().run(events).counters
    assert counters["DIRECT_RECORDS"] == (1, 1) and counters["CONSOLIDATED_RECORDS"] == (1, 1)
    # The first match's beat may reach its counter while frozen or after, the second's after.
    assert counters["MATCHES"] == (1, 2)


def test_freeze_to_the_end_holds_every_result():
    events = [frc.RegisterWrite(5, CONTROL, 0x7)] + start() + pair(100, KEY, 1001, 1)
    events.append(frc.Accepted(120, frc.DIRECT, frc.Record(2, KEY ^ (1 << 41), 1001 * UNIT, 5)))
    counters = frc.Reconciler().run(events).counters
    assert all(counters[name] == (0, 0) for name in frc.COUNTER_NAMES)


def test_a_later_freeze_leaves_a_result_uncertain():
    events = start() + pair(100, KEY, 1001, 1) + [frc.RegisterWrite(150, CONTROL, 0x7)]
    assert frc.Reconciler().run(events).counters["MATCHES"] == (0, 1)


@pytest.mark.parametrize("value, strobe, control", [
    (0x7, 0xF, 0x7),
    (0x4, 0x1, 0x4),
    (0x4, 0xE, 0x3),
    (0xFFFFFFFC, 0xE, 0x3),
    (0xFFFFFFFF, 0x1, 0x7),
])
def test_control_write_under_its_strobes(value, strobe, control):
    assert frc.control_values([frc.RegisterWrite(10, CONTROL, value, 0, strobe)]) == [(10, control)]


def test_freeze_alone_disables_both_feeds():
    events = start() + [frc.RegisterWrite(50, CONTROL, 0x4)] + direct_records([60])
    reconciler = frc.Reconciler()
    outcome = reconciler.run(events)
    assert reconciler.final_enabled == ()
    assert any("disabled direct feed" in note for note in outcome.notes)
    assert outcome.counters["DIRECT_RECORDS"] == (0, 0)


def test_freeze_without_strobe_zero_changes_nothing():
    events = start() + [frc.RegisterWrite(50, CONTROL, 0xFFFFFFFF, 0, 0xE)] + direct_records([60])
    assert frc.Reconciler().run(events).counters["DIRECT_RECORDS"] == (1, 1)


def test_freeze_in_a_case_file():
    events, _ = frc.parse_case(["50 write CONTROL 0x7", "60 direct trade 0x1234 1001u 1",
                                "70 write CONTROL 0x3 0x1", "80 direct trade 0x1235 1001u 2"])
    assert frc.Reconciler().run(start() + events).counters["DIRECT_RECORDS"] == (1, 1)
