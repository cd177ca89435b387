"""List the worst setup paths at SS and hold paths at FF of a sign-off run as an RST table."""

import argparse
import os
import re
import sys

UNITS = [
    (r"^u_direct\.", "direct ingress"),
    (r"^u_consolidated\.", "consolidated ingress"),
    (r"^u_bank\[(\d+)\]\.", "bank {0}"),
    (r"^u_merge\.", "merge"),
    (r"^u_csr\.", "registers"),
    (r"^u_(core|cfg)_sync\.", "reset synchronizer"),
    (r"^scan_lockup", "scan lockup"),
    (r"^[^./]+$", "port"),
]


def unit_of(pin):
    for pattern, name in UNITS:
        match = re.match(pattern, pin)
        if match:
            return name.format(*match.groups())
    return "top"


def worst(path, kind, count):
    if not os.path.exists(path):
        sys.exit(f"{path}: missing")
    rows = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != kind:
                continue
            if len(fields) < 7:
                sys.exit(f"{path}: unparsed slack line: {line.strip()}")
            rows.append((float(fields[4]), fields[6], fields[5]))
    if not rows:
        sys.exit(f"{path}: no {kind} slack lines")
    return sorted(rows)[:count]


def worst_crossing(path, kind):
    clocks = {}
    rows = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "slack" and fields[1] == kind and fields[3] == "0":
                rows.append((float(fields[4]), fields[6], fields[5]))
    if not clocks:
        sys.exit(f"{path}: no clock sinks")
    crossing = []
    for slack, start, end in rows:
        launch = clocks.get(start.rsplit("/", 1)[0])
        capture = clocks.get(end.rsplit("/", 1)[0])
        if launch and capture and launch != capture:
            crossing.append((slack, start, end, launch, capture))
    directions = {}
    for row in sorted(crossing):
        directions.setdefault((row[3], row[4]), row)
    if len(directions) != 2:
        sys.exit(f"{path}: paths in {len(directions)} directions between the clocks, 2 expected")
    return [directions[key] for key in sorted(directions)]


def table(title, rows):
    lines = [title, "", ".. list-table::", "   :header-rows: 1", "",
             "   * - slack (ps)", "     - start", "     - end", "     - units"]
    for slack, start, end in rows:
        units = unit_of(start)
        if unit_of(end) != units:
            units += " to " + unit_of(end)
        lines += [f"   * - {slack * 1000:+.1f}", f"     - ``{start}``", f"     - ``{end}``", f"     - {units}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the sign-off run's output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    timing = os.path.join(args.run, "timing", args.mode)
    print(table(f"Worst setup paths, {args.mode}, SS", worst(os.path.join(timing, "SS", "sta.tsv"), "max", args.count)))
    print(table(f"Worst hold paths, {args.mode}, FF", worst(os.path.join(timing, "FF", "sta.tsv"), "min", args.count)))
    for corner, kind, check in (("SS", "max", "setup"), ("FF", "min", "hold")):
        for slack, start, end, launch, capture in worst_crossing(os.path.join(timing, corner, "sta.tsv"), kind):
            print(f"Worst {check} path from {launch} to {capture} at {corner}: {slack * 1000:+.1f} ps, ``{start}`` "
                  f"to ``{end}``.\n")


if __name__ == "__main__":
    main()
