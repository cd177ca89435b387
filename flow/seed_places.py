"""Writes the start places of global placement as a script for the router."""

import argparse
import collections
import random
import re
import subprocess
import sys

SETTINGS = ("bank_pattern", "way_pattern", "macro_halo", "seed_max_fanout", "seed_depth")


def read_settings(path):
    script = (f"source {path}\n"
              + "".join(f"puts \"{name}\\t${name}\"\n" for name in SETTINGS)
              + "foreach {pattern area} $seed_groups {puts \"group\\t$pattern\\t$area\"}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"settings {path}: {result.stderr.strip()}")
    settings = {"groups": []}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "group":
            settings["groups"].append((fields[1], fields[2]))
        else:
            settings[fields[0]] = fields[1]
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    master = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and master:
                    sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END\s+{name}\b", text, re.M)
    if not start or not end:
        sys.exit(f"no {name} section")
    return text[start.end():end.start()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    core = None
    rows = [tuple(int(value) for value in match.groups())
            for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                                     text, re.M)]
    if rows:
        core = (min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
                max(row[0] + row[2] * row[3] for row in rows) / units, max(row[1] for row in rows) / units)
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (token, int(tokens[index + 2]) / units, int(tokens[index + 3]) / units)
        components[tokens[1].replace("\\", "")] = (tokens[2], place)
    pins = {}
    for statement in section(text, "PINS").split(";\n"):
        name = re.search(r"-\s+(\S+)", statement)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if name and place:
            pins[name.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
    nets = []
    for statement in section(text, "NETS").split(";")[:-1]:
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        nets.append([("PIN:" + pin if owner == "PIN" else owner).replace("\\", "")
                     for owner, pin in connections])
    return core, components, pins, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_sizes(args.lef)
    core, components, pins, nets = read_def(args.def_path)
    halo_x = float(settings["macro_halo"].split()[0])
    max_fanout = int(settings["seed_max_fanout"])

    # MEMORIES AND AREAS
    memories = {}
    for name, (master, place) in components.items():
        bank = re.search(settings["bank_pattern"], name)
        way = re.search(settings["way_pattern"], name)
        if bank and way and place and master in sizes and sizes[master][1] > 10:
            width, height = sizes[master]
            memories[int(bank.group(1)), int(way.group(1))] = (place[1], place[2], place[1] + width,
                                                                place[2] + height)
    banks = sorted({bank for bank, _ in memories})
    if not banks or any((bank, way) not in memories for bank in banks for way in (0, 1)):
        sys.exit("memories: not every bank has two ways")

    # A bank's area is its strip between its memories, without the channel in front of it, which is
    # left to the feed broadcast and the results.
    top = [bank for bank in banks if memories[bank, 0][1] > (core[1] + core[3]) / 2]
    areas = {}
    for bank in banks:
        x0 = memories[bank, 0][2] + halo_x
        x1 = memories[bank, 1][0] - halo_x
        if bank in top:
            areas[f"bank{bank}"] = (x0, memories[bank, 0][1], x1, core[3])
        else:
            areas[f"bank{bank}"] = (x0, core[1], x1, memories[bank, 0][3])
    west_edge = min(box[0] for box in memories.values()) - halo_x
    east_edge = max(box[2] for box in memories.values()) + halo_x
    areas["west"] = (core[0], core[1], west_edge, core[3])
    areas["east"] = (east_edge, core[1], core[2], core[3])

    # GROUPS BY NAME
    patterns = [(re.compile(pattern), area) for pattern, area in settings["groups"]]
    if not patterns:
        sys.exit("settings: no seed_groups")
    label = {}
    movable = []
    for name, (master, place) in components.items():
        if place and place[0] in ("FIXED", "FIRM", "COVER"):
            memory = master in sizes and sizes[master][1] > 10
            bank = re.search(settings["bank_pattern"], name) if memory else None
            if bank:
                label[name] = f"bank{bank.group(1)}"
            continue
        movable.append(name)
        for pattern, area in patterns:
            match = pattern.match(name)
            if match:
                label[name] = f"bank{int(match.group(1))}" if area == "bank" else area
                break
    named = set(label)

    # GROUPS BY CONNECTION
    # An unnamed cell joins the group whose named cells it reaches in the fewest steps over unnamed
    # cells, and a tie leaves it shared. Counting steps from every group at once keeps the result
    # independent of the order of the cells.
    neighbours = collections.defaultdict(set)
    for net in nets:
        if 2 <= len(net) <= max_fanout:
            for owner in net:
                neighbours[owner].update(other for other in net if other != owner)
    unnamed = {name for name in movable if name not in named}
    depth = {}
    for area in sorted(set(label.values())):
        reached = {name: 0 for name, group in label.items() if group == area}
        frontier = sorted(reached)
        for step in range(1, int(settings["seed_depth"]) + 1):
            following = []
            for name in frontier:
                for other in neighbours[name]:
                    if other in unnamed and other not in reached:
                        reached[other] = step
                        following.append(other)
            frontier = following
        for name, step in reached.items():
            if name in unnamed:
                depth.setdefault(name, []).append((step, area))
    for name in sorted(unnamed):
        steps = sorted(depth.get(name, []))
        if steps and (len(steps) == 1 or steps[1][0] > steps[0][0]):
            label[name] = steps[0][1]
        else:
            label[name] = "shared"

    # PLACES
    generator = random.Random(1)
    places = {}
    for name in sorted(movable):
        area = label.get(name)
        if area in areas:
            x0, y0, x1, y1 = areas[area]
            width, height = sizes.get(components[name][0], (0, 0))
            places[name] = (generator.uniform(x0, max(x0, x1 - width)),
                             generator.uniform(y0, max(y0, y1 - height)))
    fixed = {name: place[1:] for name, (master, place) in components.items() if place and name not in places}
    fixed.update({"PIN:" + name: place for name, place in pins.items()})
    floating = [name for name in sorted(movable) if name not in places]
    for _ in range(int(settings["seed_depth"])):
        for name in floating:
            points = [places.get(other) or fixed.get(other) for other in neighbours[name]]
            points = [point for point in points if point]
            if points:
                places[name] = (sum(point[0] for point in points) / len(points),
                                sum(point[1] for point in points) / len(points))
    middle_point = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    for name in floating:
        x, y = places.get(name, middle_point)
        places[name] = (min(max(x + generator.uniform(-1, 1), core[0]), core[2] - 1),
                        min(max(y + generator.uniform(-1, 1), core[1]), core[3] - 1))

    counts = collections.Counter(label.get(name, "none") for name in movable)
    with open(args.out, "w") as handle:
        handle.write(f"# generated by flow/seed_places.py from {args.def_path}\n")
        for area in sorted(counts):
            handle.write(f"# {area} {counts[area]}\n")
        handle.write("set block [ord::get_db_block]\nset units [$block getDefUnits]\nforeach {name x y} {\n")
        for name in sorted(places):
            x, y = places[name]
            handle.write(f"  {{{name}}} {x:.3f} {y:.3f}\n")
        handle.write("} {\n  set inst [$block findInst $name]\n"
                     "  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]\n"
                     "  $inst setPlacementStatus PLACED\n}\n")
        handle.write("set seed_areas {\n")
        for area in sorted(areas):
            handle.write(f"  {area} {{{' '.join(f'{value:.3f}' for value in areas[area])}}}\n")
        handle.write("}\n")
        for area in sorted(areas):
            members = sorted(name for name in movable if label.get(name) == area)
            handle.write(f"set seed_members({area}) {{\n" + "".join(f"  {{{name}}}\n" for name in members) + "}\n")
    print(" ".join(f"{area} {count}" for area, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
