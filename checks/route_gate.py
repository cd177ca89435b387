#!/usr/bin/env python3
"""Fails on router markers, wiring faults or negative slack of the routed layout that signoff/pending does not list."""

import argparse
import re
import sys
from pathlib import Path

# Each figure of the flow's reports and the pending rows that may excuse it.
# {stage} is the last stage's report name and {name} the sign-off configuration's.
FIGURES = {
    "router_markers": ("{stage}.rpt", r"^router_markers\s+(\d+)\s*$", "{name}:routing:"),
    "wiring_faults": ("{stage}.rpt", r"^wiring_faults\s+(\d+)\s*$", "{name}:routing:"),
    "antennas": ("{stage}.rpt", r"^antennas\s+(\d+)\s*$", "{name}:antenna:"),
    "setup_slack": ("{stage}_timing.rpt", r"^worst slack max\s+(-?[\d.]+)\s*$", "{name}:slack:setup/"),
    "hold_slack": ("{stage}_timing.rpt", r"^worst slack min\s+(-?[\d.]+)\s*$", "{name}:slack:hold/"),
}


def read_figure(folder, name, stage="12_finish"):
    file_name, pattern, _ = FIGURES[name]
    path = folder / file_name.format(stage=stage)
    if not path.is_file():
        raise ValueError(f"{path} not found")
    found = re.findall(pattern, path.read_text(), re.M)
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} lines for {name}, expected one")
    return float(found[0])


def pending_rows(path):
    if not path.is_file():
        raise ValueError(f"{path} not found")
    rows = []
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            rows.append(line.split()[0])
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", default="build/flow", type=Path)
    parser.add_argument("--pending", default="signoff/pending", type=Path)
    parser.add_argument("--stage", default="12_finish", help="name of the last stage's reports")
    parser.add_argument("--name", default="frc", help="sign-off configuration of the pending rows")
    args = parser.parse_args(argv)

    try:
        rows = pending_rows(args.pending)
        figures = {name: read_figure(args.flow, name, args.stage) for name in FIGURES}
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1

    failed = 0
    for name, value in figures.items():
        prefix = FIGURES[name][2].format(name=args.name)
        bad = value < 0 if name.endswith("slack") else value > 0
        listed = [row for row in rows if row.startswith(prefix)]
        if not bad:
            state = "PASS"
        elif listed:
            state = "LISTED"
        else:
            state = "FAIL"
            failed += 1
        print(f"{state:6s} {name:15s} {value:g}" + (f"  ({', '.join(listed)})" if bad and listed else ""))
    print("FAIL" if failed else "PASS", f"{failed} unlisted")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
