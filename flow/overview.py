"""Draw the block's overview picture from a placed or routed DEF."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

PIN_GROUPS = [
    ("direct", r"^direct_", 0xe8a33d),
    ("consolidated", r"^consolidated_", 0x3db7e8),
    ("result", r"^result_", 0xe85d75),
    ("AXI4-Lite", r"^csr_", 0x9ee83d),
    ("clocks, resets", r"(_clk|_rst_n)$", 0xffffff),
    ("scan", r"^(scan_|test_mode)", 0xc99bff),
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

    cells = []
    macros = []
    islands = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height)
        island = re.match(r"(spare_[a-z]+\d*_\d+)_", name)
        if master.startswith("fakeram"):
            macros.append((name, box))
        elif island:
            islands.setdefault(island.group(1), []).append(box)
        elif not re.match(r"(TAPCELL|FILLER|DECAP)", master):
            cells.append(box)

    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not name or not place:
            continue
        px, py = int(place.group(1)), int(place.group(2))
        for layer, x0, y0, x1, y1 in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            box = ((px + int(x0)) / dbu, (py + int(y0)) / dbu, (px + int(x1)) / dbu, (py + int(y1)) / dbu)
            pins.append((name.group(1).replace("\\", ""), layer, box))
    return die, cells, macros, pins, islands


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    die, cells, macros, pins, islands = read_def(args.def_file, lef_sizes(args.lef))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("overview")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(
        ["die", "cells", "macros", "feed", "labels", "pins", "spares"] + [group[0] for group in PIN_GROUPS])}

    def box(layer, values):
        top.shapes(layers[layer]).insert(db.DBox(*values))

    def text(layer, string, x, y, size, align=db.HAlign.HAlignCenter):
        label = db.DText(string, db.DTrans(db.DVector(x, y)), size, 0)
        label.halign = align
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layers[layer]).insert(label)

    box("die", (0, 0, die[2], die[3]))
    for cell in cells:
        box("cells", cell)

    # SPARE ISLANDS
    # An island is a few microns wide, so it is drawn 2 um larger on every side to stay visible.
    for boxes in islands.values():
        box("spares", (min(b[0] for b in boxes) - 2, min(b[1] for b in boxes) - 2,
                       max(b[2] for b in boxes) + 2, max(b[3] for b in boxes) + 2))

    # MACROS
    for name, values in macros:
        box("macros", values)
        match = re.search(r"u_bank\\?\[(\d+)\\?\]\.u_bank\.u_way(\d)", name)
        x = (values[0] + values[2]) / 2
        y = (values[1] + values[3]) / 2
        text("labels", f"B{match.group(1)}", x, y + 6, 6)
        text("labels", f"W{match.group(2)}", x, y - 6, 6)

    # FEED COLUMNS AND PINS
    # Power pins are the M7 feed columns; signal pins are drawn as marks 4 um deep at their edge.
    spans = {}
    for name, layer, values in pins:
        if name in ("VDD", "VSS"):
            box("feed", values)
            continue
        for label, pattern, _ in PIN_GROUPS:
            if re.search(pattern, name):
                break
        else:
            label = None
        x = (values[0] + values[2]) / 2
        y = (values[1] + values[3]) / 2
        edge = min((x, "W"), (die[2] - x, "E"), (y, "S"), (die[3] - y, "N"))[1]
        if edge in ("W", "E"):
            x0 = -4 if edge == "W" else die[2]
            mark = (x0, y - 0.3, x0 + 4, y + 0.3)
        else:
            y0 = -4 if edge == "S" else die[3]
            mark = (x - 0.3, y0, x + 0.3, y0 + 4)
        box(label or "pins", mark)
        if label:
            spans.setdefault((label, edge), []).append((x, y))

    for (label, edge), points in spans.items():
        xs = sorted(p[0] for p in points)
        ys = sorted(p[1] for p in points)
        x = (xs[0] + xs[-1]) / 2
        y = (ys[0] + ys[-1]) / 2
        depth = 22 if label == "scan" else 12
        offset = {"W": (-8, 0), "E": (8, 0), "S": (0, -depth), "N": (0, depth)}[edge]
        align = {"W": db.HAlign.HAlignRight, "E": db.HAlign.HAlignLeft}.get(edge, db.HAlign.HAlignCenter)
        text(label, f"{label} ({len(points)})", x + offset[0], y + offset[1], 5, align)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", "5")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "overview"

    styles = {
        "die": (0x000000, 0x000000, 1, False),
        "cells": (0xb8c4d6, 0xb8c4d6, 0, True),
        "macros": (0x102040, 0x6f8fbf, 0, True),
        "feed": (0xd98c1a, 0xd98c1a, 0, True),
        "labels": (0xffffff, 0xffffff, 0, False),
        "pins": (0x555555, 0x555555, 0, True),
        "spares": (0x1a7f37, 0x1a7f37, 0, True),
    }
    for label, _, color in PIN_GROUPS:
        styles[label] = (color, color, 0, True)
    for name, layer_index in layers.items():
        info = layout.get_info(layer_index)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        frame, fill, pattern, filled = styles[name]
        if name in [group[0] for group in PIN_GROUPS]:
            frame = fill = 0x222222 if name == "clocks, resets" else color_of(name)
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = pattern if filled else 1
        props.width = 2 if name == "macros" else 1
        props.name = name
        view.insert_layer(view.end_layers(), props)

    view.max_hier()
    margin = 95
    frame = db.DBox(-margin, -30, die[2] + margin, die[3] + 10)
    height = int(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, frame, False)


def color_of(label):
    for name, _, color in PIN_GROUPS:
        if name == label:
            return color
    return 0x000000


if __name__ == "__main__":
    main()
