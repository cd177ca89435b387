import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import frc_model as frc  # noqa: E402

KEY = 0x640000271000ABCD
UNIT = 128


# REVISION numbers the register map, which release 1.4's FREEZE bit took to 2.
def test_info_reads_revision_of_the_register_map():
    assert frc.info_value(6) == 0x46520206
    assert frc.info_value(8) == 0x46520208


@pytest.mark.parametrize("value, strobe, cleared", [
    (0x1, 0xF, frc.COUNTER_NAMES),
    (0x1, 0xE, ()),
    (0x2, 0x1, ("DIRECT_RECORDS",)),
    (0x2, 0xE, ()),
    (0x80, 0x1, ("DIRECT_OUT_OF_SEQUENCE",)),
    (0x100, 0x1, ()),
    (0x100, 0x2, ("CONSOLIDATED_OUT_OF_SEQUENCE",)),
    (0x400, 0x2, ("CONSOLIDATED_RESTARTS",)),
    (0x701, 0x2, ("CONSOLIDATED_OUT_OF_SEQUENCE", "DIRECT_RESTARTS", "CONSOLIDATED_RESTARTS")),
    (0xFFFFFF01, 0x1, frc.COUNTER_NAMES),
    (0xFFFFF800, 0xF, ()),
    (0xFFFFFFFE, 0xF, frc.COUNTER_NAMES),
])
def test_clear_bits_and_strobes(value, strobe, cleared):
    assert frc.cleared_counters(value, strobe) == cleared


def pair(cycle, key, units, tag):
    return [frc.Accepted(cycle, frc.DIRECT, frc.Record(1, key, units * UNIT, tag)),
            frc.Accepted(cycle + 1, frc.CONSOLIDATED, frc.Record(1, key, units * UNIT, tag + 1))]


def start():
    return [frc.Accepted(10, frc.DIRECT, frc.Record(0, timestamp=1000 * UNIT)),
            frc.Accepted(11, frc.CONSOLIDATED, frc.Record(0, timestamp=1000 * UNIT))]


def test_one_counter_cleared_alone():
    events = start() + pair(100, KEY, 1001, 1)
    events.append(frc.RegisterWrite(200, frc.REGISTERS["COUNTER_CLEAR"], 1 << 3))
    events += pair(300, KEY ^ (1 << 40), 1002, 3)
    counters = frc.Reconciler().run(events).counters
    # A match made before the clear may reach the counter on either side of it.
    assert counters["MATCHES"] == (1, 2)
    assert counters["DIRECT_RECORDS"] == (2, 2) and counters["CONSOLIDATED_RECORDS"] == (2, 2)


def test_clear_beside_an_event():
    near = start() + [frc.Accepted(100, frc.DIRECT, frc.Record(1, KEY, 1001 * UNIT, 1)),
                      frc.RegisterWrite(105, frc.REGISTERS["COUNTER_CLEAR"], 1 << 1),
                      frc.Accepted(105, frc.DIRECT, frc.Record(1, KEY ^ (1 << 40), 1001 * UNIT, 2)),
                      frc.Accepted(200, frc.DIRECT, frc.Record(1, KEY ^ (1 << 41), 1001 * UNIT, 3))]
    assert frc.Reconciler().run(near).counters["DIRECT_RECORDS"] == (1, 3)
    far = [event for event in near if not (isinstance(event, frc.Accepted) and event.cycle == 105)]
    far[2] = frc.RegisterWrite(100 + frc.CLEAR_GUARD + 1, frc.REGISTERS["COUNTER_CLEAR"], 0x2)
    assert frc.Reconciler().run(far).counters["DIRECT_RECORDS"] == (1, 1)


def test_bit_zero_clears_result_counters_too():
    events = start() + pair(100, KEY, 1001, 1)
    events.append(frc.RegisterWrite(200, frc.REGISTERS["COUNTER_CLEAR"], 1))
    assert frc.Reconciler().run(events).counters["MATCHES"] == (0, 1)


def test_write_strobe_in_a_case_file():
    events, _ = frc.parse_case(["10 write COUNTER_CLEAR 0x100 0x2", "11 write WINDOW 0x12345 0x1"])
    assert [(e.value, e.strobe) for e in events] == [(0x100, 0x2), (0x12345, 0x1)]
    with pytest.raises(ValueError, match="line 1"):
        frc.parse_case(["10 write COUNTER_CLEAR 0x100 0x10"])
