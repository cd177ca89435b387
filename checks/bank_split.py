#!/usr/bin/env python3
"""Counts each bank's registers in its own strip and in every other region of a placed layout, and holds
the share outside the own strip to a bound."""

import argparse
import re
import subprocess
import sys
from collections import Counter, defaultdict

from defread import Def, Lef
from floorplan_check import box
from spares import has_prefix, is_spare, used_note

KEY = "bank_split"
BANK_SETTINGS = ["bank_pattern", "way_pattern", "macro_master", "cell_lefs", "macro_lefs", "tap_master",
                 "filler_masters"]
FLOP = re.compile(r"^(SDF[HL]x|DFF|ASYNC)")
LATCH = re.compile(r"^D[HL]Lx")
CLOCK_GATE = re.compile(r"^ICG")

# Clock and scan pins tie every bank to the trees and chains, and nets wider than this are clocks,
# resets or selects, so neither takes part in the vote.
SKIP_PINS = {"CLK", "GCLK", "clk", "SE", "SI"}
FANOUT_LIMIT = 64


def read_bank_settings(path):
    script = f"source {{{path}}}\n" + "".join(
        f'if {{[info exists {name}]}} {{ puts "{name}\\t[string map {{\\n " "}} [set {name}]]" }}\n'
        for name in BANK_SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode:
        raise RuntimeError(f"settings {path}: {result.stderr.strip()}")
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    missing = [name for name in BANK_SETTINGS if name not in settings]
    if missing:
        raise RuntimeError(f"settings {path}: missing {', '.join(missing)}")
    settings["fill"] = set(settings["filler_masters"].split()) | {settings["tap_master"]}
    return settings


def pending_listed(path):
    """The rows of the pending list whose key is this check's."""
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not line.startswith("#") and words[0] == KEY:
                rows.append(line.strip())
    return rows


# REGIONS

class Regions:
    """Each bank's own area, the rest of the channel, and the west and east strips, in DEF units.

    Every rectangle is closed at its lower edges and open at its upper ones, so a point on a shared
    edge lies in one region only."""

    def __init__(self, design, lef, settings):
        self.lx, self.ly, self.ux, self.uy = design.core()
        ways = defaultdict(dict)
        for name, component in design.components.items():
            if component["master"] != settings["macro_master"]:
                continue
            bank = re.search(settings["bank_pattern"], name)
            way = re.search(settings["way_pattern"], name)
            if not bank or not way:
                raise RuntimeError(f"memory {name} has no bank or way in its name")
            if component["x"] is None:
                raise RuntimeError(f"memory {name} is not placed")
            bank, way = int(bank.group(1)), int(way.group(1))
            if way in ways[bank]:
                raise RuntimeError(f"bank {bank} way {way} twice")
            ways[bank][way] = box(design, lef, name)
        if not ways:
            raise RuntimeError(f"no {settings['macro_master']} in {design.path}")

        # Rows
        middle = (self.ly + self.uy) / 2
        self.row = {}
        for bank, pair in ways.items():
            if sorted(pair) != [0, 1]:
                raise RuntimeError(f"bank {bank} has ways {sorted(pair)}, not 0 and 1")
            if pair[0][2] >= pair[1][0]:
                raise RuntimeError(f"bank {bank}: way 0 is not west of way 1")
            rows = {"north" if (shape[1] + shape[3]) / 2 >= middle else "south" for shape in pair.values()}
            if len(rows) != 1:
                raise RuntimeError(f"bank {bank} has a memory in each row")
            self.row[bank] = rows.pop()
        north = [bank for bank, row in self.row.items() if row == "north"]
        south = [bank for bank, row in self.row.items() if row == "south"]
        if not north or not south:
            raise RuntimeError("memories are not in a north and a south row")
        north_bottom = min(ways[bank][way][1] for bank in north for way in (0, 1))
        south_top = max(ways[bank][way][3] for bank in south for way in (0, 1))
        if north_bottom <= south_top:
            raise RuntimeError("no channel between the memory rows")
        self.split = (south_top + north_bottom) / 2

        # Own areas, channel and side strips
        self.areas = {}
        for bank, pair in sorted(ways.items()):
            low, high = (self.split, self.uy) if self.row[bank] == "north" else (self.ly, self.split)
            self.areas[bank] = (pair[0][2], low, pair[1][0], high)
        shapes = [shape for pair in ways.values() for shape in pair.values()]
        self.west_x = min(shape[0] for shape in shapes)
        self.east_x = max(shape[2] for shape in shapes)
        self.channel = (self.west_x, south_top, self.east_x, north_bottom)
        self.west = (self.lx, self.ly, self.west_x, self.uy)
        self.east = (self.east_x, self.ly, self.ux, self.uy)
        self.ways = dict(ways)

        # Neighbours in the same row
        self.neighbours = {}
        for members in (north, south):
            order = sorted(members, key=lambda bank: self.areas[bank][0])
            for index, bank in enumerate(order):
                self.neighbours[bank] = order[max(index - 1, 0):index] + order[index + 1:index + 2]

    @staticmethod
    def inside(shape, x, y):
        x1, y1, x2, y2 = shape
        return x1 <= x < x2 and y1 <= y < y2

    def of(self, x, y):
        """Every region that holds the point, which must be exactly one."""
        found = [f"bank{bank}" for bank, shape in self.areas.items() if self.inside(shape, x, y)]
        if not found and self.inside(self.channel, x, y):
            found.append("channel")
        if self.inside(self.west, x, y):
            found.append("west")
        if self.inside(self.east, x, y):
            found.append("east")
        return found

    def names(self):
        return [f"bank{bank}" for bank in sorted(self.areas)] + ["channel", "west", "east"]


def centre(design, lef, name):
    x1, y1, x2, y2 = box(design, lef, name)
    return (x1 + x2) / 2, (y1 + y2) / 2


# REGISTERS

def count_registers(design, lef, settings, regions):
    """Per bank the registers in each region (none where a register lies in no region or in several), the
    registers that do so, and the bank's latches, clock gates and spare flops that are left out."""
    pattern = re.compile(settings["bank_pattern"])
    counts = defaultdict(Counter)
    astray = []
    left_out = Counter()
    for name, component in design.components.items():
        master = component["master"]
        bank = pattern.search(name)
        if not bank:
            continue
        if LATCH.match(master) or CLOCK_GATE.match(master):
            left_out["latches" if LATCH.match(master) else "clock gates"] += 1
            continue
        if not FLOP.match(master):
            continue
        if is_spare(name):
            left_out["spare flops"] += 1
            continue
        bank = int(bank.group(1))
        if bank not in regions.areas:
            raise RuntimeError(f"register {name} names bank {bank}, which has no memories")
        if component["x"] is None:
            astray.append((name, None, []))
            counts[bank]["none"] += 1
            continue
        x, y = centre(design, lef, name)
        found = regions.of(x, y)
        if len(found) == 1:
            counts[bank][found[0]] += 1
        else:
            astray.append((name, (x, y), found))
            counts[bank]["none"] += 1
    return counts, astray, left_out


# CONNECTIVITY

def attribute_cells(design, lef, settings):
    """A label (bankN, shared or unlinked) for every standard cell that is not a flop.

    Cells named after a bank take it, other cells of a named module and the ports are shared, and the
    rest take, round by round, the label that most of their labelled neighbours have. A tie, or a
    majority for shared, makes the cell shared."""
    pattern = re.compile(settings["bank_pattern"])
    labels, open_cells, kept = {}, set(), set()
    for name, component in design.components.items():
        master = component["master"]
        if master in settings["fill"] or (has_prefix(name) and is_spare(name)):
            continue
        kept.add(name)
        bank = pattern.search(name)
        if has_prefix(name):
            open_cells.add(name)
        elif bank:
            labels[name] = f"bank{int(bank.group(1))}"
        elif "." in name:
            labels[name] = "shared"
        else:
            open_cells.add(name)
    named = len(labels)

    neighbours = defaultdict(set)
    for pins in design.nets.values():
        if len(pins) > FANOUT_LIMIT:
            continue
        members = []
        for component, pin in pins:
            if pin in SKIP_PINS:
                continue
            if component == "PIN":
                key = f"PIN {pin}"
                labels[key] = "shared"
                members.append(key)
            elif component in kept:
                members.append(component)
        for member in members:
            if member in open_cells:
                neighbours[member].update(other for other in members if other != member)

    rounds = 0
    while open_cells:
        decided = {}
        for cell in open_cells:
            votes = Counter(labels[other] for other in neighbours[cell] if other in labels)
            if not votes:
                continue
            ranked = votes.most_common(2)
            tied = len(ranked) > 1 and ranked[1][1] == ranked[0][1]
            decided[cell] = "shared" if tied else ranked[0][0]
        if not decided:
            break
        labels.update(decided)
        open_cells -= set(decided)
        rounds += 1
    for cell in open_cells:
        labels[cell] = "unlinked"
    cells = {name: labels[name] for name in kept
             if not FLOP.match(design.components[name]["master"])
             and not lef.macros[design.components[name]["master"]]["kind"].startswith("BLOCK")}
    return cells, named, rounds, len(open_cells)


# TABLES

def register_table(regions, counts):
    columns = regions.names() + ["none"]
    head = f"{'bank':6s} {'row':5s} {'registers':>9s} {'own':>6s}" + "".join(f" {name:>7s}" for name in columns) \
        + f" {'outside':>7s} {'share':>8s}"
    lines = [head]
    for bank in sorted(regions.areas):
        row = counts[bank]
        total = sum(row.values())
        own = row[f"bank{bank}"]
        cells = "".join(f" {'-' if name == f'bank{bank}' else row[name]:>7}" for name in columns)
        share = f"{(total - own) / total:.6f}" if total else "-"
        lines.append(f"{'bank' + str(bank):6s} {regions.row[bank]:5s} {total:>9d} {own:>6d}{cells}"
                     f" {total - own:>7d} {share:>8s}")
    return lines


def cell_tables(design, lef, regions, cells):
    columns = regions.names() + ["none"]
    count, area = defaultdict(Counter), defaultdict(Counter)
    for name, label in cells.items():
        component = design.components[name]
        if component["x"] is None:
            found = []
        else:
            found = regions.of(*centre(design, lef, name))
        region = found[0] if len(found) == 1 else "none"
        macro = lef.macros[component["master"]]
        count[label][region] += 1
        area[label][region] += macro["width"] * macro["height"]
    labels = [f"bank{bank}" for bank in sorted(regions.areas)] + ["shared", "unlinked"]
    tables = []
    for title, table, form in (("cells", count, "{:>8d}"), ("cell area um2", area, "{:>8.1f}")):
        lines = [f"{title}", f"{'label':8s} {'total':>9s}" + "".join(f" {name:>8s}" for name in columns)
                 + f" {'outside':>9s} {'share':>8s}"]
        for label in labels:
            row = table[label]
            total = sum(row.values())
            outside = total - row[label] if label.startswith("bank") else None
            share = f"{outside / total:.4f}" if outside is not None and total else "-"
            lines.append(f"{label:8s} {form.format(total):>9s}" + "".join(f" {form.format(row[name])}" for name in columns)
                         + f" {form.format(outside) if outside is not None else '-':>9s} {share:>8s}")
        tables.append(lines)
    return tables


# VERDICTS

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--bound", required=True, type=float,
                        help="largest share of a bank's registers outside its own area, as a fraction")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--cells", action="store_true", help="also attribute the other cells by connectivity")
    args = parser.parse_args(argv)
    passed = pending = failed = 0

    def item(state, name, detail):
        nonlocal passed, pending, failed
        print(f"{state} {name}: {detail}", flush=True)
        passed += state == "PASS"
        pending += state == "PENDING"
        failed += state == "FAIL"

    try:
        if not 0 <= args.bound <= 1:
            raise ValueError(f"bound {args.bound} is not a fraction")
        rows = pending_listed(args.pending)
        settings = read_bank_settings(args.settings)
        lef = Lef(settings["cell_lefs"].split() + settings["macro_lefs"].split())
        design = Def(args.layout)
        unknown = sorted({component["master"] for component in design.components.values()} - set(lef.macros))
        if unknown:
            raise RuntimeError(f"masters not in the LEFs: {', '.join(unknown[:5])}")
        regions = Regions(design, lef, settings)
        counts, astray, left_out = count_registers(design, lef, settings, regions)

        units = design.units
        print(f"INFO layout: {args.layout}, core {regions.lx / units:.3f} {regions.ly / units:.3f} "
              f"{regions.ux / units:.3f} {regions.uy / units:.3f} um, channel split at "
              f"{regions.split / units:.3f} um")
        for bank in sorted(regions.areas):
            x1, y1, x2, y2 = regions.areas[bank]
            print(f"INFO own_area bank{bank}: x {x1 / units:.3f} to {x2 / units:.3f}, y {y1 / units:.3f} to "
                  f"{y2 / units:.3f} um, {regions.row[bank]} row")
        print(f"INFO registers: flip-flops ({FLOP.pattern}) named after a bank; left out "
              + (", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "nothing")
              + used_note(design.components))
        for line in register_table(regions, counts):
            print(line)

        # Regions
        total = sum(sum(row.values()) for row in counts.values())
        if astray:
            name, point, found = astray[0]
            where = "unplaced" if point is None else \
                f"at ({point[0] / units:.3f}, {point[1] / units:.3f}) in {', '.join(found) or 'no region'}"
            item("FAIL", "regions", f"{len(astray)} of {total} registers not in exactly one region, such as "
                                    f"{name} {where}")
        else:
            item("PASS", "regions", f"{total} registers of {len(regions.areas)} banks, each in exactly one region")

        # Banks
        worst = None
        for bank in sorted(regions.areas):
            row = counts[bank]
            registers = sum(row.values())
            if not registers:
                item("FAIL", f"bank{bank}", "no registers")
                continue
            own = row[f"bank{bank}"]
            outside = registers - own
            share = outside / registers
            if worst is None or share > worst[0]:
                worst = (share, bank, outside, registers)
            near = ", ".join(f"bank{other} {row[f'bank{other}']}" for other in regions.neighbours[bank])
            detail = (f"{own} of {registers} in its own area, {outside} outside ({share:.4f}), "
                      f"neighbours {near or 'none'}, bound {args.bound:.4f}")
            most = max((other for other in regions.areas if other != bank), key=lambda other: row[f"bank{other}"])
            if row[f"bank{most}"] > own:
                item("FAIL", f"bank{bank}", f"more registers in bank{most}'s own area ({row[f'bank{most}']}) "
                                            f"than in its own; {detail}")
            elif share <= args.bound:
                item("PASS", f"bank{bank}", detail)
            elif rows:
                item("PENDING", f"bank{bank}", f"share above the bound, listed as pending ({rows[0]}); {detail}")
            else:
                item("FAIL", f"bank{bank}", f"share above the bound; {detail}")
        if worst:
            share, bank, outside, registers = worst
            print(f"INFO worst_share: bank{bank} {outside} of {registers} registers outside its own area, "
                  f"{share:.6f} ({100 * share:.2f}%)")

        if args.cells:
            cells, named, rounds, unlinked = attribute_cells(design, lef, settings)
            print(f"INFO cells: {len(cells)} standard cells that are not flops, taps, fill or unused spares; "
                  f"{named} components labelled by name, the rest by connectivity in {rounds} rounds, "
                  f"{unlinked} unlinked")
            for table in cell_tables(design, lef, regions, cells):
                for line in table:
                    print(line)
    except Exception as error:  # a check that cannot run fails
        item("FAIL", "run", f"{type(error).__name__}: {error}")
    print(f"{passed} passed, {pending} pending, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
