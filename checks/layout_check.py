#!/usr/bin/env python3
"""Holds the first floorplan and the final layout to the utilization, SLVT, strap and scan targets."""

import argparse
import os
import re
import subprocess
import sys

from defread import Def, Lef
from scan_check import Design, Fail, spare_flops, trace_chains
from spares import used_note
from strap_share import strap_share

# TARGETS
UTILIZATION = 0.58
UTILIZATION_TOLERANCE = 0.01
SLVT_SHARE = 0.28
STRAP_SHARE = 0.30
CHAINS = 16

TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
FLOP = re.compile(r"^(DFF[HL]Q[N]?x\d)_ASAP7_75t_(\w+)$")
SLVT = re.compile(r"_SL$")
SETTINGS = ["tech_lef", "cell_lefs", "macro_lefs", "scan_twins", "scan_chains", "scan_in_port", "scan_out_port"]


def read_settings(path):
    script = f"source {{{path}}}\n" + "".join(f'puts "{name}\\t[string map {{\\n " "}} [set {name}]]"\n'
                                                for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode:
        raise Fail(f"settings {path}: {result.stderr.strip()}")
    settings = dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise Fail(f"settings {path}: missing {missing}")
    words = settings["scan_twins"].replace("{", " ").replace("}", " ").split()
    settings["twins"] = {words[index]: words[index + 1] for index in range(0, len(words), 3)}
    return settings


def cell_area(lef, master):
    macro = lef.macros[master]
    return macro["width"] * macro["height"]


def utilization(design, lef, twins):
    """(standard cells without taps and fill, flops at their scan twin's area, plus macros) / core."""
    lx, ly, ux, uy = design.core()
    core = design.um(ux - lx) * design.um(uy - ly)
    total = plain = 0.0
    swapped = 0
    for component in design.components.values():
        master = component["master"]
        if TAP.match(master) or FILL.match(master):
            continue
        area = cell_area(lef, master)
        plain += area
        match = FLOP.match(master)
        if match and match.group(1) in twins:
            area = cell_area(lef, f"{twins[match.group(1)]}_ASAP7_75t_{match.group(2)}")
            swapped += 1
        total += area
    return total / core, plain / core, swapped, core


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the first floorplan")
    parser.add_argument("--final", required=True, help="DEF of the final layout")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args(argv)
    passed = failed = 0

    def item(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        passed += ok
        failed += not ok

    try:
        settings = read_settings(args.settings)
        lef = Lef([settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split())
        floorplan = Def(args.floorplan)
        final = Def(args.final)
        for design in (floorplan, final):
            missing = sorted({component["master"] for component in design.components.values()} - set(lef.macros))
            if missing:
                raise Fail(f"{design.path}: masters not in the LEFs, such as {missing[0]}")

        # UTILIZATION
        first, first_plain, swapped, core = utilization(floorplan, lef, settings["twins"])
        item("utilization_floorplan", abs(first - UTILIZATION) <= UTILIZATION_TOLERANCE,
             f"{100 * first:.2f}% of a {core:.0f} um2 core in {os.path.basename(args.floorplan)} with "
             f"{swapped} flops at their scan twins' area ({100 * first_plain:.2f}% as drawn), "
             f"target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}")
        last, _plain, _swapped, core = utilization(final, lef, settings["twins"])
        print(f"INFO utilization_final: {100 * last:.2f}% of a {core:.0f} um2 core in "
              f"{os.path.basename(args.final)}, standard cells without taps and fill, and macros")

        # SLVT SHARE
        cells = [component["master"] for component in final.components.values()
                 if not lef.macros[component["master"]]["kind"].startswith("BLOCK")
                 and not TAP.match(component["master"]) and not FILL.match(component["master"])]
        fast = [master for master in cells if SLVT.search(master)]
        share = len(fast) / len(cells) if cells else 1.0
        fast_area = sum(cell_area(lef, master) for master in fast)
        all_area = sum(cell_area(lef, master) for master in cells)
        item("slvt_share", bool(cells) and share <= SLVT_SHARE,
             f"{len(fast)} of {len(cells)} standard cells ({100 * share:.1f}%, {100 * fast_area / all_area:.1f}% "
             f"of their area) end in _SL, taps (TAPCELL*) and fill (FILLER*, DECAP*) left out, "
             f"limit {100 * SLVT_SHARE:.0f}%")

        # STRAPS
        for layer in ("M6", "M7"):
            share, count, straps = strap_share(final, lef, layer)
            item(f"strap_share_{layer}", share <= STRAP_SHARE and straps > 0,
                 f"{100 * share:.1f}% of {count} tracks over the core, {straps} strap segments, "
                 f"limit {100 * STRAP_SHARE:.0f}%")

        # SCAN CHAINS
        design = Design.from_def(final, lef)
        chains, faults = trace_chains(design, settings)
        lengths = [sum(element["kind"] == "flop" for element in chain["elements"]) for chain in chains]
        latches = sum(element["kind"] == "latch" for chain in chains for element in chain["elements"])
        if len(chains) != CHAINS or int(settings["scan_chains"]) != CHAINS:
            faults.append(f"{len(chains)} chains, target {CHAINS}")
        if lengths and max(lengths) - min(lengths) > 1:
            faults.append(f"lengths {min(lengths)} to {max(lengths)}")
        item("scan_balance", not faults and bool(lengths),
             f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {latches} lockup latches, "
             f"{len(spare_flops(design))} spare flops left out{used_note(design.master)}, "
             f"traced in {os.path.basename(args.final)}"
             if not faults and lengths else "; ".join(faults[:4]))
    except Exception as error:  # a check that cannot run fails
        item("run", False, f"{type(error).__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
