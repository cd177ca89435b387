#!/usr/bin/env python3
"""Share of the routing tracks over the core that the supply straps take, per layer.

A track counts as taken along the length where a minimum-width wire on it
would come closer to a strap than the layer's minimum spacing.
"""

import argparse
import sys

from defread import Def, Lef


def union_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def strap_share(design, lef, layer):
    info = lef.layers.get(layer)
    if info is None or info["direction"] not in ("HORIZONTAL", "VERTICAL"):
        raise ValueError(f"layer {layer} is not a routing layer of the LEF")
    horizontal = info["direction"] == "HORIZONTAL"
    lx, ly, ux, uy = design.core()
    axis = "Y" if horizontal else "X"
    tracks = [track for track in design.tracks if track["layer"] == layer and track["axis"] == axis]
    if not tracks:
        raise ValueError(f"{design.path}: no {axis} tracks on {layer}")
    across_low, across_high = (ly, uy) if horizontal else (lx, ux)
    along_low, along_high = (lx, ux) if horizontal else (ly, uy)
    positions = sorted({track["start"] + index * track["step"]
                        for track in tracks for index in range(track["count"])
                        if across_low <= track["start"] + index * track["step"] <= across_high})
    if not positions:
        raise ValueError(f"{design.path}: no {layer} track over the core")
    margin = round((info["spacing"] + info["width"] / 2) * design.units)
    blocked = {position: [] for position in positions}
    straps = 0
    for net, wires in design.special.items():
        for wire_layer, width, _shape, points in wires:
            if wire_layer != layer:
                continue
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if horizontal and y1 == y2:
                    across, start, end = y1, min(x1, x2), max(x1, x2)
                elif not horizontal and x1 == x2:
                    across, start, end = x1, min(y1, y2), max(y1, y2)
                else:
                    continue
                start, end = max(start, along_low), min(end, along_high)
                if end <= start:
                    continue
                straps += 1
                low, high = across - width / 2 - margin, across + width / 2 + margin
                for position in positions:
                    if low < position < high:
                        blocked[position].append((start, end))
    taken = sum(union_length(intervals) for intervals in blocked.values())
    share = taken / (len(positions) * (along_high - along_low))
    return share, len(positions), straps


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF")
    parser.add_argument("--layer", action="append", default=None)
    parser.add_argument("--limit", type=float, default=0.30)
    args = parser.parse_args(argv)
    design = Def(args.def_file)
    lef = Lef(args.lef)
    failed = 0
    for layer in args.layer or ["M6", "M7"]:
        share, count, straps = strap_share(design, lef, layer)
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} strap_share_{layer}: {100 * share:.1f}% of {count} tracks "
              f"({straps} strap segments), limit {100 * args.limit:.0f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
