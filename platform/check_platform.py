#!/usr/bin/env python3
import difflib
import os
import re
import sys
from pathlib import Path

REMOVED = {"M8", "M9", "V7", "V8", "V9", "Pad"}
ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
LAYER_RULES = ("TYPE", "DIRECTION", "PITCH", "WIDTH", "SPACING", "OFFSET", "AREA")

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
LYT = "KLayout/asap7.lyt"
RCX_RULES = "rcx_patterns.rules"
FILES = {
    TECH_LEF: "lef",
    LYT: "lyt",
    "KLayout/asap7.lyp": "lyp",
    RCX_RULES: "rcx",
    "setRC.tcl": "tcl",
    "fastroute.tcl": "tcl",
    "openRoad/make_tracks.tcl": "tcl",
}

# Lines that the set-up rewrites on purpose, each checked on its own below
REWRITES = {
    "lyt": re.compile(r"<lef-files>|<base-path>"),
    "rcx": re.compile(r"^LayerCount\b"),
}


def tokens(text):
    return set(re.findall(r"\w+", text))


# STATEMENTS

def lef_statements(text):
    statements, block, end = [], None, None
    for line in text.splitlines():
        if block is not None:
            block.append(line)
            if line.strip() == end:
                statements.append("\n".join(block))
                block = None
            continue
        if not line.strip():
            continue
        head = line.split()
        if not line[0].isspace() and not line.rstrip().endswith(";") and not line.startswith("#") \
                and head[0] != "END":
            block = [line]
            end = "END " + (head[1] if len(head) > 1 else head[0])
            continue
        statements.append(line)
    if block is not None:
        statements.append("\n".join(block))
    return statements


def lyt_statements(text):
    statements = []
    for line in text.splitlines():
        if not line.strip() or REWRITES["lyt"].search(line):
            continue
        layer_map = re.search(r"layer_map\((.+)\)", line)
        if layer_map:
            statements.append(line[:layer_map.start(1)] + "..." + line[layer_map.end(1):])
            statements.extend("layer_map entry " + entry
                              for entry in re.findall(r"'[^']*'", layer_map.group(1)))
            continue
        statements.append(line)
    return statements


def lyp_statements(text):
    statements, block = [], None
    for line in text.splitlines():
        if line.strip() == "<properties>":
            block = [line]
        elif block is not None:
            block.append(line)
            if line.strip() == "</properties>":
                statements.append("\n".join(block))
                block = None
        elif line.strip():
            statements.append(line)
    return statements


def tcl_statements(text):
    return [line for line in text.splitlines() if line.strip()]


def rcx_statements(text):
    statements, in_table = [], False
    for line in text.splitlines():
        if not line.strip() or REWRITES["rcx"].match(line):
            continue
        if line.startswith("Metal "):
            statements.append(line)
            in_table = True
        elif line.startswith("END DensityModel") or not in_table:
            statements.append(line)
            in_table = False
        else:
            statements[-1] += "\n" + line
    return statements


def rcx_levels(statement):
    head = statement.split("\n")[0].split()
    if head[0] != "Metal":
        return []
    return [int(word) for word in head[1:] if word.isdigit()]


def expected_statements(kind, statements, top):
    if kind == "rcx":
        return rcx_expected(statements, top)
    return [statement for statement in statements if not tokens(statement) & REMOVED]


def rcx_expected(statements, top):
    sections, expected = [], []
    for statement in statements:
        words = statement.split("\n")[0].split()
        if words[0] == "Metal" and len(words) == 3:
            sections.append([statement])
        elif words[0] == "Metal":
            sections[-1].append(statement)
        else:
            sections.append([None, statement])
    for section in sections:
        header, tables = section[0], section[1:]
        if header is None:
            expected.extend(tables)
            continue
        tables_kept = [table for table in tables if max(rcx_levels(table)) <= top]
        if rcx_levels(header)[0] > top or (tables and not tables_kept):
            continue
        expected.append(header)
        expected.extend(tables_kept)
    return expected


PARSERS = {
    "lef": lef_statements,
    "lyt": lyt_statements,
    "lyp": lyp_statements,
    "tcl": tcl_statements,
    "rcx": rcx_statements,
}


# COMPARISONS

def first_line(statement):
    name = re.search(r"<name>(.*?)</name>", statement)
    label = statement.split("\n")[0].strip()
    return (f"{label} {name.group(1)}" if name and "\n" in statement else label)[:100]


def check_lines(name, kind, kit_text, out_text):
    rewrite = REWRITES.get(kind)
    kit_lines = [line for line in kit_text.splitlines()
                 if not (rewrite and rewrite.search(line))]
    out_lines = [line for line in out_text.splitlines()
                 if not (rewrite and rewrite.search(line))]
    if kind == "lyt":
        kit_lines = [re.sub(r"layer_map\(.+\)", "layer_map(...)", line) for line in kit_lines]
        out_lines = [re.sub(r"layer_map\(.+\)", "layer_map(...)", line) for line in out_lines]

    # Every generated line must be found, in order, among the kit's.
    position = 0
    for number, line in enumerate(out_lines, 1):
        while position < len(kit_lines) and kit_lines[position] != line:
            position += 1
        if position == len(kit_lines):
            return [f"{name}: line {number} is not a kept line of the kit: {line.strip()[:100]}"]
        position += 1
    return []


def check_statements(name, kind, kit_text, out_text, top):
    parse = PARSERS[kind]
    expected = expected_statements(kind, parse(kit_text), top)
    actual = parse(out_text)
    problems = []
    matcher = difflib.SequenceMatcher(None, expected, actual, autojunk=False)
    for operation, kit_start, kit_end, out_start, out_end in matcher.get_opcodes():
        if operation in ("delete", "replace"):
            for statement in expected[kit_start:kit_end]:
                problems.append(f"{name}: kept statement missing or changed: {first_line(statement)}")
        if operation in ("insert", "replace"):
            for statement in actual[out_start:out_end]:
                if kind != "rcx" and tokens(statement) & REMOVED:
                    reason = "names a removed layer"
                else:
                    reason = "is not a kept statement of the kit"
                problems.append(f"{name}: statement {reason}: {first_line(statement)}")
    return problems


def lef_layers(text):
    layers = {}
    for statement in lef_statements(text):
        lines = statement.split("\n")
        head = lines[0].split()
        if head[0] != "LAYER" or len(lines) == 1:
            continue
        rules = [line.split("#")[0].split() for line in lines[1:]]
        layers[head[1]] = [rule for rule in rules if rule and rule[0] in LAYER_RULES]
    return layers


def routing(layers):
    return [name for name, rules in layers.items() if ["TYPE", "ROUTING", ";"] in rules]


def check_stack(kit_lef, out_lef):
    problems = []
    kit_layers, out_layers = lef_layers(kit_lef), lef_layers(out_lef)
    if routing(out_layers) != ROUTING:
        problems.append(f"{TECH_LEF}: routing layers are {routing(out_layers)}, not {ROUTING}")
    expected_names = [name for name in kit_layers if name not in REMOVED]
    if list(out_layers) != expected_names:
        problems.append(f"{TECH_LEF}: layers are {list(out_layers)}, not {expected_names}")
    for name in expected_names:
        if name in out_layers and out_layers[name] != kit_layers[name]:
            problems.append(f"{TECH_LEF}: {name} widths, pitches or spacings differ from the kit")
    return problems


def check_tcl_layers(out_dir, out_lef):
    problems = []
    layers = lef_layers(out_lef)
    tracks = (out_dir / "openRoad/make_tracks.tcl").read_text()
    tracked = sorted(set(re.findall(r"^\s*make_tracks\s+(\S+)", tracks, re.M)))
    if tracked != sorted(routing(layers)):
        problems.append(f"make_tracks.tcl: tracks on {tracked}, routing layers {routing(layers)}")
    set_rc = (out_dir / "setRC.tcl").read_text()
    for layer in re.findall(r"-(?:layer|via)\s+(\w+)", set_rc):
        if layer not in layers:
            problems.append(f"setRC.tcl: {layer} is not a layer of the technology LEF")
    return problems


def check_rcx_count(kit_dir, out_dir, kit_lef, out_lef):
    problems = []
    for folder, lef in ((kit_dir, kit_lef), (out_dir, out_lef)):
        rules = (folder / RCX_RULES).read_text()
        count = re.search(r"^LayerCount\s+(\d+)", rules, re.M)
        levels = len(routing(lef_layers(lef)))
        if not count or int(count.group(1)) != levels:
            problems.append(f"{folder / RCX_RULES}: LayerCount is not {levels}")
        top = max(int(level) for level in re.findall(r"^Metal\s+(\d+)", rules, re.M))
        if top != levels:
            problems.append(f"{folder / RCX_RULES}: tables reach level {top}, not {levels}")
    return problems


def check_lyt(out_dir):
    problems = []
    text = (out_dir / LYT).read_text()
    lefs = re.findall(r"<lef-files>(.*?)</lef-files>", text)
    if not lefs or lefs[0] != str(out_dir / TECH_LEF):
        problems.append(f"{LYT}: the first LEF is not {out_dir / TECH_LEF}")
    for lef in lefs:
        if not os.path.isabs(lef) or not Path(lef).is_file():
            problems.append(f"{LYT}: LEF {lef} is not an existing absolute path")
    if "<base-path>" in text:
        problems.append(f"{LYT}: a base path sends KLayout away from the generated .lyp")
    properties = re.search(r"<layer-properties_file>(.*?)</layer-properties_file>", text)
    if not properties or not (out_dir / LYT).parent.joinpath(properties.group(1)).is_file():
        problems.append(f"{LYT}: layer properties file not found beside the .lyt")
    return problems


def check(kit_dir, out_dir):
    kit_dir, out_dir = Path(kit_dir), Path(os.path.abspath(out_dir))
    missing = [name for name in FILES
               if not (kit_dir / name).is_file() or not (out_dir / name).is_file()]
    if missing:
        return [f"{name}: missing in the kit or the output" for name in missing]

    kit_lef = (kit_dir / TECH_LEF).read_text()
    out_lef = (out_dir / TECH_LEF).read_text()
    top = len(routing(lef_layers(out_lef)))

    problems = []
    for name, kind in FILES.items():
        kit_text = (kit_dir / name).read_text()
        out_text = (out_dir / name).read_text()
        problems += check_lines(name, kind, kit_text, out_text)
        problems += check_statements(name, kind, kit_text, out_text, top)
    problems += check_stack(kit_lef, out_lef)
    problems += check_tcl_layers(out_dir, out_lef)
    problems += check_rcx_count(kit_dir, out_dir, kit_lef, out_lef)
    problems += check_lyt(out_dir)
    return problems


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_platform.py KIT_DIR OUT_DIR")
    problems = check(sys.argv[1], sys.argv[2])
    for problem in problems:
        print(problem)
    if problems:
        print(f"FAIL: {len(problems)} problems")
        sys.exit(1)
    for name, kind in FILES.items():
        kit_count = len(PARSERS[kind](Path(sys.argv[1], name).read_text()))
        out_count = len(PARSERS[kind](Path(sys.argv[2], name).read_text()))
        print(f"{name}: {kit_count - out_count} of {kit_count} statements removed")
    print(f"PASS: {len(FILES)} files differ from the kit only by removing "
          f"{', '.join(sorted(REMOVED))}, stack {ROUTING[0]} to {ROUTING[-1]}")


if __name__ == "__main__":
    main()
