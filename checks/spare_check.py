#!/usr/bin/env python3
"""Holds the spare-cell islands of a placed or final layout to their recipe, reach, area and ties, and the
spares that an ECO lists as used to their new connections."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

from defread import Def, Lef
from floorplan_check import Report, box, read_settings
from spares import read_used

SPARE_SETTINGS = ["spare_recipe", "spare_reach", "spare_area_share", "tap_master", "filler_masters"]
SPARE_NAME = re.compile(r"^spare_([a-z]+\d*)_(\d+)_(\w+?)_(\d+)$")
TIE = re.compile(r"^TIE(LO|HI)x\d+_ASAP7_75t_")
SUFFIX = "_ASAP7_75t_L"

# RELEASE 1.2 CHANGE
COUNTERS = re.compile(r"^u_csr\.g_counter")
FLOP = re.compile(r"^(SDF|DFF)")
NEAR_UM = 60.0
NEEDS = [("AND4", 1), ("NOR2", 12), ("AO21", 10), ("INV", 2), ("AND5", 1), ("OR2", 1)]
# An OR4 spare serves as OR2, because its two unused inputs stay on the tie-low net.
STAND_INS = {"OR2": ["OR4"]}


def read_spare_settings(path):
    script = f"source {{{path}}}\n" + "".join(
        f'if {{[info exists {name}]}} {{ puts "{name}\\t[string map {{\\n " "}} [set {name}]]" }}\n'
        for name in SPARE_SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode:
        raise RuntimeError(f"settings {path}: {result.stderr.strip()}")
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    missing = [name for name in SPARE_SETTINGS if name not in settings]
    if missing:
        raise RuntimeError(f"settings {path}: missing {', '.join(missing)}")
    words = settings["spare_recipe"].split()
    if not words or len(words) % 2 or not all(count.isdigit() and int(count) > 0 for count in words[1::2]):
        raise RuntimeError(f"settings {path}: spare_recipe is not a list of kinds and counts: {words}")
    recipe = Counter()
    for kind, count in zip(words[::2], words[1::2]):
        recipe[kind] += int(count)
    settings["recipe"] = recipe
    settings["reach"] = float(settings["spare_reach"])
    settings["share"] = float(settings["spare_area_share"])
    settings["fill"] = set(settings["filler_masters"].split()) | {settings["tap_master"]}
    return settings


def function(kind):
    """A kind without its drive strength: NOR2x1 and NOR2x2 are both NOR2."""
    return re.sub(r"x\d+(p\d+)?f?$", "", kind)


# REGIONS

def regions(design, lef, settings):
    """Rectangles in DEF units around and between the memories, west, east, channel and bank0 onwards."""
    lx, ly, ux, uy = design.core()
    halo_x, halo_y = (round(float(value) * design.units) for value in settings["macro_halo"].split())
    ways = {}
    for name, component in design.components.items():
        if component["master"] != settings["macro_master"]:
            continue
        bank = re.search(settings["bank_pattern"], name)
        way = re.search(settings["way_pattern"], name)
        if not bank or not way:
            raise RuntimeError(f"memory {name} has no bank or way in its name")
        if component["x"] is None:
            raise RuntimeError(f"memory {name} is not placed")
        ways.setdefault(int(bank.group(1)), []).append(box(design, lef, name))
    if not ways:
        raise RuntimeError(f"no {settings['macro_master']} in {design.path}")
    boxes = [shape for pair in ways.values() for shape in pair]
    middle = (ly + uy) / 2
    south = [shape for shape in boxes if (shape[1] + shape[3]) / 2 < middle]
    north = [shape for shape in boxes if (shape[1] + shape[3]) / 2 >= middle]
    if not south or not north:
        raise RuntimeError("memories are not in a south and a north row")
    west_x = min(shape[0] for shape in boxes) - halo_x
    east_x = max(shape[2] for shape in boxes) + halo_x
    south_top = max(shape[3] for shape in south) + halo_y
    north_bottom = min(shape[1] for shape in north) - halo_y
    found = {"west": (lx, ly, west_x, uy), "east": (east_x, ly, ux, uy),
             "channel": (west_x, south_top, east_x, north_bottom)}
    for bank, pair in sorted(ways.items()):
        if len(pair) != 2:
            raise RuntimeError(f"bank {bank} has {len(pair)} memories, not two ways")
        left, right = sorted(pair)
        if (left[1] + left[3]) / 2 < middle:
            found[f"bank{bank}"] = (left[2] + halo_x, ly, right[0] - halo_x, max(left[3], right[3]) + halo_y)
        else:
            found[f"bank{bank}"] = (left[2] + halo_x, min(left[1], right[1]) - halo_y, right[0] - halo_x, uy)
    flat = [name for name, (x1, y1, x2, y2) in found.items() if x2 <= x1 or y2 <= y1]
    if flat:
        raise RuntimeError(f"regions without area: {', '.join(flat)}")
    return found


def region_of(found, x, y):
    for name, (x1, y1, x2, y2) in found.items():
        if x1 <= x <= x2 and y1 <= y <= y2:
            return name
    return None


def centre(design, lef, name):
    x1, y1, x2, y2 = box(design, lef, name)
    return (x1 + x2) / 2, (y1 + y2) / 2


# LAYOUT

class Layout:
    """Spares and functional standard cells with their centres and regions, and the spares' nets."""

    def __init__(self, design, lef, settings):
        self.design = design
        self.lef = lef
        unknown = sorted({component["master"] for component in design.components.values()} - set(lef.macros))
        if unknown:
            raise RuntimeError(f"masters not in the LEFs: {', '.join(unknown[:5])}")
        self.regions = regions(design, lef, settings)
        self.spares, self.functional = [], []
        for name, component in design.components.items():
            master = component["master"]
            if lef.macros[master]["kind"].startswith("BLOCK") or master in settings["fill"]:
                continue
            if name.startswith("spare_"):
                self.spares.append(name)
            else:
                self.functional.append(name)
        self.place = {}
        for name in self.spares + self.functional:
            if design.components[name]["x"] is None:
                self.place[name] = (None, None, None)
            else:
                x, y = centre(design, lef, name)
                self.place[name] = (x, y, region_of(self.regions, x, y))
        self.pin_net = {}
        self.net_pins = {}
        spares = set(self.spares)
        for net, pins in design.nets.items():
            if not any(component in spares for component, _pin in pins):
                continue
            self.net_pins[net] = pins
            for component, pin in pins:
                if component == "PIN":
                    continue
                if component not in design.components or \
                        pin not in lef.macros[design.components[component]["master"]]["pins"]:
                    raise RuntimeError(f"net {net} names {component}/{pin}, which the layout does not hold")
                if component in spares:
                    self.pin_net[component, pin] = net

    def master(self, name):
        return self.design.components[name]["master"]

    def area(self, names):
        return sum(self.lef.macros[self.master(name)]["width"] * self.lef.macros[self.master(name)]["height"]
                   for name in names)

    def pins(self, name, direction):
        return [pin for pin, kind in self.lef.macros[self.master(name)]["pins"].items() if kind == direction]

    def um(self, value):
        return self.design.um(value)


def parse_spares(layout):
    """{name: (region, island, kind, index)}, with kind 'tie' for ties, and the names that do not parse."""
    parsed, unparsed = {}, []
    for name in layout.spares:
        match = SPARE_NAME.match(name)
        if match:
            region, island, kind, index = match.groups()
            parsed[name] = (region, int(island), kind, int(index))
        else:
            unparsed.append(name)
    return parsed, unparsed


# ITEMS

def check_islands(report, layout, settings):
    recipe = settings["recipe"]
    parsed, unparsed = parse_spares(layout)
    faults = [f"{len(unparsed)} names not spare_<region>_<island>_<kind>_<n>, such as {unparsed[0]}"] \
        if unparsed else []
    islands = defaultdict(Counter)
    ties = Counter()
    indices = defaultdict(list)
    for name, (region, island, kind, index) in sorted(parsed.items()):
        indices[region, island, kind].append(index)
        master = layout.master(name)
        status = layout.design.components[name]["status"]
        if status != "FIXED":
            faults.append(f"{name} is {status or 'unplaced'}")
        if kind == "tie":
            ties[region, island] += 1
            if not TIE.match(master):
                faults.append(f"{name} is {master}, not a tie cell")
        else:
            islands[region, island][kind] += 1
            if master != kind + SUFFIX:
                faults.append(f"{name} is {master}, not {kind}{SUFFIX}")
        if region not in layout.regions:
            faults.append(f"{name} names no region of the layout ({region})")
        elif layout.place[name][2] != region:
            faults.append(f"{name} lies in {layout.place[name][2] or 'no region'}, not in {region}")
    for (region, island), kinds in sorted(islands.items()):
        if kinds != recipe:
            extra = ", ".join(f"{kind} +{count}" for kind, count in sorted((kinds - recipe).items()))
            short = ", ".join(f"{kind} -{count}" for kind, count in sorted((recipe - kinds).items()))
            faults.append(f"island {region}_{island} differs from the recipe: {', '.join(filter(None, [extra, short]))}")
        if not ties[region, island]:
            faults.append(f"island {region}_{island} has no tie cell")
    for (region, island, kind), numbers in sorted(indices.items()):
        if sorted(numbers) != list(range(len(numbers))):
            faults.append(f"island {region}_{island} numbers its {kind} cells {sorted(numbers)}")
    for region, island in sorted(set(ties) - set(islands)):
        faults.append(f"island {region}_{island} has ties only")
    per_region = defaultdict(set)
    for region, island in islands:
        per_region[region].add(island)
    for region in layout.regions:
        numbers = sorted(per_region.get(region, ()))
        if not numbers:
            faults.append(f"region {region} has no island")
        elif numbers != list(range(len(numbers))):
            faults.append(f"region {region} has islands {numbers}, not 0 to {len(numbers) - 1}")

    totals = sum(islands.values(), Counter())
    print("INFO spare_kinds: " + ", ".join(f"{kind} {totals[kind]}" for kind in recipe)
          + "".join(f", {kind} {count} (not in the recipe)" for kind, count in sorted(totals.items())
                    if kind not in recipe)
          + f", ties {sum(ties.values())}")
    print("INFO islands_per_region: " + ", ".join(f"{region} {len(per_region.get(region, ()))}"
                                                   for region in layout.regions))
    recipe_text = " ".join(f"{kind} {count}" for kind, count in recipe.items())
    report.item("islands", not faults and bool(islands),
                f"{len(islands)} islands in {len(layout.regions)} regions, each exactly {{{recipe_text}}} "
                f"with ties, {len(parsed)} spare cells all FIXED" if not faults
                else f"{len(faults)} faults, such as {'; '.join(faults[:4])}")
    return parsed


def check_reach(report, layout, settings, parsed):
    reach = settings["reach"]
    kinds = list(settings["recipe"])
    spots = defaultdict(list)
    for name, (_region, _island, kind, _index) in parsed.items():
        x, y, region = layout.place[name]
        if kind in settings["recipe"] and region is not None:
            spots[region, kind].append((x, y))
    worst = {}
    far, outside = [], []
    counted = Counter()
    for name in layout.functional:
        x, y, region = layout.place[name]
        if region is None:
            outside.append(name)
            continue
        counted[region] += 1
        for kind in kinds:
            points = spots.get((region, kind))
            distance = layout.um(min(abs(x - px) + abs(y - py) for px, py in points)) if points else float("inf")
            if distance > worst.get((region, kind), (-1.0, None))[0]:
                worst[region, kind] = (distance, name)
            if distance > reach:
                far.append((name, kind, distance))
    for region in layout.regions:
        print(f"INFO reach_{region}: " + (f"{counted[region]} cells, worst (um) " + ", ".join(
            f"{kind} {worst[region, kind][0]:.1f}" if worst[region, kind][0] < float("inf") else f"{kind} none"
            for kind in kinds) if counted[region] else "no cells"))
    faults = []
    if far:
        name, kind, distance = max(far, key=lambda entry: entry[2])
        faults.append(f"{len({entry[0] for entry in far})} cells beyond {reach} um of a spare kind, such as "
                      + (f"{name} ({layout.place[name][2]}) at {distance:.1f} um from {kind}"
                         if distance < float("inf") else f"{name}, with no {kind} in {layout.place[name][2]}"))
    unplaced = [name for name in outside if layout.place[name][0] is None]
    if unplaced:
        faults.append(f"{len(unplaced)} cells unplaced, such as {unplaced[0]}")
    astray = [name for name in outside if layout.place[name][0] is not None]
    if astray:
        name = astray[0]
        faults.append(f"{len(astray)} cells in no region, such as {name} at "
                      f"({layout.um(layout.place[name][0]):.3f}, {layout.um(layout.place[name][1]):.3f})")
    if worst:
        (region, kind), (distance, name) = max(worst.items(), key=lambda entry: entry[1][0])
        summary = f"worst {distance:.1f} um ({kind} from {name} in {region})"
    else:
        summary = "no cells"
    report.item("reach", not faults and bool(worst),
                f"{len(layout.functional)} cells each within {reach} um of every kind in their own region, "
                f"{summary}" if not faults else "; ".join(faults))


def check_area(report, layout, settings):
    spare_area = layout.area(layout.spares)
    cell_area = layout.area(layout.functional)
    share = spare_area / cell_area if cell_area else float("inf")
    report.item("area", share <= settings["share"],
                f"spares {spare_area:.2f} um2 over {cell_area:.2f} um2 of standard cells without spares, "
                f"taps and fill, {100 * share:.3f}%, limit {100 * settings['share']:.4g}%")
    placed = [name for name in layout.functional if layout.design.components[name]["status"] in ("PLACED", "FIXED")]
    placed_spares = [name for name in layout.spares
                     if layout.design.components[name]["status"] in ("PLACED", "FIXED")]
    print(f"INFO cells_with_spares: {len(placed) + len(placed_spares)} placed cells, "
          f"{cell_area + spare_area:.2f} um2 (standard cells without taps and fill)")
    print(f"INFO cells_without_spares: {len(placed)} placed cells, {cell_area:.2f} um2")


def tie_outputs(layout, parsed):
    """{net: tie} for the nets that a spare tie drives."""
    driven = {}
    for name, (_region, _island, kind, _index) in parsed.items():
        if kind != "tie":
            continue
        for pin in layout.pins(name, "OUTPUT"):
            net = layout.pin_net.get((name, pin))
            if net is not None:
                driven[net] = name
    return driven


def check_ties(report, layout, parsed, listed):
    driven = tie_outputs(layout, parsed)
    gates = sorted(name for name, entry in parsed.items() if entry[2] != "tie")
    spare_inputs = {(name, pin) for name in gates for pin in layout.pins(name, "INPUT")}
    tied_inputs = {(name, pin) for name, pin in spare_inputs if name not in listed}
    faults = []
    for name, pin in sorted(tied_inputs):
        net = layout.pin_net.get((name, pin))
        if net is None:
            faults.append(f"{name}/{pin} is open")
        elif net not in driven:
            faults.append(f"{name}/{pin} is on {net}, which no spare tie drives")
    for net, tie in sorted(driven.items()):
        for component, pin in layout.net_pins[net]:
            if (component, pin) in spare_inputs or (component == tie and pin in layout.pins(tie, "OUTPUT")):
                continue
            faults.append(f"tie net {net} also reaches {component}/{pin}")

    # An ECO may take every load of a tie in an island whose spares it used. Elsewhere a tie that reaches
    # no spare input means its loads went to another net, which the checks above do not see.
    used_islands = {parsed[name][:2] for name in listed if name in parsed}
    emptied = 0
    for tie, (region, island, kind, _index) in sorted(parsed.items()):
        if kind != "tie":
            continue
        nets = [net for net in (layout.pin_net.get((tie, pin)) for pin in layout.pins(tie, "OUTPUT")) if net]
        if any(entry in spare_inputs for net in nets for entry in layout.net_pins[net]):
            continue
        if (region, island) in used_islands:
            emptied += 1
        else:
            faults.append(f"{tie} drives no spare input (on {nets[0] if nets else 'no net'})")
    notes = [f"{emptied} ties without spare inputs in islands with listed spares"] if emptied else []
    if listed:
        notes.append(f"{len(spare_inputs) - len(tied_inputs)} inputs of listed spares left to the used item")
    report.item("ties", not faults and bool(tied_inputs),
                f"{len(tied_inputs)} spare inputs on {len(driven)} tie nets, which reach spare inputs only, "
                f"every tie drives one" + "".join(f", {note}" for note in notes) if not faults
                else f"{len(faults)} faults, such as {'; '.join(faults[:4])}")


def check_outputs(report, layout, parsed, listed):
    gates = sorted(name for name, entry in parsed.items() if entry[2] != "tie" and name not in listed)
    faults = []
    outputs = 0
    for name in gates:
        for pin in layout.pins(name, "OUTPUT"):
            outputs += 1
            net = layout.pin_net.get((name, pin))
            if net is None:
                continue
            others = [f"{component}/{other}" for component, other in layout.net_pins[net]
                      if (component, other) != (name, pin)]
            if others:
                faults.append(f"{name}/{pin} drives {net} to {', '.join(others[:2])}")
    report.item("outputs", not faults and outputs > 0,
                f"{outputs} spare outputs drive nothing{', listed spares left to the used item' if listed else ''}"
                if not faults else f"{len(faults)} loaded, such as {'; '.join(faults[:3])}")


# USED SPARES
# A listed spare must do work: its output reaches a functional input or a port, and at least one
# input has left its tie. Tied inputs may stay, as on an OR4 used as an OR2.

def check_used(report, layout, parsed, listed):
    driven = tie_outputs(layout, parsed)
    spares = set(layout.spares)
    faults = []
    kept = 0
    for name in sorted(listed):
        if name not in spares:
            faults.append(f"{name} is not a spare instance of the layout")
            continue
        if name not in parsed or parsed[name][2] == "tie":
            faults.append(f"{name} is not a spare gate")
            continue
        loads = []
        for pin in layout.pins(name, "OUTPUT"):
            net = layout.pin_net.get((name, pin))
            for component, other in layout.net_pins.get(net, []) if net else []:
                if component == "PIN":
                    loads.append(f"port {other}")
                elif component != name and (component in listed or component not in spares) and \
                        layout.lef.macros[layout.master(component)]["pins"].get(other) == "INPUT":
                    loads.append(f"{component}/{other}")
        if not loads:
            faults.append(f"{name} drives no functional pin")
        inputs = [(pin, layout.pin_net.get((name, pin))) for pin in layout.pins(name, "INPUT")]
        open_inputs = [pin for pin, net in inputs if net is None]
        if open_inputs:
            faults.append(f"{name}/{open_inputs[0]} is open")
        if not any(net is not None and net not in driven for _pin, net in inputs):
            faults.append(f"{name} has every input on its tie")
        kept += sum(net in driven for _pin, net in inputs)
    if not listed:
        faults.append("the list names no spare")
    report.item("used", not faults,
                f"{len(listed)} listed spares each drive a functional pin and have an input off its tie, "
                f"{kept} of their inputs still on a tie" if not faults
                else f"{len(faults)} faults, such as {'; '.join(faults[:4])}")


def near_counters(layout, parsed):
    """Spares within NEAR_UM of the nearest counter register, against what the release 1.2 change used."""
    flops = [name for name in layout.functional if COUNTERS.match(name) and FLOP.match(layout.master(name))]
    if not flops:
        print("INFO near_counters: not answered, the layout has no u_csr.g_counter* flops")
        return
    if all(layout.place[flop][2] is None for flop in flops):
        print(f"INFO near_counters: not answered, none of the {len(flops)} u_csr.g_counter* flops lies in a region")
        return
    kinds = Counter()
    islands = set()
    by_region = defaultdict(Counter)
    for name, (region, island, kind, _index) in parsed.items():
        x, y, where = layout.place[name]
        if kind == "tie" or where is None:
            continue
        distance = min((abs(x - layout.place[flop][0]) + abs(y - layout.place[flop][1])
                        for flop in flops if layout.place[flop][2] == where), default=None)
        if distance is not None and layout.um(distance) <= NEAR_UM:
            kinds[kind] += 1
            islands.add(f"{region}_{island}")
            by_region[where][kind] += 1
    where = Counter(layout.place[flop][2] or "no region" for flop in flops)
    print(f"INFO near_counters: {sum(kinds.values())} spares within {NEAR_UM:.0f} um of the {len(flops)} "
          f"u_csr.g_counter* flops ({', '.join(f'{region} {count}' for region, count in sorted(where.items()))}), "
          f"islands {', '.join(sorted(islands)) or 'none'}: "
          + (", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"))
    for region, counted in sorted(by_region.items()):
        print(f"INFO near_counters_{region}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counted.items())))
    short = []
    rows = []
    for need, count in NEEDS:
        serving = [kind for kind in kinds if function(kind) in [need] + STAND_INS.get(need, [])]
        have = sum(kinds[kind] for kind in serving)
        rows.append(f"{need} {count} (have {have}{' from ' + '+'.join(serving) if serving else ''})")
        if have < count:
            short.append(f"{need} by {count - have}")
    print("INFO near_counters_release_1_2: needed " + ", ".join(rows) + "; "
          + (f"short: {', '.join(short)}" if short else "none short"))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--used", metavar="FILE", help="the ECO's list of used spares, one instance name a line")
    args = parser.parse_args(argv)
    report = Report()
    try:
        listed = read_used(args.used) if args.used else set()
        settings = read_settings(args.settings)
        settings.update(read_spare_settings(args.settings))
        lef = Lef(settings["cell_lefs"].split() + settings["macro_lefs"].split())
        layout = Layout(Def(args.layout), lef, settings)
        print(f"INFO layout: {os.path.basename(args.layout)}, regions " + ", ".join(
            f"{name} ({layout.um(x1):.3f} {layout.um(y1):.3f} {layout.um(x2):.3f} {layout.um(y2):.3f})"
            for name, (x1, y1, x2, y2) in layout.regions.items()))
        parsed = check_islands(report, layout, settings)
        check_reach(report, layout, settings, parsed)
        check_area(report, layout, settings)
        check_ties(report, layout, parsed, listed)
        check_outputs(report, layout, parsed, listed)
        if args.used:
            check_used(report, layout, parsed, listed)
        near_counters(layout, parsed)
    except Exception as error:  # a check that cannot run fails
        report.item("run", False, f"{type(error).__name__}: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
