#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = FLOW_HOME / "platforms" / "asap7"

REMOVED = {"M8", "M9", "V7", "V8", "V9", "Pad"}

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
LYT = "KLayout/asap7.lyt"
LYP = "KLayout/asap7.lyp"
RCX_RULES = "rcx_patterns.rules"
SET_RC = "setRC.tcl"
FASTROUTE = "fastroute.tcl"
MAKE_TRACKS = "openRoad/make_tracks.tcl"

CELL_LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
]


def words(text):
    return set(re.findall(r"\w+", text))


def names_removed(text):
    return bool(words(text) & REMOVED)


# TECHNOLOGY LEF

def lef_block_layers(kind, name, block):
    layers = {name} if kind == "LAYER" else set()
    for line in block[1:]:
        reference = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if reference:
            layers.add(reference.group(1))
    return layers


def filter_lef(text):
    kept = []
    block = None
    after_removed = False
    for line in text.splitlines(keepends=True):
        if block is not None:
            block.append(line)
            if line.split() == ["END", name]:
                after_removed = bool(lef_block_layers(kind, name, block) & REMOVED)
                if not after_removed:
                    kept.extend(block)
                block = None
            continue

        opener = re.match(r"(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$", line)
        if opener:
            kind, name = opener.groups()
            block = [line]
            continue

        # The blank lines after a removed block go with it.
        if after_removed and not line.strip():
            continue
        after_removed = False
        kept.append(line)

    if block is not None:
        sys.exit(f"make_platform: LEF block {name} has no END")
    return "".join(kept)


def routing_layers(lef_text):
    layers = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$",
                             lef_text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", match.group(2), re.M):
            layers.append(match.group(1))
    return layers


# KLAYOUT TECHNOLOGY AND LAYER PROPERTIES

def filter_layer_map(line):
    match = re.search(r"layer_map\((.+)\)", line)
    if not match:
        return line
    entries = re.findall(r"'[^']*'", match.group(1))
    kept = [entry for entry in entries
            if entry.strip("'").split(":")[0].strip().split(".")[0] not in REMOVED]
    return line[:match.start(1)] + ";".join(kept) + line[match.end(1):]


def filter_lyt(text, lef_paths):
    kept = []
    for line in text.splitlines(keepends=True):
        indent = line[:len(line) - len(line.lstrip())]

        # KLayout resolves a relative LEF path from the DEF's folder, so a
        # layout streamed from elsewhere loses its vias with only a warning.
        if "<lef-files>" in line:
            kept.extend(f"{indent}<lef-files>{path}</lef-files>\n" for path in lef_paths)
            continue

        # Without a base path the .lyp is looked up beside the .lyt.
        if "<base-path>" in line:
            continue

        connection = re.search(r"<connection>(.*)</connection>", line)
        if connection and set(connection.group(1).split(",")) & REMOVED:
            continue

        symbol = re.search(r"<symbols>(\w+)=", line)
        if symbol and symbol.group(1) in REMOVED:
            continue

        kept.append(filter_layer_map(line))
    return "".join(kept)


def filter_lyp(text):
    kept = []
    block = None
    for line in text.splitlines(keepends=True):
        if line.strip() == "<properties>" and block is None:
            block = [line]
            continue
        if block is not None:
            block.append(line)
            if line.strip() == "</properties>":
                name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)", "".join(block))
                if not (name and name.group(1) in REMOVED):
                    kept.extend(block)
                block = None
            continue
        kept.append(line)
    return "".join(kept)


# EXTRACTION RULES

def rcx_levels(header):
    return [int(token) for token in header.split()[1:] if token.isdigit()]


def filter_rcx(text, top_level):
    lines = text.splitlines(keepends=True)
    first = next(i for i, line in enumerate(lines) if line.startswith("Metal "))
    last = next(i for i, line in enumerate(lines) if line.startswith("END DensityModel"))
    preamble, body, ending = lines[:first], lines[first:last], lines[last:]

    # Chunks from one Metal line to the next
    chunks = []
    for line in body:
        if line.startswith("Metal "):
            chunks.append([line])
        else:
            chunks[-1].append(line)

    # Sections: a header with its width table, then one table per neighbour
    sections = []
    for chunk in chunks:
        if len(chunk[0].split()) == 3:
            sections.append((chunk, []))
        else:
            sections[-1][1].append(chunk)

    # A section whose every table reaches above the top level goes too.
    kept = []
    for header, tables in sections:
        tables_kept = [table for table in tables if max(rcx_levels(table[0])) <= top_level]
        if rcx_levels(header[0])[0] > top_level or (tables and not tables_kept):
            continue
        kept.append(header)
        kept.extend(tables_kept)

    # The count must match the tables: the extractor crashed reading them
    # under the kit's LayerCount 10.
    preamble = [re.sub(r"^LayerCount\s+\d+", f"LayerCount {top_level}", line)
                for line in preamble]
    return "".join(preamble) + "".join("".join(chunk) for chunk in kept) + "".join(ending)


# ROUTER AND PARASITIC SCRIPTS

def filter_tcl(text):
    lines = text.splitlines(keepends=True)
    if any(line.rstrip().endswith("\\") for line in lines):
        sys.exit("make_platform: continued Tcl lines are not handled")
    return "".join(line for line in lines if not names_removed(line))


def write(out_dir, relative, text):
    path = out_dir / relative
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    print(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir", nargs="?", default=REPOSITORY / "build" / "platform")
    parser.add_argument("--kit", default=KIT)
    parser.add_argument("--cell-lef", action="append",
                        help="kit-relative LEF listed in the .lyt after the technology LEF")
    arguments = parser.parse_args()
    kit = Path(arguments.kit)
    out_dir = Path(os.path.abspath(arguments.out_dir))

    def read(relative):
        return (kit / relative).read_text()

    # Technology LEF
    tech_lef = filter_lef(read(TECH_LEF))
    write(out_dir, TECH_LEF, tech_lef)

    kit_levels = routing_layers(read(TECH_LEF))
    top_level = len(routing_layers(tech_lef))
    if kit_levels[:top_level] != routing_layers(tech_lef) or set(kit_levels[top_level:]) - REMOVED:
        sys.exit("make_platform: removed routing layers are not the top of the stack")

    # KLayout
    cell_lefs = arguments.cell_lef or CELL_LEFS
    lef_paths = [str(out_dir / TECH_LEF)] + [os.path.abspath(kit / lef) for lef in cell_lefs]
    for path in lef_paths[1:]:
        if not os.path.isfile(path):
            sys.exit(f"make_platform: {path} not found")
    write(out_dir, LYT, filter_lyt(read(LYT), lef_paths))
    write(out_dir, LYP, filter_lyp(read(LYP)))

    # Parasitics
    write(out_dir, RCX_RULES, filter_rcx(read(RCX_RULES), top_level))
    write(out_dir, SET_RC, filter_tcl(read(SET_RC)))

    # Router
    write(out_dir, MAKE_TRACKS, filter_tcl(read(MAKE_TRACKS)))
    write(out_dir, FASTROUTE, filter_tcl(read(FASTROUTE)))

    # Leftovers mean the kit has grown a statement that no filter knows.
    for relative in (TECH_LEF, LYT, LYP, SET_RC, MAKE_TRACKS, FASTROUTE):
        leftover = words((out_dir / relative).read_text()) & REMOVED
        if leftover:
            sys.exit(f"make_platform: {relative} still names {sorted(leftover)}")


if __name__ == "__main__":
    main()
