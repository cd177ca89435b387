#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db

REMOVED = ["M8", "M9", "V7", "V8", "V9", "Pad"]
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def kit_layers(kit):
    numbers = defaultdict(set)
    lyt = (kit / "KLayout" / "asap7.lyt").read_text()
    lyp = (kit / "KLayout" / "asap7.lyp").read_text()
    deck = (kit / "drc" / "asap7.lydrc").read_text()

    # Streaming layer map and connectivity symbols
    for name, layer, datatype in re.findall(r"'(\w+)(?:\.\w+)? : (\d+)/(\d+)'", lyt):
        numbers[name].add((int(layer), int(datatype)))
    for name, layer, datatype in re.findall(r"<symbols>(\w+)='(\d+)/(\d+)'", lyt):
        numbers[name].add((int(layer), int(datatype)))

    # Layer properties
    for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\w+)", lyp):
        numbers[name].add((int(layer), int(datatype)))

    # The DRC deck is the only place that gives Pad a number.
    for name, layer, datatype in re.findall(r"^\s*(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", deck, re.M):
        spelled = next((known for known in REMOVED + list(numbers) if known.lower() == name.lower()), name)
        numbers[spelled].add((int(layer), int(datatype)))
    return numbers


def removed_layer_numbers(kit):
    numbers = kit_layers(kit)
    owner = {}
    for name in REMOVED:
        if not numbers.get(name):
            sys.exit(f"gds_layers: no GDS number for {name} in the kit's layer maps")
        for layer, _ in numbers[name]:
            owner[layer] = name

    # A GDS layer shared with a kept layer would make the check ambiguous.
    for name, pairs in numbers.items():
        for layer, _ in pairs:
            if layer in owner and name not in REMOVED:
                sys.exit(f"gds_layers: GDS layer {layer} is both {owner[layer]} and {name}")
    return owner


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--kit", default=KIT, type=Path)
    arguments = parser.parse_args()

    owner = removed_layer_numbers(arguments.kit)
    if not Path(arguments.gds).is_file():
        sys.exit(f"gds_layers: {arguments.gds} not found")
    layout = db.Layout()
    layout.read(arguments.gds)

    # Every cell is counted once, instantiated or not.
    found = defaultdict(lambda: [0, set()])
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in owner:
            continue
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                found[(info.layer, info.datatype)][0] += count
                found[(info.layer, info.datatype)][1].add(cell.name)

    if found:
        for (layer, datatype), (count, cells) in sorted(found.items()):
            listed = ", ".join(sorted(cells)[:5]) + (" ..." if len(cells) > 5 else "")
            print(f"{owner[layer]} {layer}/{datatype}: {count} shapes in {listed}")
        print(f"FAIL: {arguments.gds} has shapes above M7")
        sys.exit(1)

    layers = ", ".join(f"{name} ({layer})" for layer, name in sorted(owner.items()))
    print(f"PASS: no shapes on {layers} in {arguments.gds}")


if __name__ == "__main__":
    main()
