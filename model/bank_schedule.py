#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque
from multiprocessing import Pool

import frc_model as frc

# SCHEDULE CONSTANTS
FORCED_AGE_PERIOD = 16
IDLE_AGE_SPACING = 3
AGE_BUFFER_DEPTH = 2
WRITE_DELAY = 3                 # W is three cycles after I


# WORKLOAD

def workload(seed, events, one_feed_share, spread, delay):
    """Record lists of both feeds: each event on both, inside the window, a few on one only."""
    generator = random.Random(seed)
    direct, consolidated = [], []
    time = 1 << 12
    for serial in range(events):
        time += generator.randint(0, spread)
        kind = generator.randint(1, 3)
        key = generator.getrandbits(frc.KEY_BITS)
        copies = [frc.DIRECT, frc.CONSOLIDATED]
        if generator.random() < one_feed_share:
            copies = [generator.choice(copies)]
        for feed in copies:
            when = time + (generator.randint(0, delay) if feed == frc.CONSOLIDATED else 0)
            record = frc.Record(kind, key, (when << 7) | generator.getrandbits(7), serial & 0x3FFFFF)
            (direct if feed == frc.DIRECT else consolidated).append(record)
    consolidated.sort(key=lambda record: record.timestamp)
    return direct, consolidated


# PIPELINE OPERATIONS

class Operation:
    __slots__ = ("kind", "row", "record", "feed", "in_sequence", "horizon", "write", "results")

    def __init__(self, kind, row=0, record=None, feed=0, in_sequence=True, horizon=None):
        self.kind = kind
        self.row = row
        self.record = record
        self.feed = feed
        self.in_sequence = in_sequence
        self.horizon = horizon
        self.write = False
        self.results = []


class Queued:
    __slots__ = ("order", "feed", "row", "record", "in_sequence", "reference", "written")

    def __init__(self, order, feed, row, record, in_sequence, reference, written):
        self.order = order
        self.feed = feed
        self.row = row
        self.record = record
        self.in_sequence = in_sequence
        self.reference = reference
        self.written = written


class Bank:
    def __init__(self, queue_depth, result_depth):
        self.queue_depth = queue_depth
        self.result_depth = result_depth
        self.queues = (deque(), deque())
        self.table = {}
        self.pipeline = deque([None] * WRITE_DELAY, maxlen=WRITE_DELAY)  # issued one, two, three cycles ago
        self.results = deque()
        self.result_reserved = 0
        self.age_buffer = deque()
        self.age_reserved = 0
        self.channel = None
        self.age_row = 0
        self.effective = None
        self.last_age = -IDLE_AGE_SPACING
        self.age_due = False
        self.max_queue = [0, 0]
        self.max_results = 0
        self.ops = {"record": 0, "age": 0}


# SIMULATION

class Simulation:
    def __init__(self, banks, queue_depth, result_depth, streams, window=frc.RESET_WINDOW,
                 lead_limit=frc.RESET_LEAD_LIMIT):
        self.banks = [Bank(queue_depth, result_depth) for _ in range(banks)]
        self.bank_count = banks
        self.window = window
        self.lead_limit = lead_limit
        self.streams = [deque(stream) for stream in streams]
        self.feed_time = [frc.FeedTime(), frc.FeedTime()]
        self.floor = frc.Floor()
        self.watermark = [(False, 0), (False, 0)]
        self.staged_watermark = list(self.watermark)
        self.port = [None, None]
        self.tready = [True, True]
        self.arrival = 0
        self.cycle = 0
        self.accepted = 0
        self.transfers = 0
        self.merge_pointer = 0
        self.room_stalls = [0, 0]
        self.max_lead = 0
        self.counts = dict.fromkeys(frc.RESULT_NAMES, 0)

    def horizon(self, bank):
        terms = []
        for feed in frc.FEEDS:
            valid, reference = self.watermark[feed]
            if not valid:
                return None
            oldest = None
            port = self.port[feed]
            if port is not None and port[0] == bank:
                oldest = port[4]
            if bank.queues[feed]:
                oldest = bank.queues[feed][0].reference
            terms.append(reference if oldest is None else oldest)
        return min(terms)

    def step(self):
        cycle = self.cycle

        # Merge: age beats first, then round robin; one beat a cycle with result_tready high
        chosen = None
        for age_first in (True, False):
            for offset in range(self.bank_count):
                index = (self.merge_pointer + offset) % self.bank_count
                channel = self.banks[index].channel
                if channel is not None and (channel[0] or not age_first):
                    chosen = index
                    break
            if chosen is not None:
                break
        if chosen is not None:
            beat = self.banks[chosen].channel
            self.counts[frc.RESULT_NAMES[beat[1]]] += 1
            self.banks[chosen].channel = None
            self.merge_pointer = (chosen + 1) % self.bank_count
            self.transfers += 1

        for index, bank in enumerate(self.banks):
            self.bank_cycle(index, bank, cycle)

        # Broadcast: the port register's record is written into its bank queue
        for feed in frc.FEEDS:
            port = self.port[feed]
            if port is None:
                continue
            bank, row, record, in_sequence, reference, order = port
            queue = bank.queues[feed]
            if len(queue) >= bank.queue_depth:
                raise AssertionError(f"cycle {cycle}: {frc.FEED_NAMES[feed]} queue overflow")
            queue.append(Queued(order, feed, row, record, in_sequence, reference, cycle))
            bank.max_queue[feed] = max(bank.max_queue[feed], len(queue))
        self.port = [None, None]

        # Acceptance: tready is the register loaded at the end of the cycle before
        watermark_before = list(self.watermark)
        for feed in frc.FEEDS:
            if not (self.tready[feed] and self.streams[feed]):
                continue
            record = self.streams[feed].popleft()
            status = self.feed_time[feed].observe(record.event_time, self.floor.at(cycle))
            reference = self.watermark[feed][1]
            bank_index, row = frc.bank_and_row(record.key, self.bank_count)
            self.port[feed] = (self.banks[bank_index], row, record, status not in frc.NOT_STORED,
                               reference, self.arrival)
            self.arrival += 1
            self.accepted += 1
        self.floor.cycle_done(cycle, self.feed_time)

        # The watermark moves one cycle after acceptance
        self.watermark = self.staged_watermark
        if all(valid for valid, _ in self.watermark):
            self.max_lead = max(self.max_lead, abs(self.watermark[0][1] - self.watermark[1][1]))
        self.staged_watermark = [(state.valid, state.reference) for state in self.feed_time]

        # tready for the next cycle
        for feed in frc.FEEDS:
            room = all(bank.queue_depth - len(bank.queues[feed]) >= 2 for bank in self.banks)
            valid, reference = watermark_before[feed]
            other_valid, other_reference = watermark_before[1 - feed]
            aligned = not valid or (other_valid and reference - other_reference <= self.lead_limit)
            horizons = [bank.effective for bank in self.banks if bank.effective is not None]
            in_range = not valid or not horizons or reference - min(horizons) <= frc.RANGE
            self.tready[feed] = room and aligned and in_range
            if not room:
                self.room_stalls[feed] += 1
        self.cycle += 1

    def bank_cycle(self, index, bank, cycle):
        pipeline = bank.pipeline
        writing = pipeline[2]

        # W: results into the result queue or the age buffer
        if writing is not None:
            if writing.kind == "record":
                bank.result_reserved -= 1
                if writing.results:
                    bank.results.append((False, writing.results[0][0], cycle))
                    bank.max_results = max(bank.max_results, len(bank.results))
            else:
                bank.age_reserved -= AGE_BUFFER_DEPTH
                for result in writing.results:
                    bank.age_buffer.append((True, result[0], cycle))

        # Result channel to the merge, loaded from entries written in earlier cycles
        if bank.channel is None:
            for source in (bank.age_buffer, bank.results):
                if source and source[0][2] < cycle:
                    bank.channel = source.popleft()
                    break

        # C: the table update, in issue order
        deciding = pipeline[1]
        if deciding is not None:
            self.decide(bank, deciding)

        # I: issue, blocked while W writes
        if cycle % FORCED_AGE_PERIOD == 0:
            bank.age_due = True
        issued = None
        if not (writing is not None and writing.write):
            waiting = [queue[0] for queue in bank.queues if queue and queue[0].written < cycle]
            age_room = not bank.age_buffer and bank.age_reserved == 0
            age_room = age_room and (bank.effective is not None or self.horizon(bank) is not None)
            result_room = len(bank.results) + bank.result_reserved < bank.result_depth
            if bank.age_due and age_room:
                issued = self.age_operation(index, bank)
            elif waiting and result_room:
                head = min(waiting, key=lambda queued: queued.order)
                bank.queues[head.feed].popleft()
                issued = Operation("record", head.row, head.record, head.feed, head.in_sequence)
                bank.result_reserved += 1
                bank.ops["record"] += 1
            elif not waiting and age_room and cycle - bank.last_age >= IDLE_AGE_SPACING:
                issued = self.age_operation(index, bank)
            if issued is not None and issued.kind == "age":
                bank.last_age = cycle
                bank.age_due = False
        pipeline.appendleft(issued)

    def age_operation(self, index, bank):
        horizon = self.horizon(bank)
        if bank.effective is None:
            bank.effective = horizon
        elif bank.age_row == 0 and horizon is not None:
            bank.effective = max(bank.effective, min(horizon, bank.effective + frc.STEP))
        operation = Operation("age", bank.age_row, horizon=bank.effective)
        bank.age_row = (bank.age_row + 1) % frc.ROWS
        bank.age_reserved += AGE_BUFFER_DEPTH
        bank.ops["age"] += 1
        return operation

    def decide(self, bank, operation):
        ways = bank.table.setdefault(operation.row, [None, None])
        if operation.kind == "age":
            for way, entry in enumerate(ways):
                if entry is not None and frc.expired(entry, operation.horizon, self.window):
                    operation.results.append((frc.GAP_EXPIRED, entry))
                    ways[way] = None
                    operation.write = True
            return
        record = operation.record
        incoming = frc.Entry(operation.feed, record.kind, record.key, record.entry_time, record.tag, 0)
        if not operation.in_sequence:
            operation.results.append((frc.GAP_OUT_OF_SEQUENCE, incoming))
            return
        action, way = frc.probe(ways, incoming, self.window)
        operation.write = True
        if action == "match":
            operation.results.append((frc.MATCH, ways[way]))
            ways[way] = None
        else:
            if action == "evict":
                operation.results.append((frc.GAP_EVICTED, ways[way]))
            ways[way] = incoming


def run(config):
    banks, queue_depth, result_depth, cycles, warmup, seed = config[:6]
    lead_limit = config[6] if len(config) > 6 else frc.RESET_LEAD_LIMIT
    events = cycles + warmup
    streams = workload(seed, events, one_feed_share=0.01, spread=2, delay=64)
    simulation = Simulation(banks, queue_depth, result_depth, streams, lead_limit=lead_limit)
    for _ in range(warmup):
        simulation.step()
    accepted, transfers = simulation.accepted, simulation.transfers
    stalls = list(simulation.room_stalls)
    matches = simulation.counts["match"]
    simulation.max_lead = 0
    for _ in range(cycles):
        simulation.step()
    rate = 1000.0 * (simulation.accepted - accepted) / cycles
    port = (simulation.transfers - transfers) / cycles
    room = sum(simulation.room_stalls) - sum(stalls)
    matched = 2 * (simulation.counts["match"] - matches) / max(1, simulation.accepted - accepted)
    return dict(banks=banks, queue_depth=queue_depth, result_depth=result_depth, lead_limit=lead_limit,
                rate=rate, port=port,
                room_share=room / (2.0 * cycles),
                max_queue=max(max(bank.max_queue) for bank in simulation.banks),
                max_results=max(bank.max_results for bank in simulation.banks),
                matched=matched, lead=simulation.max_lead)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Sustained acceptance of the bank schedule.")
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--warmup", type=int, default=5000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--lead-limit", type=int, default=256,
                        help="LEAD_LIMIT of the extra rows, in units of 128 ns")
    args = parser.parse_args(argv)

    configs = []
    for queue_depth in (2, 3, 4, 5, 6):
        configs.append((8, queue_depth, 4, args.cycles, args.warmup, args.seed))
    for result_depth in (1, 2, 3):
        configs.append((8, 4, result_depth, args.cycles, args.warmup, args.seed))
    for banks in (6, 7):
        configs.append((banks, 4, 2, args.cycles, args.warmup, args.seed))
        configs.append((banks, 4, 4, args.cycles, args.warmup, args.seed))
    for banks in (6, 7, 8):
        configs.append((banks, 4, 4, args.cycles, args.warmup, args.seed, args.lead_limit))
    with Pool(args.jobs) as pool:
        rows = pool.map(run, configs)

    print(f"{'BANKS':>5} {'queue':>5} {'result':>6} {'lead limit':>10} {'records/1000':>12} {'beats/cycle':>11} "
          f"{'matched':>7} {'room stall':>10} {'max lead':>8} {'max queue':>9} {'max result':>10}")
    for row in rows:
        print(f"{row['banks']:>5} {row['queue_depth']:>5} {row['result_depth']:>6} {row['lead_limit']:>10} "
              f"{row['rate']:>12.0f} "
              f"{row['port']:>11.3f} {row['matched']:>7.3f} {row['room_share']:>10.3f} {row['lead']:>8} "
              f"{row['max_queue']:>9} {row['max_results']:>10}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
