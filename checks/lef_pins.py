"""Holds a LEF abstract's pins equal to a reference's: names, direction, use and shapes.

The reference is another abstract or a pin table that --write-table made from one.
"""

import argparse
import pathlib
import re
import sys
import tempfile

PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)


TABLE_HEAD = "# pin direction use layer x1 y1 x2 y2"


def read_table(path, text):
    pins = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 8:
            raise ValueError(f"{path}:{number}: expected 8 fields, found {len(words)}")
        name, direction, use, layer = words[:4]
        entry = pins.setdefault(name, [direction, use, []])
        if entry[:2] != [direction, use]:
            raise ValueError(f"{path}:{number}: {name} has two directions or uses")
        entry[2].append((layer, tuple(round(float(value), 4) for value in words[4:])))
    if not pins:
        raise ValueError(f"{path}: no pin found")
    return {name: (direction, use, sorted(shapes)) for name, (direction, use, shapes) in pins.items()}


def write_table(pins, path, source):
    lines = [f"# Pins of {source}, written by checks/lef_pins.py --write-table.", TABLE_HEAD]
    for name in sorted(pins):
        direction, use, shapes = pins[name]
        for layer, box in shapes:
            lines.append(f"{name} {direction} {use} {layer} " + " ".join(f"{value:.4f}" for value in box))
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def read_pins(path):
    text = pathlib.Path(path).read_text()
    if TABLE_HEAD in text.splitlines()[:3]:
        return read_table(path, text)
    pins = {}
    for match in PIN.finditer(text):
        name, body = match.groups()
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else "NONE", use.group(1) if use else "NONE", sorted(shapes))
    if not pins:
        raise ValueError(f"{path}: no PIN found")
    return pins


def compare(reference, candidate):
    faults = []
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            faults.append(f"{name}: missing")
        elif name not in reference:
            faults.append(f"{name}: not in the reference")
        elif reference[name] != candidate[name]:
            faults.append(f"{name}: {reference[name][:2]} {len(reference[name][2])} shapes, "
                          f"now {candidate[name][:2]} {len(candidate[name][2])} shapes, or shapes differ")
    return faults


# FAULTS
# Each edited copy of the candidate must fail: a pin shape moved by one track, a pin renamed and a pin
# whose direction is flipped.
def edited_copies(text):
    rect = re.search(r"RECT\s+(\S+)", text)
    yield "shape moved", text[:rect.start(1)] + f"{float(rect.group(1)) + 0.048:.4f}" + text[rect.end(1):]
    pin = PIN.search(text)
    name = pin.group(1)
    yield "pin renamed", re.sub(rf"\b(PIN|END)\s+{re.escape(name)}\b", rf"\1 {name}_x", text, count=2)
    yield "direction flipped", re.sub(r"DIRECTION\s+INPUT", "DIRECTION OUTPUT", text, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--faults", action="store_true", help="also show that edited copies fail")
    parser.add_argument("--write-table", metavar="SOURCE",
                        help="write the reference's pins to the candidate path as a table, naming SOURCE")
    args = parser.parse_args()

    reference = read_pins(args.reference)
    if args.write_table:
        write_table(reference, args.candidate, args.write_table)
        print(f"wrote {len(reference)} pins to {args.candidate}")
        return
    faults = compare(reference, read_pins(args.candidate))
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    print(f"{len(reference)} pins in the reference, {len(faults)} differ")
    failed = bool(faults)

    if args.faults:
        text = pathlib.Path(args.candidate).read_text()
        with tempfile.TemporaryDirectory() as work:
            for label, edited in edited_copies(text):
                path = pathlib.Path(work) / "edited.lef"
                path.write_text(edited)
                caught = bool(compare(reference, read_pins(path)))
                print(f"{'caught' if caught else 'MISSED'} {label}")
                failed |= not caught
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
