#!/usr/bin/env python3
"""Edits copies of a placed layout so that the bank split check must fail, and runs it on them."""

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

from bank_split import KEY, Regions, centre, count_registers, read_bank_settings
from defread import Def, Lef, unescape

HERE = os.path.dirname(os.path.abspath(__file__))
COMPONENT = re.compile(r"^( *- )(\S+)( \S+ \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;)$", re.M)
WORKERS = 4


def run_check(layout, settings, bound, pending):
    result = subprocess.run([sys.executable, os.path.join(HERE, "bank_split.py"), "--def", layout,
                             "--settings", settings, "--bound", repr(bound), "--pending", pending],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def moved(text, moves):
    """The DEF text with each named component's origin moved by (dx, dy), or set to (x, y) for 'at'."""
    start = re.search(r"^COMPONENTS \d+ ;$", text, re.M)
    end = re.search(r"^END COMPONENTS$", text, re.M)
    if not start or not end:
        raise RuntimeError("no COMPONENTS section")
    done = set()

    def edit(match):
        name = unescape(match.group(2))
        if name not in moves:
            return match.group(0)
        kind, a, b = moves[name]
        x, y = int(match.group(4)), int(match.group(5))
        x, y = (x + a, y + b) if kind == "by" else (a, b)
        done.add(name)
        return f"{match.group(1)}{match.group(2)}{match.group(3)}{x} {y}{match.group(6)}"

    body = COMPONENT.sub(edit, text[start.end():end.start()])
    if done != set(moves):
        raise RuntimeError(f"{len(set(moves) - done)} components to move not found, such as "
                           f"{sorted(set(moves) - done)[0]}")
    return text[:start.end()] + body + text[end.start():]


# LAYOUT FACTS

class Facts:
    """Per bank its registers in its own area and its counts by region, and the memories."""

    def __init__(self, layout, settings_path):
        settings = read_bank_settings(settings_path)
        lef = Lef(settings["cell_lefs"].split() + settings["macro_lefs"].split())
        self.design = Def(layout)
        self.regions = Regions(self.design, lef, settings)
        self.counts, astray, _ = count_registers(self.design, lef, settings, self.regions)
        if astray:
            raise RuntimeError(f"{len(astray)} registers in no region on the good input")
        # Registers to move are picked by a prefix and a master pattern of our own, so that a wrong
        # pattern in the check is not shared by the faults that must catch it.
        pattern = re.compile(settings["bank_pattern"])
        self.own = {bank: [] for bank in self.regions.areas}
        for name, component in self.design.components.items():
            bank = pattern.search(name)
            if not bank or int(bank.group(1)) not in self.regions.areas or component["x"] is None:
                continue
            if name.startswith("spare_") or not re.match(r"^(SDF[HL]x|DFF|ASYNC)", component["master"]):
                continue
            bank = int(bank.group(1))
            if self.regions.of(*centre(self.design, lef, name)) == [f"bank{bank}"]:
                self.own[bank].append(name)
        self.memory = {}
        for name, component in self.design.components.items():
            if component["master"] == settings["macro_master"]:
                self.memory[name] = component

    def pitch(self, bank, other):
        """x distance between the two banks' own areas, which the strip pitch gives for neighbours."""
        return self.regions.areas[other][0] - self.regions.areas[bank][0]

    def total(self, bank):
        return sum(self.counts[bank].values())

    def outside(self, bank):
        return self.total(bank) - self.counts[bank][f"bank{bank}"]


def first_over(bound, registers):
    """The fewest registers outside that put a bank of this size above the bound."""
    count = math.floor(bound * registers) + 1
    while count > 1 and (count - 1) / registers > bound:
        count -= 1
    while count / registers <= bound:
        count += 1
    return count


# FAULTS

def faults(facts, bound, passing):
    """(label, moves, pending file, expected exit, pattern) for every copy, or (label, error) for one that
    cannot be made. Only banks in passing, which pass on the good input, are edited."""
    found = []
    regions = facts.regions

    # One bank moved east and one moved west by one strip pitch
    for direction in ("east", "west"):
        pairs = [(bank, other) for bank in sorted(regions.areas) if bank in passing
                 for other in regions.neighbours[bank]
                 if (regions.areas[other][0] > regions.areas[bank][0]) == (direction == "east")]
        labels = [f"shifted_{direction}"] + (["shifted_east_listed"] if direction == "east" else [])
        if not pairs:
            found += [(label, f"no passing bank with a neighbour to the {direction}") for label in labels]
            continue
        bank, other = pairs[0] if direction == "east" else pairs[-1]
        moves = {name: ("by", facts.pitch(bank, other), 0) for name in facts.own[bank]}
        reason = rf"^FAIL bank{bank}: more registers in bank{other}'s own area"
        found += [(label, moves, "listed" if label.endswith("listed") else "empty", 1, reason) for label in labels]

    # One bank just over the bound and just at it
    # The registers go to the channel in front of the bank's way 0 memory, which is no bank's own area,
    # so that a bank with most of its registers at home can be taken over the bound without another
    # bank's area holding more of them than its own.
    choice = None
    for bank in sorted(passing):
        target = first_over(bound, facts.total(bank))
        extra = target - facts.outside(bank)
        if 1 <= extra <= len(facts.own[bank]) and facts.counts[bank][f"bank{bank}"] - extra > 0:
            choice = (bank, target, extra)
            break
    labels = ["bound_exceeded", "bound_exceeded_listed", "bound_exceeded_commented", "at_bound"]
    if choice:
        bank, target, extra = choice
        way = regions.ways[bank][0]
        spot = ((way[0] + way[2]) // 2, round(regions.split))
        if regions.of(*spot) != ["channel"]:
            raise RuntimeError(f"bank {bank}: {spot} in front of way 0 is not channel alone")
        over = {name: ("at", *spot) for name in facts.own[bank][:extra]}
        at = {name: ("at", *spot) for name in facts.own[bank][:extra - 1]}
        found += [("bound_exceeded", over, "empty", 1,
                   rf"^FAIL bank{bank}: share above the bound; .* {target} outside"),
                  ("bound_exceeded_listed", over, "listed", 0, rf"^PENDING bank{bank}: .* {target} outside"),
                  ("bound_exceeded_commented", over, "commented", 1, rf"^FAIL bank{bank}: share above the bound"),
                  ("at_bound", at, "empty", 0, rf"^PASS bank{bank}: .* {target - 1} outside")]
    else:
        found += [(label, f"no passing bank can be moved just over the bound {bound}") for label in labels]

    # A register on a memory
    name, component = sorted(facts.memory.items())[0]
    owners = [bank for bank in sorted(regions.areas) if facts.own[bank]]
    if owners:
        register = facts.own[owners[0]][0]
        found.append(("register_on_memory", {register: ("at", component["x"] + 2000, component["y"] + 2000)},
                      "empty", 1, rf"^FAIL regions: 1 of \d+ registers not in exactly one region, such as "
                                  rf"{re.escape(register)} "))
    else:
        found.append(("register_on_memory", "no register in an own area"))
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--bound", required=True, type=float)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args(argv)
    passed = failed = 0

    def item(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        passed += ok
        failed += not ok

    with tempfile.TemporaryDirectory() as folder:
        pending = {"empty": "", "listed": f"{KEY}  share outside the own strip above the bound\n",
                   "commented": f"# {KEY}  a comment, which excuses nothing\nfrc:routing:other  another row\n"}
        for label, body in pending.items():
            with open(os.path.join(folder, f"pending_{label}"), "w") as handle:
                handle.write(body)

        # The good input must pass, with the project's own pending list.
        code, output = run_check(args.layout, args.settings, args.bound, args.pending)
        last = output.strip().splitlines()[-1] if output.strip() else "no output"
        item("good_input", code == 0, f"{last} (exit {code})")
        passing = {int(bank) for bank in re.findall(r"^(?:PASS|PENDING) bank(\d+):", output, re.M)}

        jobs = []
        try:
            facts = Facts(args.layout, args.settings)
            with open(args.layout) as handle:
                text = handle.read()
            copies = faults(facts, args.bound, passing)
        except Exception as error:  # faults that cannot be made fail
            item("faults_made", False, f"{type(error).__name__}: {error}")
            copies = []
        for label, *fault in copies:
            if len(fault) == 1:
                item(f"fault_{label}", False, f"cannot be made: {fault[0]}")
                continue
            moves, listing, expected, reason = fault
            path = os.path.join(folder, f"{label}.def")
            try:
                edited = moved(text, moves)
            except RuntimeError as error:
                item(f"fault_{label}", False, f"cannot be made: {error}")
                continue
            with open(path, "w") as handle:
                handle.write(edited)
            jobs.append((label, path, os.path.join(folder, f"pending_{listing}"), expected, reason,
                         f"{len(moves)} registers moved, pending list {listing}"))
        jobs += [("missing_def", os.path.join(folder, "missing.def"), os.path.join(folder, "pending_empty"), 1,
                  r"^FAIL run: .*No such file", "no DEF"),
                 ("missing_pending", args.layout, os.path.join(folder, "missing"), 1, r"^FAIL run: .*No such file",
                  "no pending list")]

        with ThreadPoolExecutor(max_workers=WORKERS) as pool:
            results = list(pool.map(lambda job: run_check(job[1], args.settings, args.bound, job[2]), jobs))
        for (label, _path, _listing, expected, reason, note), (code, output) in zip(jobs, results):
            line = re.search(reason, output, re.M)
            shown = output[line.start():output.index("\n", line.start())] if line else \
                (output.strip().splitlines() or ["no output"])[-1]
            name = f"{'fault' if expected else 'copy'}_{label}"
            item(name, code == expected and line is not None, f"exit {code}, {shown} ({note})")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
