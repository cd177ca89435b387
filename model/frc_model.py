#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

# CONSTANTS
KEY_BITS = 80
HASH_POLYNOMIAL = (1 << 11) | (1 << 2) | 1
HASH_DEGREE = 11
ROWS = 256
WAYS = 2

EVENT_TIME_BITS = 57
ENTRY_TIME_BITS = 23
ENTRY_TIME_MASK = (1 << ENTRY_TIME_BITS) - 1
STEP = 1 << 20
SPAN_LIMIT = (1 << 22) - 1
RANGE = 1 << 20

DIRECT = 0
CONSOLIDATED = 1
FEEDS = (DIRECT, CONSOLIDATED)
FEED_NAMES = ("direct", "consolidated")

KIND_HEARTBEAT = 0
KIND_NAMES = ("heartbeat", "trade", "bid", "ask")

MATCH = 0
GAP_EXPIRED = 1
GAP_EVICTED = 2
GAP_OUT_OF_SEQUENCE = 3
RESULT_NAMES = ("match", "gap_expired", "gap_evicted", "gap_out_of_sequence")

REGISTERS = {
    "CONTROL": 0x00,
    "WINDOW": 0x04,
    "LEAD_LIMIT": 0x08,
    "COUNTER_CLEAR": 0x38,
}
RESET_CONTROL = 0x3
CONTROL_BITS = 0x7
FREEZE = 0x4
RESET_WINDOW = 0x400
RESET_LEAD_LIMIT = 0x100000

# Counters in address order from 0x10. COUNTER_CLEAR bit 0 clears them all, bit i + 1 counter i.
COUNTER_NAMES = ("DIRECT_RECORDS", "CONSOLIDATED_RECORDS", "MATCHES", "GAPS_EXPIRED", "GAPS_EVICTED",
                 "GAPS_OUT_OF_SEQUENCE", "DIRECT_OUT_OF_SEQUENCE", "CONSOLIDATED_OUT_OF_SEQUENCE",
                 "DIRECT_RESTARTS", "CONSOLIDATED_RESTARTS")
RESULT_COUNTERS = {"match": "MATCHES", "gap_expired": "GAPS_EXPIRED", "gap_evicted": "GAPS_EVICTED",
                   "gap_out_of_sequence": "GAPS_OUT_OF_SEQUENCE"}

INFO_ID = 0x4652
REVISION = 2

# A WINDOW write reaches bank operations at a time the acceptance order does not show.
WINDOW_WRITE_GUARD = 64

# Nor does the order show when an event reaches its counter. A counter cleared within this many
# cycles of its events may still count them after the clear, and an event in the clear's own cycle
# may be lost in it.
CLEAR_GUARD = 16

# A record or heartbeat reaches its counters RECORD_LATENCY cycles after its acceptance, and a
# FREEZE write holds the counters from FREEZE_DELAY cycles after the cycle in which it takes
# effect (Hoarfrost-FRC interface, Register access). A record accepted in the cycle before that of
# the write is therefore already held.
RECORD_LATENCY = 2
FREEZE_DELAY = 1


# GF(2) POLYNOMIALS
# Bit i of an integer is the coefficient of x^i. The field is built as in G. Gomes, "Códigos
# BCH binários", section on the primitive binary BCH code (its table of GF(2^4) from
# p(x) = 1 + x + x^4), whose primitive polynomials come from Lin and Costello, "Error Control
# Coding: Fundamentals and Applications", chapter on Galois fields. Primitivity is computed here,
# not taken from a table.

def poly_degree(poly):
    return poly.bit_length() - 1


def poly_mod(value, modulus):
    degree = poly_degree(modulus)
    while value and poly_degree(value) >= degree:
        value ^= modulus << (poly_degree(value) - degree)
    return value


def poly_mulmod(a, b, modulus):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a = poly_mod(a << 1, modulus)
    return poly_mod(product, modulus)


def field_powers(modulus):
    """Powers alpha^0, alpha^1, ... of alpha = x modulo the polynomial, up to the first repeat of 1.

    This is the power-to-polynomial table of the usual construction of GF(2^m)."""
    powers = [1]
    element = poly_mod(0b10, modulus)
    limit = 1 << poly_degree(modulus)
    while element != 1 and len(powers) < limit:
        powers.append(element)
        element = poly_mulmod(element, 0b10, modulus)
    return powers if element == 1 else None


def is_irreducible(modulus):
    degree = poly_degree(modulus)
    if degree < 1:
        return False
    for divisor in range(2, 1 << (degree // 2 + 1)):
        if poly_mod(modulus, divisor) == 0:
            return False
    return True


def order_of_x(modulus):
    powers = field_powers(modulus)
    return None if powers is None else len(powers)


def is_primitive(modulus):
    degree = poly_degree(modulus)
    if not is_irreducible(modulus):
        return False
    powers = field_powers(modulus)
    if powers is None or len(powers) != (1 << degree) - 1:
        return False
    return len(set(powers)) == len(powers) and 0 not in powers


def check_hash_polynomial(modulus=HASH_POLYNOMIAL):
    if not is_irreducible(modulus):
        raise ValueError(f"hash polynomial {modulus:#x} is reducible")
    order = order_of_x(modulus)
    wanted = (1 << poly_degree(modulus)) - 1
    if order != wanted:
        raise ValueError(f"hash polynomial {modulus:#x}: x has order {order}, not {wanted}")
    return True


# HASH

def key_hash(key):
    return poly_mod(key, HASH_POLYNOMIAL)


def table_index(hash_value, banks=8):
    if banks == 8:
        return hash_value
    return (hash_value * banks) >> 3


def bank_and_row(key, banks=8):
    index = table_index(key_hash(key), banks)
    return index >> 8, index & 0xFF


def info_value(banks):
    return INFO_ID << 16 | REVISION << 8 | banks


def strobe_mask(strobe):
    return sum(0xFF << 8 * byte for byte in range(4) if strobe >> byte & 1)


def control_values(events):
    """Cycle and new CONTROL value of every CONTROL write, in acceptance order."""
    control = RESET_CONTROL
    values = []
    writes = sorted((e for e in events if isinstance(e, RegisterWrite) and e.address == REGISTERS["CONTROL"]),
                    key=lambda e: e.cycle)
    for write in writes:
        mask = strobe_mask(write.strobe)
        control = (write.value & mask | control & ~mask) & CONTROL_BITS
        values.append((write.cycle, control))
    return values


class FreezeSpans:
    """The counter cycles that FREEZE holds, from the CONTROL writes of a case."""

    def __init__(self, events):
        self.changes = [(cycle + FREEZE_DELAY, bool(value & FREEZE)) for cycle, value in control_values(events)]

    def holds(self, cycle):
        held = False
        for start, frozen in self.changes:
            if start > cycle:
                break
            held = frozen
        return held

    def holds_record(self, cycle):
        return self.holds(cycle + RECORD_LATENCY)

    # A beat reaches its counter at some cycle after the record that made it, which the case does
    # not fix. These say whether every such cycle, or some, lets it count.
    def counts_surely(self, cycle):
        return not self.holds(cycle + 1) and all(not frozen for start, frozen in self.changes if start > cycle + 1)

    def counts_possibly(self, cycle):
        return not self.holds(cycle + 1) or any(not frozen for start, frozen in self.changes if start > cycle + 1)


def cleared_counters(value, strobe=0xF):
    """Names of the counters that a COUNTER_CLEAR write clears, each bit under its byte strobe."""
    value &= strobe_mask(strobe)
    if value & 1:
        return COUNTER_NAMES
    return tuple(name for bit, name in enumerate(COUNTER_NAMES, 1) if value >> bit & 1)


# TIME

def entry_time(event_time):
    return event_time & ENTRY_TIME_MASK


def time_difference(a, b):
    """a - b for entry times, modulo 2^23 as a signed number."""
    difference = (a - b) & ENTRY_TIME_MASK
    if difference >= 1 << (ENTRY_TIME_BITS - 1):
        difference -= 1 << ENTRY_TIME_BITS
    return difference


# RECORDS

def field_bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


@dataclass
class Record:
    kind: int
    key: int = 0
    timestamp: int = 0
    tag: int = 0

    @property
    def event_time(self):
        return self.timestamp >> 7

    @property
    def entry_time(self):
        return entry_time(self.event_time)

    @property
    def is_heartbeat(self):
        return self.kind == KIND_HEARTBEAT


def decode_record(tdata):
    return Record(kind=field_bits(tdata, 1, 0),
                  key=field_bits(tdata, 87, 8),
                  timestamp=field_bits(tdata, 159, 96),
                  tag=field_bits(tdata, 181, 160))


def encode_record(record):
    tdata = record.kind & 0x3
    tdata |= (record.key & ((1 << KEY_BITS) - 1)) << 8
    tdata |= (record.timestamp & ((1 << 64) - 1)) << 96
    tdata |= (record.tag & ((1 << 22) - 1)) << 160
    return tdata


# RESULT BEAT

@dataclass(frozen=True)
class Beat:
    result: int
    type: int
    key: int
    direct: tuple = None          # (tag, entry time)
    consolidated: tuple = None


def encode_beat(beat):
    data = beat.result & 0x3
    data |= (beat.type & 0x3) << 2
    data |= (beat.key & ((1 << KEY_BITS) - 1)) << 8
    if beat.direct is not None:
        data |= 1 << 4
        data |= (beat.direct[0] & 0x3FFFFF) << 96
        data |= (beat.direct[1] & ENTRY_TIME_MASK) << 128
    if beat.consolidated is not None:
        data |= 1 << 5
        data |= (beat.consolidated[0] & 0x3FFFFF) << 160
        data |= (beat.consolidated[1] & ENTRY_TIME_MASK) << 192
    return data


def decode_beat(data):
    direct = consolidated = None
    if field_bits(data, 4, 4):
        direct = (field_bits(data, 117, 96), field_bits(data, 150, 128))
    if field_bits(data, 5, 5):
        consolidated = (field_bits(data, 181, 160), field_bits(data, 214, 192))
    return Beat(result=field_bits(data, 1, 0), type=field_bits(data, 3, 2),
                key=field_bits(data, 87, 8), direct=direct, consolidated=consolidated)


# EVENT TIME STATE

IN_SEQUENCE = "in_sequence"
FIRST = "first"
RESTART = "restart"
OUT_OF_SEQUENCE = "out_of_sequence"

# Statuses whose record leaves as a gap out of sequence
NOT_STORED = (FIRST, RESTART, OUT_OF_SEQUENCE)


class FeedTime:
    def __init__(self):
        self.reference = 0
        self.clear()

    def clear(self):
        self.valid = False
        self.last = self.reference
        self.previous_out = False
        self.previous_out_time = 0

    def observe(self, event_time, floor=None):
        """Sequence rules for one time; floor is None before the first settled cycle."""
        if not self.valid:
            if floor is not None and event_time < floor:
                return OUT_OF_SEQUENCE
            self.valid = True
            self.reference = event_time
            self.last = event_time
            self.previous_out = False
            return FIRST
        if self.reference <= event_time <= self.reference + STEP:
            self.reference = min(event_time, self.last)
            self.last = event_time
            self.previous_out = False
            return IN_SEQUENCE
        out_time = self.previous_out_time
        if self.previous_out and out_time <= event_time <= out_time + STEP:
            self.clear()
            return RESTART
        self.previous_out = True
        self.previous_out_time = event_time
        return OUT_OF_SEQUENCE


class Floor:
    """The floor register of first times.

    At every edge at which some feed is enabled and every enabled feed has a valid watermark, the
    register takes the smaller R of the enabled feeds, and it holds otherwise. At edge k it sees the
    enables after edge k - 1 and the watermarks set by the transfers of edges up to k - 2."""

    def __init__(self):
        self.value = None
        self.control = RESET_CONTROL
        self.watermarks = ((False, 0), (False, 0))
        self.changes = []           # (edge, control or None, watermarks or None)

    def written(self, cycle, control):
        self.changes.append((cycle + 1, control, None))

    def cycle_done(self, cycle, feeds):
        self.changes.append((cycle + 2, None, tuple((feed.valid, feed.reference) for feed in feeds)))

    def at(self, edge):
        """The register as a record accepted at this edge reads it."""
        self.changes.sort(key=lambda change: change[0])
        while self.changes and self.changes[0][0] <= edge:
            changed_at, control, watermarks = self.changes.pop(0)
            if control is not None:
                self.control = control
            if watermarks is not None:
                self.watermarks = watermarks
            if self.changes and self.changes[0][0] == changed_at:
                continue
            # Between changes the inputs hold, and taking the same minimum again changes nothing.
            enabled = [self.watermarks[f] for f in FEEDS if self.control >> f & 1]
            if enabled and all(valid for valid, _ in enabled):
                self.value = min(reference for _, reference in enabled)
        return self.value


# TABLE ENTRIES

@dataclass
class Entry:
    source: int
    type: int
    key: int
    time: int                  # entry time
    tag: int
    serial: int                # position in the acceptance order
    event_time: int = 0

    def side(self):
        return (self.tag, self.time)


def older(a, b, way_a, way_b):
    """True when entry a counts as older than entry b."""
    difference = time_difference(a.time, b.time)
    if difference != 0:
        return difference < 0
    if a.tag != b.tag:
        return a.tag < b.tag
    return way_a < way_b


def is_candidate(entry, incoming, window):
    return (entry is not None and entry.source != incoming.source and entry.type == incoming.type
            and entry.key == incoming.key and abs(time_difference(incoming.time, entry.time)) <= window)


def probe(ways, incoming, window):
    """The bucket decision for a record: ('match', way), ('insert', way) or ('evict', way)."""
    candidates = [way for way, entry in enumerate(ways) if is_candidate(entry, incoming, window)]
    if candidates:
        chosen = candidates[0]
        if len(candidates) == 2 and older(ways[1], ways[0], 1, 0):
            chosen = 1
        return "match", chosen
    for way, entry in enumerate(ways):
        if entry is None:
            return "insert", way
    return "evict", 0 if older(ways[0], ways[1], 0, 1) else 1


def expired(entry, horizon, window):
    return time_difference(entry_time(horizon), entry.time) > window


def gap_beat(result, entry):
    side = entry.side()
    if entry.source == DIRECT:
        return Beat(result, entry.type, entry.key, direct=side)
    return Beat(result, entry.type, entry.key, consolidated=side)


def match_beat(first, second):
    direct, consolidated = (first, second) if first.source == DIRECT else (second, first)
    return Beat(MATCH, first.type, first.key, direct=direct.side(), consolidated=consolidated.side())


# INPUT EVENTS

@dataclass
class Accepted:
    cycle: int
    feed: int
    record: Record
    line: int = 0


@dataclass
class RegisterWrite:
    cycle: int
    address: int
    value: int
    line: int = 0
    strobe: int = 0xF


@dataclass
class Result:
    bank: int
    position: object           # integer order within the bank, or None when free in order
    reasons: tuple             # result codes, any one of which is correct
    beat: Beat
    serials: tuple


@dataclass
class Leftover:
    bank: int
    row: int
    way: int
    entry: Entry
    may_expire: bool
    must_expire: bool


@dataclass
class Outcome:
    results: list = field(default_factory=list)
    leftovers: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)
    notes: list = field(default_factory=list)


# RECONCILER

class Reconciler:
    """Results of the acceptance order, as the interface specification states them.

    The table is kept as if the ager had not yet run. An entry is stale at a probe when an
    upper bound of the bank's effective horizon at that time is past it by more than the
    window, and a stale entry may already have left as gap expired. Results that depend on
    the ager's timing carry every reason that is correct, and are free in order."""

    def __init__(self, banks=8):
        if banks not in (6, 7, 8):
            raise ValueError("BANKS must be 6, 7 or 8")
        self.banks = banks

    def run(self, events):
        outcome = Outcome()
        self.freeze = FreezeSpans(events)
        steps = self._time_pass(events, outcome)
        self.statuses = [(step["event"], step["status"]) for step in steps]
        bounds = self._horizon_bounds(steps)
        self._table_pass(steps, bounds, outcome)
        return outcome

    # Event time, counters and acceptance checks, in acceptance order
    def _time_pass(self, events, outcome):
        ordered = sorted(events, key=lambda e: (e.cycle, 0 if isinstance(e, RegisterWrite) else 1,
                                                getattr(e, "feed", 0)))
        feeds = [FeedTime(), FeedTime()]
        control = RESET_CONTROL
        window = RESET_WINDOW
        lead_limit = RESET_LEAD_LIMIT
        counters = dict.fromkeys(("DIRECT_RECORDS", "CONSOLIDATED_RECORDS",
                                  "DIRECT_OUT_OF_SEQUENCE", "CONSOLIDATED_OUT_OF_SEQUENCE",
                                  "DIRECT_RESTARTS", "CONSOLIDATED_RESTARTS"), 0)
        window_writes = []
        last_clear = {}
        clear_cycle = {}
        event_cycles = {name: [] for name in counters}
        late = dict.fromkeys(counters, 0)      # events before the clear that may be counted after it
        taken = dict.fromkeys(counters, 0)     # events in the clear's cycle that it may take

        def count(name, cycle):
            if self.freeze.holds_record(cycle):
                return
            counters[name] += 1
            event_cycles[name].append(cycle)
            if clear_cycle.get(name) == cycle:
                taken[name] += 1

        window_low = window
        lead_allowance = [None, None]
        steps = []
        cycle = None
        floor = Floor()

        for event in ordered:
            if event.cycle != cycle:
                if cycle is not None:
                    floor.cycle_done(cycle, feeds)
                cycle = event.cycle

            if isinstance(event, RegisterWrite):
                mask = strobe_mask(event.strobe)
                if event.address == REGISTERS["CONTROL"]:
                    new = (event.value & mask | control & ~mask) & CONTROL_BITS
                    for feed in FEEDS:
                        if (new ^ control) >> feed & 1:
                            feeds[feed].clear()
                    control = new
                    floor.written(event.cycle, control)
                elif event.address == REGISTERS["WINDOW"]:
                    window = (event.value & mask | window & ~mask) & 0xFFFFF
                    window_low = min(window_low, window)
                    window_writes.append(event.cycle)
                elif event.address == REGISTERS["LEAD_LIMIT"]:
                    lead_limit = min((event.value & mask | lead_limit & ~mask) & 0x1FFFFF, 1 << 20)
                    # A lowered limit leaves the present lead in place; the feed is held until it is back within.
                    for feed in FEEDS:
                        if feeds[feed].valid and feeds[1 - feed].valid:
                            lead = feeds[feed].reference - feeds[1 - feed].reference
                            if lead > lead_limit:
                                lead_allowance[feed] = max(lead, lead_allowance[feed] or 0)
                elif event.address == REGISTERS["COUNTER_CLEAR"]:
                    for name in cleared_counters(event.value, event.strobe):
                        # result counters restart from the record steps that follow
                        last_clear[name] = len(steps)
                        if name in counters:
                            counters[name] = 0
                            clear_cycle[name] = event.cycle
                            taken[name] = 0
                            late[name] = sum(1 for cycle in event_cycles[name]
                                             if event.cycle - CLEAR_GUARD <= cycle < event.cycle)
                continue

            feed = event.feed
            name = FEED_NAMES[feed].upper()
            state = feeds[feed]
            other = feeds[1 - feed]
            if not control >> feed & 1:
                outcome.notes.append(f"line {event.line}: record on the disabled {FEED_NAMES[feed]} feed")
            other_enabled = control >> (1 - feed) & 1
            if state.valid and other_enabled and other.valid:
                lead = state.reference - other.reference
                bound = lead_limit + 2 * STEP
                if lead <= lead_limit:
                    lead_allowance[feed] = None
                elif lead_allowance[feed] is not None:
                    bound = max(bound, lead_allowance[feed] + 2 * STEP)
                if lead > bound:
                    outcome.notes.append(f"line {event.line}: {FEED_NAMES[feed]} leads by {lead} units, "
                                         "past the alignment bound")

            enabled = tuple(f for f in FEEDS if control >> f & 1)
            reference_before = state.reference
            valid_before = state.valid
            status = state.observe(event.record.event_time, floor.at(event.cycle))
            if status in (OUT_OF_SEQUENCE, RESTART):
                count(f"{name}_OUT_OF_SEQUENCE", event.cycle)
            if status == RESTART:
                count(f"{name}_RESTARTS", event.cycle)
            if not event.record.is_heartbeat:
                count(f"{name}_RECORDS", event.cycle)
            steps.append(dict(event=event, status=status, window=window, window_low=window_low, enabled=enabled,
                              reference_before=reference_before if valid_before else None,
                              references=(feeds[0].reference if feeds[0].valid else None,
                                          feeds[1].reference if feeds[1].valid else None)))
            window_low = window

        for step in steps:
            event = step["event"]
            if event.record.is_heartbeat:
                continue
            for cycle in window_writes:
                if cycle - WINDOW_WRITE_GUARD <= event.cycle <= cycle + WINDOW_WRITE_GUARD:
                    outcome.notes.append(f"line {event.line}: record within {WINDOW_WRITE_GUARD} cycles "
                                         "of a WINDOW write, which it may use or not")
        self.final_references = tuple(feeds[f].reference if feeds[f].valid else None for f in FEEDS)
        self.final_enabled = tuple(f for f in FEEDS if control >> f & 1)
        self.final_window = window
        self.final_window_low = window_low
        self.last_clear = last_clear
        outcome.counters.update({k: (v - taken[k], v + late[k]) for k, v in counters.items()})
        return steps

    # Upper bound of each bank's effective horizon before each of its records issues
    def _horizon_bounds(self, steps):
        # Running maximum of each feed's reference time over the acceptance order.
        running = [None, None]
        prefix = []
        for step in steps:
            prefix.append(tuple(running))
            for feed in FEEDS:
                value = step["references"][feed]
                if value is not None and (running[feed] is None or value > running[feed]):
                    running[feed] = value
        final_running = tuple(running)

        bank_steps = {}
        for index, step in enumerate(steps):
            record = step["event"].record
            if record.is_heartbeat:
                continue
            bank, _ = bank_and_row(record.key, self.banks)
            bank_steps.setdefault(bank, []).append(index)

        bounds = {}
        for bank, indices in bank_steps.items():
            following = [None, None]
            next_of_feed = []
            for index in reversed(indices):
                following[steps[index]["event"].feed] = index
                next_of_feed.append(tuple(following))
            next_of_feed.reverse()
            best = None
            for index, nexts in zip(indices, next_of_feed):
                terms = []
                for feed in steps[index]["enabled"]:
                    limit = prefix[nexts[feed]][feed] if nexts[feed] is not None else final_running[feed]
                    if limit is not None:
                        terms.append(limit)
                if terms:
                    value = min(terms)
                    best = value if best is None else max(best, value)
                bounds[index] = best
        self.bank_final_bound = {}
        final_terms = [final_running[f] for f in self.final_enabled if final_running[f] is not None]
        for bank in range(self.banks):
            last = bounds[bank_steps[bank][-1]] if bank in bank_steps else None
            candidates = [v for v in (last, min(final_terms) if final_terms else None) if v is not None]
            self.bank_final_bound[bank] = max(candidates) if candidates else None
        return bounds

    # Probe, match, insert and evict, bank by bank in acceptance order
    def _table_pass(self, steps, bounds, outcome):
        def smallest_window(entry, until):
            lows = [steps[j]["window_low"] for j in range(entry.serial + 1, min(until, len(steps) - 1) + 1)]
            if until >= len(steps):
                lows.append(self.final_window_low)
            return min([steps[entry.serial]["window"]] + lows)

        tables = {}
        positions = [0] * self.banks
        certain = dict.fromkeys(RESULT_NAMES, 0)
        possible = dict.fromkeys(RESULT_NAMES, 0)

        # A beat made before its counter's last clear may be transferred before or after it, and
        # FREEZE may hold its counter at some of the cycles at which it can be transferred.
        def counted_surely(reason, serial):
            return (serial >= self.last_clear.get(RESULT_COUNTERS[RESULT_NAMES[reason]], 0)
                    and self.freeze.counts_surely(steps[serial]["event"].cycle))

        def counted_possibly(serial):
            return self.freeze.counts_possibly(steps[serial]["event"].cycle)

        def emit(bank, reasons, beat, serials, ordered, made):
            position = None
            if ordered:
                position = positions[bank]
                positions[bank] += 1
            outcome.results.append(Result(bank, position, tuple(reasons), beat, serials))
            if len(reasons) == 1 and counted_surely(reasons[0], made):
                certain[RESULT_NAMES[reasons[0]]] += 1
            if counted_possibly(made):
                for reason in reasons:
                    possible[RESULT_NAMES[reason]] += 1

        for index, step in enumerate(steps):
            event = step["event"]
            record = event.record
            if record.is_heartbeat:
                continue
            bank, row = bank_and_row(record.key, self.banks)
            source = event.feed
            incoming = Entry(source, record.kind, record.key, record.entry_time, record.tag, index,
                             record.event_time)

            if step["status"] in NOT_STORED:
                emit(bank, (GAP_OUT_OF_SEQUENCE,), gap_beat(GAP_OUT_OF_SEQUENCE, incoming), (index,), True, index)
                continue

            window = step["window"]
            bound = bounds[index]
            ways = tables.setdefault((bank, row), [None] * WAYS)

            # The ager may have retired an entry under any window in force since it was stored.
            def stale(entry):
                return bound is not None and expired(entry, bound, smallest_window(entry, index))

            apart = [entry for entry in ways if entry is not None
                     and abs(entry.event_time - incoming.event_time) > SPAN_LIMIT]
            if apart:
                outcome.notes.append(f"line {event.line}: the bucket holds an entry more than 2^22 - 1 units "
                                     "from the record, so the eviction and the window test between them are free")
            elif all(ways) and abs(ways[0].event_time - ways[1].event_time) > SPAN_LIMIT:
                outcome.notes.append(f"line {event.line}: the bucket's entries lie more than 2^22 - 1 units "
                                     "apart, so the eviction is free")

            action, way = probe(ways, incoming, window)
            if action == "match":
                if stale(ways[way]):
                    outcome.notes.append(f"line {event.line}: the partner may already have left as gap "
                                         "expired; the result depends on the ager's timing")
                partner = ways[way]
                ways[way] = None
                emit(bank, (MATCH,), match_beat(incoming, partner), (partner.serial, index), True, index)
                continue
            if action == "insert":
                ways[way] = incoming
                continue

            evicted = ways[way]
            if stale(ways[1 - way]) and not stale(evicted):
                outcome.notes.append(f"line {event.line}: the eviction passes over a stale entry; "
                                     "the result depends on the ager's timing")
            ways[way] = incoming
            if stale(evicted):
                emit(bank, (GAP_EVICTED, GAP_EXPIRED), gap_beat(GAP_EVICTED, evicted), (evicted.serial,), False,
                     index)
            else:
                emit(bank, (GAP_EVICTED,), gap_beat(GAP_EVICTED, evicted), (evicted.serial,), True, index)

        # Entries left in the table
        for (bank, row), ways in sorted(tables.items()):
            bound = self.bank_final_bound.get(bank)
            horizon = None
            references = [self.final_references[f] for f in self.final_enabled]
            if references and None not in references:
                horizon = min(references)
            for way, entry in enumerate(ways):
                if entry is None:
                    continue
                window = self.final_window
                may = bound is not None and expired(entry, bound, smallest_window(entry, len(steps)))
                must = horizon is not None and expired(entry, horizon, window)
                outcome.leftovers.append(Leftover(bank, row, way, entry, may or must, must))
                if must and counted_surely(GAP_EXPIRED, entry.serial):
                    certain["gap_expired"] += 1
                if (may or must) and counted_possibly(entry.serial):
                    possible["gap_expired"] += 1

        for name, register in RESULT_COUNTERS.items():
            outcome.counters[register] = (certain[name], possible[name])


# CASE FILES

def parse_number(text):
    text = text.replace("_", "")
    if text.endswith("u"):
        return int(text[:-1], 0) << 7
    return int(text, 0)


def parse_case(lines):
    """Accepted records and register writes of a case file, and its BANKS."""
    events = []
    banks = 8
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        try:
            if words[0] == "banks":
                banks = int(words[1])
                continue
            cycle = int(words[0], 0)
            what = words[1]
            if what == "write":
                name = words[2].upper()
                address = REGISTERS[name] if name in REGISTERS else int(words[2], 0)
                if len(words) not in (4, 5):
                    raise ValueError("a write takes a register, a value and an optional strobe")
                strobe = int(words[4], 0) if len(words) == 5 else 0xF
                if not 0 <= strobe <= 0xF:
                    raise ValueError("the strobe has four bits")
                events.append(RegisterWrite(cycle, address, parse_number(words[3]), number, strobe))
                continue
            feed = FEED_NAMES.index(what)
            if words[2] == "raw":
                record = decode_record(int(words[3], 16))
            elif words[2] == "heartbeat":
                record = Record(KIND_HEARTBEAT, timestamp=parse_number(words[3]))
                if len(words) != 4:
                    raise ValueError("extra fields")
            else:
                kind = KIND_NAMES.index(words[2])
                if len(words) != 6:
                    raise ValueError("a record takes kind, key, timestamp and tag")
                record = Record(kind, parse_number(words[3]), parse_number(words[4]), parse_number(words[5]))
            events.append(Accepted(cycle, feed, record, number))
        except (IndexError, ValueError, KeyError) as error:
            raise ValueError(f"line {number}: cannot read '{raw.rstrip()}' ({error})") from None
    return events, banks


def format_outcome(outcome, banks):
    lines = []
    ordered = sorted(outcome.results, key=lambda r: (r.bank, r.position is None,
                                                     r.position if r.position is not None else 0,
                                                     r.serials))
    for result in ordered:
        position = "-" if result.position is None else str(result.position)
        reasons = "|".join(RESULT_NAMES[r] for r in result.reasons)
        lines.append(f"result {result.bank} {position} {reasons} {encode_beat(result.beat):064x}")
    for left in outcome.leftovers:
        state = "expire" if left.must_expire else "pending_or_expire" if left.may_expire else "pending"
        beat = gap_beat(GAP_EXPIRED, left.entry)
        lines.append(f"{state} {left.bank} {left.row} {left.way} {encode_beat(beat):064x}")
    for register, (low, high) in sorted(outcome.counters.items()):
        lines.append(f"counter {register} {low} {high}")
    lines.append(f"register INFO {info_value(banks):#010x}")
    for note in outcome.notes:
        lines.append(f"note {note}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected results of a Hoarfrost-FRC case file.")
    parser.add_argument("case", help="case file")
    parser.add_argument("--banks", type=int, help="BANKS, overriding the case file")
    args = parser.parse_args(argv)

    check_hash_polynomial()
    with open(args.case) as handle:
        events, banks = parse_case(handle)
    banks = args.banks or banks
    outcome = Reconciler(banks).run(events)
    for line in format_outcome(outcome, banks):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
