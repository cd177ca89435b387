#!/usr/bin/env python3
"""Edits copies of a placed layout so that each floorplan check must fail, and runs the checks on them."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))


def component_line(text, pattern):
    match = re.search(rf"^\s*- ({pattern}) (\S+) \+ (?:SOURCE \S+ \+ )?(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$",
                      text, re.M)
    if not match:
        raise RuntimeError(f"no component matching {pattern}")
    return match


def fewer_cells(text):
    """Drops every second standard cell, so the cells take far less of the core."""
    lines = text.splitlines(keepends=True)
    kept, inside, count = [], False, 0
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and line.lstrip().startswith("- ") and "fakeram" not in line and "TAPCELL" not in line:
            count += 1
            if count % 2:
                continue
        kept.append(line)
    return "".join(kept)


def shorter_core(text):
    """Drops the rows of the upper fifth of the core."""
    heights = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)})
    cut = heights[int(len(heights) * 0.8)]
    return "".join(line for line in text.splitlines(keepends=True)
                   if not (line.startswith("ROW ") and int(line.split()[4]) >= cut))


def unmirrored_way0(text):
    match = component_line(text, r"\S*way0\S*")
    line = match.group(0)
    return text.replace(line, line.replace(f") {match.group(6)} ;", ") N ;"), 1)


def cell_at_macro(text):
    macro = component_line(text, r"\S*way1\S*")
    cell = component_line(text, r"_\d+_")
    x, y = int(macro.group(4)) - 300, int(macro.group(5)) + 20000
    line = cell.group(0)
    return text.replace(line, re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {y} )", line), 1)


def short_row(text):
    """Adds a row piece of ten sites, too short to hold a tap."""
    row = re.search(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO \d+ BY 1 STEP (\d+) 0 ;$", text, re.M)
    line = f"ROW ROW_SHORT {row.group(2)} {row.group(3)} {row.group(4)} {row.group(5)} DO 10 BY 1 STEP {row.group(6)} 0 ;"
    return text.replace(row.group(0), row.group(0) + "\n" + line, 1)


def pin_on_east(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    block = re.search(r"(- direct_tdata\[0\] .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\S+)", text, re.S)
    if not block:
        raise RuntimeError("no placed pin direct_tdata[0]")
    replacement = f"{block.group(1)}{die.group(3)} {block.group(3)}{block.group(4)}W"
    return text[:block.start()] + replacement + text[block.end():]


def broken_chain(text):
    match = re.search(r"^(\s*- \S+ .*?)\( (\S+) SI \) ", text, re.M)
    if not match:
        raise RuntimeError("no net with an SI pin")
    return text[:match.start(2) - 2] + text[match.end():]


def tied_enable(text):
    """Ties one scan flop's SE straight to the scan_in port's net instead of scan_en."""
    match = re.search(r"\( (\S+) SE \) ", text)
    if not match:
        raise RuntimeError("no SE pin")
    text = text[:match.start()] + text[match.end():]
    return re.sub(r"^(\s*- scan_in\[0\] \( PIN scan_in\[0\] \) )", rf"\1( {match.group(1)} SE ) ", text,
                  count=1, flags=re.M)


def track_on_m8(text):
    return re.sub(r"^(TRACKS X .*LAYER M7 ;)$", r"\1\nTRACKS X 116 DO 100 STEP 80 LAYER M8 ;", text, count=1,
                  flags=re.M)


def wide_straps(layer):
    def edit(text):
        def widen(match):
            return f"{match.group(1)} {layer} 5000"
        return re.sub(rf"(ROUTED|NEW) {layer} \d+", widen, text)
    edit.__name__ = f"wide_{layer.lower()}_straps"
    return edit


MUTANTS = [
    ("utilization", "floorplan", fewer_cells),
    ("aspect", "floorplan", shorter_core),
    ("macros", "placed", unmirrored_way0),
    ("keepouts", "placed", cell_at_macro),
    ("keepouts", "placed", short_row),
    ("pins", "placed", pin_on_east),
    ("chains", "placed", broken_chain),
    ("scan_enable", "placed", tied_enable),
    ("layers", "placed", track_on_m8),
    ("strap_share_M6", "placed", wide_straps("M6")),
    ("strap_share_M7", "placed", wide_straps("M7")),
]


def run_check(placed, floorplan, settings):
    result = subprocess.run([sys.executable, os.path.join(HERE, "floorplan_check.py"), "--placed", placed,
                             "--floorplan", floorplan, "--settings", settings],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args(argv)
    with open(args.placed) as handle:
        placed_text = handle.read()
    with open(args.floorplan) as handle:
        floorplan_text = handle.read()
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for check, target, edit in MUTANTS:
            placed, floorplan = args.placed, args.floorplan
            try:
                if target == "placed":
                    placed = os.path.join(folder, f"{check}_{edit.__name__}.def")
                    with open(placed, "w") as handle:
                        handle.write(edit(placed_text))
                else:
                    floorplan = os.path.join(folder, f"{check}_{edit.__name__}.def")
                    with open(floorplan, "w") as handle:
                        handle.write(edit(floorplan_text))
                code, output = run_check(placed, floorplan, args.settings)
                caught = code == 1 and re.search(rf"^FAIL {check}:", output, re.M) is not None
                detail = next((line for line in output.splitlines() if line.startswith(f"FAIL {check}:")),
                              output.strip().splitlines()[-1] if output.strip() else "no output")
            except Exception as error:
                caught, detail = False, f"{type(error).__name__}: {error}"
            print(f"{'PASS' if caught else 'FAIL'} mutant_{check}_{edit.__name__}: {detail}")
            passed += caught
            failed += not caught
        # The strap measure on its own, from the edited M7 layout.
        wide = os.path.join(folder, "strap_share_M7_wide_m7_straps.def")
        lef = [line.split("\t", 1)[1] for line in subprocess.run(
            ["tclsh"], input=f"source {{{args.settings}}}\nputs \"tech_lef\\t$tech_lef\"\n",
            capture_output=True, text=True, check=True).stdout.splitlines() if line.startswith("tech_lef")][0]
        result = subprocess.run([sys.executable, os.path.join(HERE, "strap_share.py"), wide, "--lef", lef,
                                 "--layer", "M7"], capture_output=True, text=True, check=False)
        caught = result.returncode == 1 and "FAIL strap_share_M7" in result.stdout
        print(f"{'PASS' if caught else 'FAIL'} mutant_strap_share_script: {result.stdout.strip()}")
        passed += caught
        failed += not caught
        code, output = run_check(os.path.join(folder, "missing.def"), args.floorplan, args.settings)
        caught = code == 1 and "FAIL run:" in output
        print(f"{'PASS' if caught else 'FAIL'} mutant_missing_file: exit {code}")
        passed += caught
        failed += not caught
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
