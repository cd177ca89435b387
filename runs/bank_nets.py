"""Counts the nets that cross each back-to-back memory pair of a placed layout, by what they join."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import seed_places  # noqa: E402


def kind(owners):
    names = [owner for owner in owners if not owner.startswith("PIN:")]
    banks = {match.group(1) for match in (re.match(r"u_bank\[(\d+)\]", name) for name in names) if match}
    memory = any(name.endswith(".u_ram") for name in names)
    if any(re.match(r"u_(direct|consolidated)\.", name) for name in names):
        return "feed broadcast"
    if any(name.startswith("u_merge.") for name in names):
        return "bank result to merge" if banks else "merge"
    if memory:
        return "memory pins"
    if len(banks) > 1:
        return "two banks"
    if banks:
        return "bank registers"
    return "logic only"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = seed_places.read_sizes(args.lef)
    core, components, pins, nets = seed_places.read_def(args.def_path)
    places = {name: place[1:] for name, (master, place) in components.items() if place}
    places.update({"PIN:" + name: place for name, place in pins.items()})
    memories = sorted((place[1], place[2], place[1] + sizes[master][0], place[2] + sizes[master][1])
                      for name, (master, place) in components.items()
                      if place and master in sizes and sizes[master][1] > 10)
    pairs = []
    for left in memories:
        for right in memories:
            if abs(right[0] - left[2]) < 0.01 and abs(right[1] - left[1]) < 0.01:
                pairs.append((left[0], left[1], right[2], right[3]))
    counts = collections.OrderedDict((pair, collections.Counter()) for pair in sorted(pairs, key=lambda p: (-p[1], p[0])))
    for owners in nets:
        points = [places[owner] for owner in owners if owner in places]
        if len(points) < 2:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        for pair in counts:
            x0, y0, x1, y1 = pair
            if min(xs) < x0 and max(xs) > x1 and min(ys) < y1 and max(ys) > y0:
                counts[pair][kind(owners)] += 1
    kinds = sorted({name for counter in counts.values() for name in counter})
    print("pair (x um, row)  " + "  ".join(f"{name:>20}" for name in kinds) + "   total")
    for pair, counter in counts.items():
        row = "north" if pair[1] > (core[1] + core[3]) / 2 else "south"
        print(f"{pair[0]:7.1f}-{pair[2]:5.1f} {row:5}  " + "  ".join(f"{counter[name]:20d}" for name in kinds)
              + f"   {sum(counter.values()):5d}")


if __name__ == "__main__":
    main()
