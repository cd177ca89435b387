"""Count a layout's cells by unit and by kind from its DEF, as an RST table."""

import argparse
import re
import sys
from collections import Counter

KINDS = [
    ("tap", r"^TAPCELL"),
    ("fill", r"^(FILLER|DECAP)"),
    ("macro", r"^fakeram"),
    ("flip-flop", r"^(DFF|SDF|ASYNC_DFF)"),
    ("latch", r"^DLL|^DHL"),
    ("clock gate", r"^ICG"),
]

BUFFERS = [
    ("hold buffer", r"^(hold\d|memory_hold_\d)"),
    ("clock tree buffer", r"^(clkbuf|cfg_clk_delay)"),
    ("scan enable and chain buffer", r"^scan_(en|in|out)_buf"),
    ("port buffer", r"^(input|output)\d"),
    ("timing repair", r"^(rebuffer|remap|load_slew|split|gate_clone|wire|max_length|max_cap|max_slew|fanout)\d*"),
]

UNITS = [
    (r"^u_bank\\?\[(\d+)\\?\]\.", "bank"),
    (r"^u_(direct|consolidated)\.", "ingress"),
    (r"^u_merge\.", "merge"),
    (r"^u_csr\.", "registers"),
    (r"^u_(core|cfg)_sync\.", "reset synchronizers"),
]


def classify(name, master):
    for kind, pattern in KINDS:
        if re.match(pattern, master):
            break
    else:
        kind = "logic"
    if kind == "logic":
        for label, pattern in BUFFERS:
            if re.match(pattern, name):
                kind = label
                break
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return kind, unit
    return kind, "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = open(args.def_file).read()
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit(f"{args.def_file}: no COMPONENTS section")
    entries = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        sys.exit(f"{args.def_file}: {len(entries)} components read, {section.group(1)} declared")

    counts = Counter()
    for name, master in entries:
        counts[classify(name, master)] += 1
    kinds = [k for k, _ in KINDS[3:]] + ["logic"] + [b for b, _ in BUFFERS]
    units = ["bank", "ingress", "merge", "registers", "reset synchronizers", "top"]
    total = Counter()
    for (kind, _), value in counts.items():
        total[kind] += value
    standard = sum(total[k] for k in kinds)

    print("==============================  ========")
    print("kind                            cells")
    print("==============================  ========")
    for kind in kinds:
        if total[kind]:
            print(f"{kind:<30}  {total[kind]:>8,}")
    print(f"{'standard cells':<30}  {standard:>8,}")
    print(f"{'taps':<30}  {total['tap']:>8,}")
    print(f"{'macros':<30}  {total['macro']:>8,}")
    print(f"{'placed instances':<30}  {standard + total['tap'] + total['macro']:>8,}")
    print("==============================  ========")
    print()
    print("Flip-flops by unit: " + ", ".join(f"{u} {counts[('flip-flop', u)]:,}" for u in units if counts[("flip-flop", u)])
          + f". Fill and decap cells: {total['fill']:,}.")

if __name__ == "__main__":
    main()
