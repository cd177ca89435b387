#!/usr/bin/env python3
"""Streams the final DEF to GDS with the seven-layer layer map and the kit's cell layouts."""

import argparse
import re
import sys

import klayout.db as db


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology file with the LEF/DEF layer map and LEF list")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--blackbox", default="", help="regular expression of macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options

    # DEF WITH LEF VIEWS
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"{args.def_file}: no single top cell")

    # CELL LAYOUTS
    # Each LEF view is emptied, and reading the kit's GDS fills the cell of the same name. The
    # reader names the DEF's own vias VIA_*, and those keep their shapes.
    children = {layout.cell(index).name for index in top.each_child_cell()}
    wanted = {name for name in children if not name.startswith("VIA_")}
    provided = set()
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        provided |= {cell.name for cell in library.each_cell()} & wanted
    for name in provided:
        layout.cell(name).clear()
    for path in args.cells:
        layout.read(path)

    blackbox = re.compile(args.blackbox) if args.blackbox else None
    missing = sorted(name for name in wanted - provided if not (blackbox and blackbox.fullmatch(name)))
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    # A black-box macro keeps the pins of its LEF view.
    # Cells read from the kit's files but unused by the design are dropped.
    used = set(top.each_child_cell()) | {top.cell_index()}
    for index in list(top.each_child_cell()):
        used |= set(layout.cell(index).each_child_cell())
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used and cell.is_top():
            cell.prune_cell()

    layout.write(args.out)
    print(f"{args.out}: top {top.name}, {len(wanted)} masters, {len(wanted - provided)} black boxes")


if __name__ == "__main__":
    main()
