import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import frc_model as frc  # noqa: E402
import bank_schedule  # noqa: E402

CASES = ROOT / "tests" / "cases"
KEY = 0x640000271000ABCD
KEY_SAME_BUCKET = 0x640002265000ABCD
KEY_THIRD = 0x80340000271000ABCD
UNIT = 128


# HASH

@pytest.mark.parametrize("exponent, remainder", [
    (0, 0x001),
    (10, 0x400),
    (11, 0x005),      # x^11 = x^2 + 1
    (12, 0x00A),      # x^3 + x
    (13, 0x014),      # x^4 + x^2
    (21, 0x40A),      # x^10 (x^2 + 1) = x^12 + x^10 = x^10 + x^3 + x
    (22, 0x011),      # (x^2 + 1)^2 = x^4 + 1
])
def test_hash_of_single_powers(exponent, remainder):
    assert frc.key_hash(1 << exponent) == remainder


def test_hash_is_linear_and_kills_the_polynomial():
    assert frc.key_hash(frc.HASH_POLYNOMIAL) == 0
    assert frc.key_hash(frc.HASH_POLYNOMIAL << 40) == 0
    assert frc.key_hash((1 << 11) | (1 << 12)) == 0x005 ^ 0x00A
    assert frc.bank_and_row(KEY) == frc.bank_and_row(KEY_SAME_BUCKET) == frc.bank_and_row(KEY_THIRD)


def test_index_scaling():
    top = (1 << 11) - 1
    assert frc.table_index(top, 8) == top
    assert frc.table_index(top, 6) == 1535
    assert frc.table_index(top, 7) == 1791
    assert frc.table_index(0x100, 6) == 0xC0


def test_hash_polynomial_is_primitive():
    assert frc.is_irreducible(frc.HASH_POLYNOMIAL)
    assert frc.order_of_x(frc.HASH_POLYNOMIAL) == 2047
    assert frc.is_primitive(frc.HASH_POLYNOMIAL)
    assert frc.check_hash_polynomial()


@pytest.mark.parametrize("polynomial, why", [
    ((1 << 11) | 0b11, "reducible"),                     # x^11 + x + 1 = (x^2 + x + 1) q(x)
    ((1 << 11) | (1 << 10) | 1, "reducible"),            # its reciprocal x^11 + x^10 + 1
    (0x8C3, "order"),                                    # irreducible, but x has order 89 or 23
])
def test_primitivity_check_rejects(polynomial, why):
    assert not frc.is_primitive(polynomial)
    assert frc.poly_mod(polynomial, 0b111) == 0 or frc.is_irreducible(polynomial)
    with pytest.raises(ValueError, match=why):
        frc.check_hash_polynomial(polynomial)


def test_primitivity_on_degree_four():
    assert frc.is_primitive(0b10011)                     # x^4 + x + 1
    assert frc.is_irreducible(0b11111) and frc.order_of_x(0b11111) == 5
    assert not frc.is_primitive(0b11111)


def test_counts_of_degree_eleven_polynomials():
    irreducible = [p for p in range(1 << 11, 1 << 12) if p & 1 and frc.is_irreducible(p)]
    primitive = [p for p in irreducible if frc.is_primitive(p)]
    assert len(irreducible) == (2 ** 11 - 2) // 11
    assert len(primitive) == 1936 // 11


# FORMATS

def test_record_and_beat_round_trip():
    record = frc.Record(2, KEY, (123456789 << 7) | 5, 0x2ABCDE)
    tdata = frc.encode_record(record)
    assert tdata & 0x3 == 2
    assert (tdata >> 8) & ((1 << 80) - 1) == KEY
    assert frc.decode_record(tdata) == record
    beat = frc.Beat(frc.MATCH, 2, KEY, direct=(5, 77), consolidated=(6, 78))
    data = frc.encode_beat(beat)
    assert data >> 215 == 0
    assert (data >> 4) & 0x3 == 0x3
    assert frc.decode_beat(data) == beat
    gap = frc.encode_beat(frc.Beat(frc.GAP_EVICTED, 1, KEY, consolidated=(9, 10)))
    assert (gap >> 4) & 0x3 == 0x2 and (gap >> 96) & ((1 << 55) - 1) == 0


# EVENT TIME

def test_sequence_and_restart():
    feed = frc.FeedTime()
    assert feed.observe(1000) == frc.FIRST and feed.reference == 1000
    assert feed.observe(1010) == frc.IN_SEQUENCE and feed.reference == 1000
    assert feed.observe(1020) == frc.IN_SEQUENCE and feed.reference == 1010
    assert feed.observe(1005) == frc.OUT_OF_SEQUENCE and feed.reference == 1010
    assert feed.observe(5_000_000) == frc.OUT_OF_SEQUENCE
    assert feed.observe(5_000_010) == frc.RESTART and not feed.valid
    assert feed.observe(1009, floor=1010) == frc.OUT_OF_SEQUENCE and not feed.valid
    assert feed.observe(5_000_020, floor=1010) == frc.FIRST and feed.reference == 5_000_020
    edge = frc.FeedTime()
    edge.observe(0)
    assert edge.observe(frc.STEP) == frc.IN_SEQUENCE
    assert edge.observe(frc.STEP + frc.STEP + 1) == frc.OUT_OF_SEQUENCE
    assert edge.observe(frc.STEP + frc.STEP + 1 + frc.STEP) == frc.RESTART


def heartbeat(cycle, feed, units):
    return frc.Accepted(cycle, feed, frc.Record(0, timestamp=units * UNIT))


def control(cycle, value):
    return frc.RegisterWrite(cycle, frc.REGISTERS["CONTROL"], value, strobe=0x1)


def out_of_sequence(events):
    counters = frc.Reconciler().run(events).counters
    return counters["DIRECT_OUT_OF_SEQUENCE"][0], counters["CONSOLIDATED_OUT_OF_SEQUENCE"][0]


def test_floor():
    # Before the first settled cycle there is no floor, so the second feed may start below the first.
    start = [heartbeat(10, frc.DIRECT, 5000), heartbeat(20, frc.CONSOLIDATED, 1000)]
    assert out_of_sequence(start) == (0, 0)

    # The floor is the smaller R of the two, here the consolidated one, although the direct feed
    # restarts while the consolidated feed is valid and ahead.
    settled = [heartbeat(10, frc.DIRECT, 3000), heartbeat(10, frc.CONSOLIDATED, 5000),
               heartbeat(20, frc.DIRECT, 5_000_000), heartbeat(30, frc.DIRECT, 5_000_010)]
    assert out_of_sequence(settled + [heartbeat(40, frc.DIRECT, 2999)]) == (3, 0)
    assert out_of_sequence(settled + [heartbeat(40, frc.DIRECT, 3000)]) == (2, 0)

    # The floor holds while a feed waits for its first time and while no feed is enabled.
    idle = settled + [control(40, 0x0), control(50, 0x3)]
    assert out_of_sequence(idle + [heartbeat(60, frc.CONSOLIDATED, 2999)]) == (2, 1)
    assert out_of_sequence(idle + [heartbeat(60, frc.CONSOLIDATED, 3000),
                                   heartbeat(70, frc.DIRECT, 3000)]) == (2, 0)


def test_floor_of_a_feed_running_alone():
    # With the other feed disabled, the floor follows the one left, which cannot go back in time.
    alone = [heartbeat(10, frc.DIRECT, 1000), heartbeat(10, frc.CONSOLIDATED, 1000), control(20, 0x1),
             heartbeat(30, frc.DIRECT, 9000), heartbeat(31, frc.DIRECT, 9000),
             heartbeat(40, frc.DIRECT, 5_000_000), heartbeat(41, frc.DIRECT, 5_000_010)]
    assert out_of_sequence(alone + [heartbeat(50, frc.DIRECT, 8999)]) == (3, 0)
    assert out_of_sequence(alone + [heartbeat(50, frc.DIRECT, 9000)]) == (2, 0)


def test_floor_cycle_detail():
    # A record accepted at edge k reads the floor taken from the watermarks of transfers up to edge
    # k - 2. The direct feed (R 2000) restarts at edge 31 and sends 1200 at edge 32. A consolidated
    # transfer at edge 31 or 32 does not reach the floor (1000), one at edge 30 does (1500).
    def restart_with_raise(raise_cycle):
        return [heartbeat(10, frc.DIRECT, 1000), heartbeat(10, frc.CONSOLIDATED, 1000),
                heartbeat(20, frc.DIRECT, 2000), heartbeat(21, frc.DIRECT, 2000),
                heartbeat(20, frc.CONSOLIDATED, 1500),
                heartbeat(29, frc.DIRECT, 5_000_000), heartbeat(31, frc.DIRECT, 5_000_010),
                heartbeat(raise_cycle, frc.CONSOLIDATED, 1800), heartbeat(32, frc.DIRECT, 1200)]

    assert out_of_sequence(restart_with_raise(32)) == (2, 0)
    assert out_of_sequence(restart_with_raise(31)) == (2, 0)
    assert out_of_sequence(restart_with_raise(30)) == (3, 0)

    # The enables count from the edge after the write. While the direct feed is disabled, the floor
    # follows the consolidated R, which reaches 1500 by a transfer at edge 39. The direct feed is
    # enabled at edge 40, so the floor was last taken at edge 40 and is still 1000.
    def enable_after_raise(raise_cycle):
        return [heartbeat(10, frc.DIRECT, 1000), heartbeat(10, frc.CONSOLIDATED, 1000), control(20, 0x2),
                heartbeat(30, frc.CONSOLIDATED, 1500), heartbeat(raise_cycle, frc.CONSOLIDATED, 1500),
                control(40, 0x3), heartbeat(50, frc.DIRECT, 1200)]

    assert out_of_sequence(enable_after_raise(39)) == (0, 0)
    assert out_of_sequence(enable_after_raise(38)) == (1, 0)


def test_first_time_stands_for_both_last_times():
    # After a core reset, a first time then 1,500 leaves R at the first time, so 1,200 is in sequence.
    feed = frc.FeedTime()
    assert feed.observe(1000) == frc.FIRST
    assert feed.observe(1500) == frc.IN_SEQUENCE and feed.reference == 1000
    assert feed.observe(1200) == frc.IN_SEQUENCE and feed.reference == 1200
    # After a restart, the next in-sequence time is compared with the new first time, not the old R.
    feed = frc.FeedTime()
    feed.observe(1000)
    assert feed.observe(5_000_000, 1000) == frc.OUT_OF_SEQUENCE
    assert feed.observe(5_000_010, 1000) == frc.RESTART
    assert feed.observe(5_000_020, 1000) == frc.FIRST
    assert feed.observe(5_000_030, 1000) == frc.IN_SEQUENCE and feed.reference == 5_000_020
    assert feed.observe(2000, 1000) == frc.OUT_OF_SEQUENCE and feed.reference == 5_000_020


def lead_notes(outcome):
    return [note for note in outcome.notes if "alignment bound" in note]


def test_lead_after_a_first_time_or_a_lowered_limit():
    # A first time may lead by any amount; the feed is then held until the other has caught up.
    first = [frc.Accepted(10, frc.CONSOLIDATED, frc.Record(0, timestamp=1000 * UNIT)),
             frc.Accepted(11, frc.DIRECT, frc.Record(0, timestamp=10_000_000 * UNIT)),
             frc.Accepted(20, frc.CONSOLIDATED, frc.Record(0, timestamp=1_000_000 * UNIT)),
             frc.Accepted(30, frc.CONSOLIDATED, frc.Record(0, timestamp=2_000_000 * UNIT))]
    assert lead_notes(frc.Reconciler().run(first)) == []
    # Seven in-sequence steps take the lead to 3,120,000, within LEAD_LIMIT + 2^21. Lowering LEAD_LIMIT
    # to 0 leaves that lead in place, and the records accepted past it are legal.
    def direct_step(cycle, step):
        return frc.Accepted(cycle, frc.DIRECT, frc.Record(0, timestamp=(1000 + step * 520_000) * UNIT))

    lowered = [frc.Accepted(10, frc.DIRECT, frc.Record(0, timestamp=1000 * UNIT)),
               frc.Accepted(11, frc.CONSOLIDATED, frc.Record(0, timestamp=1000 * UNIT))]
    lowered += [direct_step(20 + step, step) for step in range(1, 8)]
    lowered.append(frc.RegisterWrite(30, frc.REGISTERS["LEAD_LIMIT"], 0))
    lowered.append(direct_step(31, 8))
    assert lead_notes(frc.Reconciler().run(lowered)) == []
    # A lead that grows 2^21 past the one left in place is still reported.
    lowered += [direct_step(40 + step, step) for step in range(9, 14)]
    assert lead_notes(frc.Reconciler().run(lowered))


def test_entry_time_difference_wraps():
    assert frc.time_difference(5, (1 << 23) - 3) == 8
    assert frc.time_difference((1 << 23) - 3, 5) == -8
    assert frc.time_difference(1 << 22, 0) == -(1 << 22)


# DIRECTED CASES

def run_case(name):
    with open(CASES / name) as handle:
        events, banks = frc.parse_case(handle)
    return frc.Reconciler(banks).run(events)


def beats(outcome):
    return [(r.bank, r.position, r.reasons, r.beat)
            for r in sorted(outcome.results, key=lambda r: (r.bank, r.position is None, r.position or 0))]


def side(tag, units):
    return (tag, units & frc.ENTRY_TIME_MASK)


def test_case_match():
    outcome = run_case("match.case")
    assert beats(outcome) == [(4, 0, (frc.MATCH,),
                               frc.Beat(frc.MATCH, 1, KEY, direct=side(11, 1000), consolidated=side(12, 1010)))]
    assert outcome.leftovers == [] and outcome.notes == []
    assert outcome.counters["MATCHES"] == (1, 1)


def test_case_two_candidates():
    outcome = run_case("two_candidates.case")
    assert beats(outcome) == [
        (4, 0, (frc.MATCH,), frc.Beat(frc.MATCH, 2, KEY, direct=side(8, 1000), consolidated=side(20, 1002))),
        (4, 1, (frc.MATCH,), frc.Beat(frc.MATCH, 2, KEY, direct=side(7, 1001), consolidated=side(21, 1002))),
        (4, 2, (frc.MATCH,),
         frc.Beat(frc.MATCH, 3, KEY_SAME_BUCKET, direct=side(3, 1100), consolidated=side(30, 1100))),
    ]
    assert [(left.way, left.entry.tag) for left in outcome.leftovers] == [(0, 5)]


def test_case_eviction():
    outcome = run_case("eviction.case")
    assert beats(outcome) == [(4, 0, (frc.GAP_EVICTED,),
                               frc.Beat(frc.GAP_EVICTED, 1, KEY, direct=side(1, 1000)))]
    assert sorted((left.way, left.entry.key) for left in outcome.leftovers) == [(0, KEY_THIRD), (1, KEY_SAME_BUCKET)]
    assert not any(left.may_expire for left in outcome.leftovers)


def test_case_out_of_sequence():
    outcome = run_case("out_of_sequence.case")
    late = 1000 + (1 << 20) + 1
    assert beats(outcome) == [
        (4, 0, (frc.GAP_OUT_OF_SEQUENCE,), frc.Beat(frc.GAP_OUT_OF_SEQUENCE, 1, KEY, direct=side(1, late))),
        (4, 1, (frc.MATCH,), frc.Beat(frc.MATCH, 1, KEY, direct=side(2, 1001), consolidated=side(3, 1001))),
    ]
    assert outcome.counters["DIRECT_OUT_OF_SEQUENCE"] == (1, 1)


def test_case_restart():
    outcome = run_case("restart.case")
    assert beats(outcome) == [
        (4, 0, (frc.GAP_OUT_OF_SEQUENCE,), frc.Beat(frc.GAP_OUT_OF_SEQUENCE, 1, KEY, direct=side(1, 4001000))),
        (4, 1, (frc.GAP_OUT_OF_SEQUENCE,), frc.Beat(frc.GAP_OUT_OF_SEQUENCE, 1, KEY, direct=side(2, 4001005))),
        (4, 2, (frc.MATCH,),
         frc.Beat(frc.MATCH, 1, KEY, direct=side(3, 4001006), consolidated=side(4, 4001007))),
    ]
    assert outcome.counters["DIRECT_OUT_OF_SEQUENCE"] == (2, 2)
    assert outcome.counters["DIRECT_RESTARTS"] == (1, 1)
    assert outcome.counters["CONSOLIDATED_RESTARTS"] == (0, 0)


def test_case_bad_first_time():
    # After a corrupt first time far ahead on the consolidated feed, restarts of both feeds and the
    # enable writes, the first good heartbeat of each feed is a first time and the pair matches.
    events, banks = frc.parse_case((CASES / "bad_first_time.case").read_text().splitlines())
    reconciler = frc.Reconciler(banks)
    outcome = reconciler.run(events)
    d = 7_000_000 + 3 * (1 << 20)
    assert beats(outcome)[1:] == [(4, 1, (frc.MATCH,),
                                   frc.Beat(frc.MATCH, 1, KEY, direct=side(1, d + 20001),
                                            consolidated=side(2, d + 20002)))]
    for name in ("DIRECT", "CONSOLIDATED"):
        assert outcome.counters[f"{name}_OUT_OF_SEQUENCE"] == (2, 2)
        assert outcome.counters[f"{name}_RESTARTS"] == (1, 1)
    assert outcome.counters["GAPS_OUT_OF_SEQUENCE"] == (1, 1)
    assert reconciler.final_references == (d + 20000, d + 20000)
    assert outcome.leftovers == [] and outcome.notes == []

    good = [(event.feed, status) for event, status in reconciler.statuses if event.cycle >= 200]
    for feed in frc.FEEDS:
        assert [status for source, status in good if source == feed] == [frc.FIRST] + [frc.IN_SEQUENCE] * 20


def test_disabling_the_good_feed_alone():
    # A limit of the floor rule: disabling the good feed while the bad one stays enabled lets the
    # floor follow the bad feed, and the good feed's times stay out of sequence until both restart
    # from a cycle in which the bad feed was disabled first.
    bad = [heartbeat(10, frc.DIRECT, 1000), heartbeat(10, frc.CONSOLIDATED, 1000),
           heartbeat(20, frc.CONSOLIDATED, 5_000_000), heartbeat(30, frc.CONSOLIDATED, 5_000_010),
           heartbeat(40, frc.CONSOLIDATED, 9_000_000)]
    good_first = bad + [control(100, 0x2), control(110, 0x3), heartbeat(120, frc.DIRECT, 2000)]
    assert out_of_sequence(good_first) == (1, 2)
    bad_first = bad + [control(100, 0x1), control(110, 0x0), control(120, 0x3),
                       heartbeat(130, frc.DIRECT, 2000), heartbeat(130, frc.CONSOLIDATED, 2000)]
    assert out_of_sequence(bad_first) == (0, 2)


def test_first_record_is_not_stored():
    # A record that carries a feed's first time leaves as gap out of sequence and is not counted.
    events = [frc.Accepted(10, frc.DIRECT, frc.Record(1, KEY, 1000 * UNIT, 1)),
              frc.Accepted(11, frc.CONSOLIDATED, frc.Record(0, timestamp=1000 * UNIT)),
              frc.Accepted(20, frc.CONSOLIDATED, frc.Record(1, KEY, 1000 * UNIT, 2))]
    outcome = frc.Reconciler().run(events)
    assert [(r.reasons, r.beat.direct) for r in outcome.results] == [((frc.GAP_OUT_OF_SEQUENCE,), side(1, 1000))]
    assert outcome.counters["DIRECT_OUT_OF_SEQUENCE"] == (0, 0)
    assert [left.entry.tag for left in outcome.leftovers] == [2]


def test_stale_entry_may_leave_either_way():
    window = 16
    events = [frc.RegisterWrite(0, frc.REGISTERS["WINDOW"], window),
              frc.Accepted(100, frc.DIRECT, frc.Record(0, timestamp=1000 * UNIT)),
              frc.Accepted(100, frc.CONSOLIDATED, frc.Record(0, timestamp=1000 * UNIT)),
              frc.Accepted(101, frc.DIRECT, frc.Record(1, KEY, 1000 * UNIT, 1)),
              frc.Accepted(102, frc.DIRECT, frc.Record(1, KEY_SAME_BUCKET, 1001 * UNIT, 2)),
              frc.Accepted(103, frc.DIRECT, frc.Record(0, timestamp=1100 * UNIT)),
              frc.Accepted(103, frc.CONSOLIDATED, frc.Record(0, timestamp=1100 * UNIT)),
              frc.Accepted(104, frc.DIRECT, frc.Record(0, timestamp=1100 * UNIT)),
              frc.Accepted(104, frc.CONSOLIDATED, frc.Record(0, timestamp=1100 * UNIT)),
              frc.Accepted(105, frc.DIRECT, frc.Record(1, KEY_THIRD, 1100 * UNIT, 3))]
    outcome = frc.Reconciler().run(events)
    assert [(r.position, r.reasons) for r in outcome.results] == [(None, (frc.GAP_EVICTED, frc.GAP_EXPIRED))]
    assert [(left.entry.tag, left.must_expire) for left in outcome.leftovers] == [(3, False), (2, True)]


def test_case_window_lowered():
    # Entries more than 2^22 - 1 apart after a lowering: the model follows the modular comparison
    # and says that the eviction is free.
    outcome = run_case("window_lowered.case")
    free = [note for note in outcome.notes if "2^22 - 1" in note]
    assert free and all("free" in note for note in free)
    assert [left.must_expire for left in outcome.leftovers if left.entry.tag == 1] == [True]


def test_case_window_raised():
    # The partner was stale under the window in force before the raise, so the match is not certain.
    outcome = run_case("window_raised.case")
    assert [r.reasons for r in outcome.results] == [(frc.MATCH,)]
    assert any("may already have left as gap expired" in note for note in outcome.notes)
    # At the window it had all along there is no doubt.
    events, banks = frc.parse_case((CASES / "window_raised.case").read_text().splitlines())
    steady = [event for event in events if not isinstance(event, frc.RegisterWrite)]
    steady.insert(0, frc.RegisterWrite(0, frc.REGISTERS["WINDOW"], 4096))
    assert not any("gap expired" in note for note in frc.Reconciler(banks).run(steady).notes)


def test_every_case_file_runs():
    files = sorted(CASES.glob("*.case"))
    assert files
    for path in files:
        assert path.read_text().startswith("#"), f"{path.name} must begin with what it shows"
        assert frc.main([str(path)]) == 0


def test_case_parser_rejects_a_bad_line():
    with pytest.raises(ValueError, match="line 2"):
        frc.parse_case(["10 direct heartbeat 5u", "11 direct trade 0x1 5u"])


# SCHEDULE

def test_schedule_short_run():
    row = bank_schedule.run((8, 4, 4, 2000, 500, 3))
    assert row["rate"] > 1000
    assert row["max_queue"] <= 4 and row["max_results"] <= 4
