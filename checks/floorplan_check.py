#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

from defread import Def, Lef
from spares import is_spare, used_note
from strap_share import strap_share

# TARGETS
UTILIZATION = 0.58
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
MIN_HALO_UM = 1.0
MIN_ROW_UM = 14.0
CHAINS = 16
TOP_LAYER = "M7"
BOTTOM_SIGNAL_LAYER = "M2"
STRAP_SHARE = 0.30
ORIENT_DEF = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
MIRRORED = {"FN", "FS"}
SOUTH_PORTS = re.compile(r"^(csr_|scan_|core_clk$|cfg_clk$|core_rst_n$|cfg_rst_n$)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
LATCH = re.compile(r"^D[HL]Lx")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC)")
TAP = re.compile(r"^TAPCELL")

SETTINGS = ["target_utilization", "core_aspect", "macro_halo", "way_orient",
            "bank_pattern", "way_pattern", "macro_master", "scan_chains", "scan_in_port",
            "scan_out_port", "scan_enable_port", "scan_buffer_fanout", "sync_pattern", "min_routing_layer", "max_routing_layer",
            "strap_share_limit", "tech_lef", "cell_lefs", "macro_lefs"]


def read_settings(path):
    script = f"source {{{path}}}\n" + "".join(f'puts "{name}\\t[set {name}]"\n' for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode:
        raise RuntimeError(f"settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise RuntimeError(f"settings {path}: missing {missing}")
    return settings


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box(design, lef, name):
    component = design.components[name]
    macro = lef.macros[component["master"]]
    width, height = round(macro["width"] * design.units), round(macro["height"] * design.units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def area(design, lef, names):
    return sum(lef.macros[design.components[name]["master"]]["width"]
               * lef.macros[design.components[name]["master"]]["height"] for name in names)


def check_outline(report, settings, floorplan, lef):
    lx, ly, ux, uy = floorplan.core()
    core_area = floorplan.um(ux - lx) * floorplan.um(uy - ly)
    cells = [name for name, component in floorplan.components.items()
             if not TAP.match(component["master"])]
    missing = sorted({floorplan.components[name]["master"] for name in cells} - set(lef.macros))
    if missing:
        raise RuntimeError(f"masters not in the LEFs: {missing[:5]}")
    utilization = area(floorplan, lef, cells) / core_area
    report.item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
                and float(settings["target_utilization"]) == UTILIZATION,
                f"{100 * utilization:.2f}% of the core (cells with scan flops and macros, no taps) "
                f"in {os.path.basename(floorplan.path)}, target {100 * UTILIZATION:.0f} +- "
                f"{100 * UTILIZATION_TOLERANCE:.0f}, setting {settings['target_utilization']}")
    aspect = (ux - lx) / (uy - ly)
    report.item("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE and float(settings["core_aspect"]) == ASPECT,
                f"core {floorplan.um(ux - lx):.3f} x {floorplan.um(uy - ly):.3f} um, {aspect:.4f}:1, "
                f"target {ASPECT}:1 +- {ASPECT_TOLERANCE}")


def check_macros(report, settings, design, lef):
    lx, ly, ux, uy = design.core()
    master = settings["macro_master"]
    macros = [name for name, component in design.components.items() if component["master"] == master]
    faults = []
    placed = {}
    for name in macros:
        bank = re.search(settings["bank_pattern"], name)
        way = re.search(settings["way_pattern"], name)
        if not bank or not way:
            faults.append(f"{name}: no bank or way")
            continue
        placed[int(bank.group(1)), int(way.group(1))] = name
    banks = sorted({bank for bank, _ in placed})
    per_row = len(banks) // 2
    if banks != list(range(len(banks))) or len(banks) % 2 or len(placed) != 2 * len(banks) \
            or not 6 <= len(banks) <= 8:
        faults.append(f"banks {banks} with {len(placed)} macros, not 6 to 8 banks of two ways")
    for (bank, way), name in sorted(placed.items()):
        orient = design.components[name]["orient"]
        if way == 0 and orient not in MIRRORED:
            faults.append(f"bank {bank} way 0 is {orient}, not mirrored")
        if way == 1 and orient in MIRRORED:
            faults.append(f"bank {bank} way 1 is {orient}, mirrored")
        if design.components[name]["status"] not in ("FIXED", "FIRM"):
            faults.append(f"{name} is {design.components[name]['status']}")
        mx1, my1, mx2, my2 = box(design, lef, name)
        north = bank < per_row
        if north and my2 != uy:
            faults.append(f"bank {bank} way {way} is not flush with the north core edge")
        if not north and my1 != ly:
            faults.append(f"bank {bank} way {way} is not flush with the south core edge")
        partner = placed.get((bank + per_row, way)) if north else None
        if partner and box(design, lef, partner)[0] != mx1:
            faults.append(f"banks {bank} and {bank + per_row} way {way} do not share a column")
        if way == 0 and (bank, 1) in placed and box(design, lef, placed[bank, 1])[0] <= mx2:
            faults.append(f"bank {bank} way 1 is not east of way 0")
        neighbour = placed.get((bank + 1, 0))
        if way == 1 and neighbour and (bank + 1) % per_row and box(design, lef, neighbour)[0] != mx2:
            faults.append(f"banks {bank} and {bank + 1} do not stand back to back")
    report.item("macros", not faults and bool(placed),
                f"{len(placed)} macros, way 0 mirrored, way 1 not, banks 0-{per_row - 1} north"
                if not faults else "; ".join(faults[:6]))


def check_keepouts(report, settings, design, lef):
    halo_x, halo_y = (round(float(value) * design.units) for value in settings["macro_halo"].split())
    macros = [box(design, lef, name) for name, component in design.components.items()
              if lef.macros[component["master"]]["kind"].startswith("BLOCK")]
    faults = []
    for name, component in design.components.items():
        if lef.macros[component["master"]]["kind"].startswith("BLOCK") or component["x"] is None:
            continue
        x1, y1, x2, y2 = box(design, lef, name)
        for mx1, my1, mx2, my2 in macros:
            if x1 < mx2 + halo_x and x2 > mx1 - halo_x and y1 < my2 + halo_y and y2 > my1 - halo_y:
                faults.append(name)
                break
    # Rows too short for a tap beside a macro would leave cells without one.
    short = [row["name"] for row in design.rows
             if row["count_x"] * row["step_x"] < MIN_ROW_UM * design.units]
    report.item("keepouts", not faults and not short and min(halo_x, halo_y) >= MIN_HALO_UM * design.units,
                f"no cell within {settings['macro_halo']} um of a macro (at least {MIN_HALO_UM}), "
                f"no row under {MIN_ROW_UM:.0f} um" if not faults and not short
                else f"{len(faults)} cells in a keep-out{', such as ' + faults[0] if faults else ''}; "
                     f"{len(short)} rows under {MIN_ROW_UM:.0f} um{', such as ' + short[0] if short else ''}")


def check_pins(report, design, lef):
    dx1, dy1, dx2, dy2 = design.die
    middle = (dy1 + dy2) / 2
    south_macros = [box(design, lef, name) for name, component in design.components.items()
                    if lef.macros[component["master"]]["kind"].startswith("BLOCK")
                    and box(design, lef, name)[1] == design.core()[1]]
    faults = []
    counted = 0
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        counted += 1
        shape = design.pin_box(name)
        if shape is None:
            faults.append(f"{name} unplaced")
            continue
        px1, py1, px2, py2 = shape
        x, y = (px1 + px2) / 2, (py1 + py2) / 2
        edge = "west" if px1 <= dx1 else "east" if px2 >= dx2 else "south" if py1 <= dy1 else \
            "north" if py2 >= dy2 else "inside"
        if name.startswith("direct_"):
            ok = edge == "west" and y > middle
        elif name.startswith("consolidated_"):
            ok = edge == "west" and y < middle
        elif name.startswith("result_"):
            ok = edge == "east"
        elif name.startswith("csr_"):
            ok = edge == "south" and x < min(mx1 for mx1, _, _, _ in south_macros)
        elif SOUTH_PORTS.match(name):
            ok = edge == "south" and not any(mx1 <= x <= mx2 for mx1, _, mx2, _ in south_macros)
        else:
            ok = False
        if not ok:
            faults.append(f"{name} on the {edge} edge at ({design.um(x)}, {design.um(y)})")
    report.item("pins", not faults and counted > 0,
                f"{counted} ports on their edges and spans" if not faults
                else f"{len(faults)} misplaced, such as {'; '.join(faults[:3])}")


def drivers_and_loads(design, lef):
    """Per net: the driving pin and the loads, as (component or PIN, pin)."""
    drivers, loads = {}, {}
    for net, pins in design.nets.items():
        for component, pin in pins:
            if component == "PIN":
                direction = design.pins.get(pin, {}).get("direction")
                output = direction == "INPUT"
            else:
                master = lef.macros[design.components[component]["master"]]
                output = master["pins"].get(pin) == "OUTPUT"
            if output:
                drivers[net] = (component, pin)
            else:
                loads.setdefault(net, []).append((component, pin))
    return drivers, loads


def check_chains(report, settings, design, lef):
    pin_net = {}
    for net, pins in design.nets.items():
        for component, pin in pins:
            pin_net[component, pin] = net
    drivers, loads = drivers_and_loads(design, lef)
    master_of = {name: component["master"] for name, component in design.components.items()}
    scan_flops = {name for name, master in master_of.items() if SCAN_FLOP.match(master) and not is_spare(name)}
    plain = sorted(name for name, master in master_of.items() if PLAIN_FLOP.match(master) and not is_spare(name))
    spares = [name for name, master in master_of.items()
              if is_spare(name) and (SCAN_FLOP.match(master) or PLAIN_FLOP.match(master))]
    chains = int(settings["scan_chains"])
    sync = re.compile(settings["sync_pattern"], re.I)
    out_port = settings["scan_out_port"]

    def next_steps(net, depth=0):
        """Scan targets reached from a net through buffers: SI pins, latch D pins, scan outputs."""
        found = []
        for component, pin in loads.get(net, []):
            if component == "PIN":
                if pin.startswith(out_port + "["):
                    found.append(("out", pin))
                continue
            master = master_of[component]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", component))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", component))
            elif BUFFER.match(master) and depth < 8 and (component, "Y") in pin_net:
                found.extend(next_steps(pin_net[component, "Y"], depth + 1))
        return found

    def sync_first(flop):
        net = pin_net.get((flop, "D"))
        for _ in range(8):
            source = drivers.get(net)
            if source is None:
                return False
            component, pin = source
            if component == "PIN":
                return True
            if not BUFFER.match(master_of[component]):
                return False
            net = pin_net.get((component, "A"))
        return False

    def clock_root(component):
        net = pin_net.get((component, "CLK"))
        for _ in range(32):
            source = drivers.get(net)
            if source is None:
                return None
            driver, _pin = source
            if driver == "PIN":
                return _pin
            master = master_of[driver]
            if master.startswith("ICG"):
                net = pin_net.get((driver, "CLK"))
            elif BUFFER.match(master):
                net = pin_net.get((driver, "A"))
            else:
                return driver
        return None

    faults = []
    lengths = []
    seen = Counter()
    latches = 0
    unlatched = 0
    for chain in range(chains):
        port = f"{settings['scan_in_port']}[{chain}]"
        net = design.pins.get(port, {}).get("net")
        length, last, ended, latched = 0, None, None, False
        for _ in range(len(scan_flops) + 2 * chains + 10):
            steps = next_steps(net) if net else []
            if len(steps) != 1:
                faults.append(f"chain {chain} forks or stops after {length} flops ({len(steps)} ways)")
                break
            kind, target = steps[0]
            if kind == "out":
                ended = target
                break
            if kind == "latch":
                latches += 1
                latched = True
                net = pin_net.get((target, "Q"))
                continue
            if last and clock_root(last) != clock_root(target) and not latched:
                unlatched += 1
            latched = False
            length += 1
            seen[target] += 1
            last = target
            net = pin_net.get((target, "QN"))
        if ended is None:
            faults.append(f"chain {chain} does not reach a scan output")
        elif ended != f"{out_port}[{chain}]":
            faults.append(f"chain {chain} ends at {ended}")
        if last and sync.search(last) and sync_first(last):
            faults.append(f"chain {chain} ends on the synchronizer first stage {last}")
        lengths.append(length)
    if unlatched:
        faults.append(f"{unlatched} crossings between clocks without a lockup latch")
    twice = [name for name, count in seen.items() if count > 1]
    outside = sorted(scan_flops - set(seen))
    if twice:
        faults.append(f"{len(twice)} flops in two chains")
    if outside:
        faults.append(f"{len(outside)} scan flops in no chain, such as {outside[0]}")
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if chains != CHAINS:
        faults.append(f"setting scan_chains is {chains}, target {CHAINS}")
    spread = max(lengths) - min(lengths) if lengths else None
    if spread is None or spread > 1:
        faults.append(f"lengths {min(lengths or [0])} to {max(lengths or [0])}")
    report.item("chains", not faults,
                f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {latches} lockup latches, "
                f"{len(seen)} of {len(scan_flops)} scan flops, {len(spares)} spare flops left out"
                f"{used_note(master_of)}" if not faults else "; ".join(faults[:5]))


def check_scan_enable(report, settings, design, lef):
    """Every scan flop and clock gate but the spares takes SE from scan_en through a tree of buffers."""
    pin_net = {}
    for net, pins in design.nets.items():
        for component, pin in pins:
            pin_net[component, pin] = net
    drivers, loads = drivers_and_loads(design, lef)
    master_of = {name: component["master"] for name, component in design.components.items()}
    port = settings["scan_enable_port"]
    fanout_limit = int(settings["scan_buffer_fanout"])
    faults = []
    widest = 0
    sinks = [(name, "SE") for name, master in master_of.items()
             if (SCAN_FLOP.match(master) or master.startswith("ICG")) and not is_spare(name)]
    spares = sum(bool(SCAN_FLOP.match(master)) and is_spare(name) for name, master in master_of.items())
    for component, pin in sinks:
        net = pin_net.get((component, pin))
        for _ in range(16):
            source = drivers.get(net)
            if source is None:
                faults.append(f"{component}/{pin} has no driver")
                break
            widest = max(widest, len(loads.get(net, [])))
            driver, driver_pin = source
            if driver == "PIN":
                if driver_pin != port:
                    faults.append(f"{component}/{pin} comes from port {driver_pin}")
                break
            if not BUFFER.match(master_of[driver]) or master_of[driver].startswith(("INV", "CKINV")):
                faults.append(f"{component}/{pin} comes from {driver} ({master_of[driver]})")
                break
            net = pin_net.get((driver, "A"))
        else:
            faults.append(f"{component}/{pin} is more than 16 buffers from {port}")
    if widest > fanout_limit:
        faults.append(f"a net of the tree drives {widest} pins, more than {fanout_limit}")
    report.item("scan_enable", not faults and bool(sinks),
                f"{len(sinks)} SE pins reach {port} through buffers, at most {widest} on a net, "
                f"{spares} spare flops left out{used_note(master_of)}"
                if not faults else f"{len(faults)} faults, such as {'; '.join(faults[:3])}")


def check_layers(report, settings, design, lef):
    order = [name for name, layer in lef.layers.items() if layer["type"] == "ROUTING"]
    top = order.index(TOP_LAYER)
    above = set(order[top + 1:]) | {"M8", "M9", "V7", "V8", "V9", "Pad"}
    faults = []
    if settings["min_routing_layer"] != BOTTOM_SIGNAL_LAYER or settings["max_routing_layer"] != TOP_LAYER:
        faults.append(f"settings route {settings['min_routing_layer']} to {settings['max_routing_layer']}")
    for name, pin in design.pins.items():
        if set(pin["layers"]) & above:
            faults.append(f"pin {name} on {pin['layers']}")
    for net, wires in design.special.items():
        for layer, *_ in wires:
            if layer in above:
                faults.append(f"{net} wire on {layer}")
                break
    tracks = sorted({track["layer"] for track in design.tracks} & above)
    if tracks:
        faults.append(f"tracks on {', '.join(tracks)}")
    if above & set(lef.layers):
        faults.append(f"technology LEF has {', '.join(sorted(above & set(lef.layers)))}")
    report.item("layers", not faults, f"routing {BOTTOM_SIGNAL_LAYER} to {TOP_LAYER}, nothing above"
                if not faults else "; ".join(faults[:4]))


def check_straps(report, settings, design, lef):
    limit = float(settings["strap_share_limit"])
    for layer in ("M6", "M7"):
        share, count, straps = strap_share(design, lef, layer)
        report.item(f"strap_share_{layer}", share <= STRAP_SHARE and limit <= STRAP_SHARE and straps > 0,
                    f"{100 * share:.1f}% of {count} tracks over the core, {straps} strap segments, "
                    f"limit {100 * STRAP_SHARE:.0f}%")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the scan netlist before placement")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args(argv)
    report = Report()
    try:
        settings = read_settings(args.settings)
        lef_files = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
        lef = Lef(lef_files)
        floorplan = Def(args.floorplan)
        placed = Def(args.placed)
        check_outline(report, settings, floorplan, lef)
        check_macros(report, settings, placed, lef)
        check_keepouts(report, settings, placed, lef)
        check_pins(report, placed, lef)
        check_chains(report, settings, placed, lef)
        check_scan_enable(report, settings, placed, lef)
        check_layers(report, settings, placed, lef)
        check_straps(report, settings, placed, lef)
    except Exception as error:  # a check that cannot run fails
        report.item("run", False, f"{type(error).__name__}: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
