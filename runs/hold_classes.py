#!/usr/bin/env python3
"""Counts the hold buffers of a layout by the kind of path they delay.

Hold buffers are the cells that repair_timing -hold and the routed repair
name hold<N>, and the flow's delay cells in front of memory inputs,
memory_hold_<N>; the other repairs name theirs rebuffer<N>, load_slew<N>,
remap<N>, input<N> and output<N>, so the name alone tells them apart.
"""

import argparse
import collections
import glob
import json
import os
import re
import sys


class ParseError(Exception):
    pass


def fail(message):
    sys.exit(f"hold_classes: {message}")


# LEF
def read_lef(paths):
    pins = {}
    areas = {}
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif macro and not pin and words[0] == "SIZE" and len(words) >= 4:
                    areas[macro] = float(words[1]) * float(words[3])
                elif macro and pin and words[0] == "DIRECTION":
                    if len(words) < 2 or words[1] not in ("INPUT", "OUTPUT", "INOUT"):
                        raise ParseError(f"{path}:{number}: direction not understood: {line.strip()}")
                    pins[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not pins:
        raise ParseError("no MACRO in the LEF files")
    return pins, areas


# NETLIST
class Design:
    def __init__(self):
        self.masters = {}
        self.pins = collections.defaultdict(dict)
        self.port_dirs = {}
        self.aliases = {}

    def connect(self, inst, pin, net):
        if pin in self.pins[inst]:
            raise ParseError(f"{inst}/{pin} is connected twice")
        self.pins[inst][pin] = net


def clean(name):
    if name.startswith("\\"):
        return name[1:]
    return name


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|[().,;{}=\[\]:]|\d+")


def tokens_of(text, path, number):
    position = 0
    result = []
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{number}: cannot read from '{text[position:position + 40]}'")
        result.append(match.group(0))
        position = match.end()
    return result


def read_verilog(path, lef):
    design = Design()
    statement = []
    start = 0
    modules = 0
    with open(path) as file:
        for number, line in enumerate(file, 1):
            code = line.split("//", 1)[0]
            if not code.strip():
                continue
            if not statement:
                start = number
            statement.append(code)
            text = " ".join(statement).strip()
            if text == "endmodule":
                statement = []
                continue
            if not text.endswith(";"):
                continue
            statement = []
            words = tokens_of(text[:-1], path, start)
            head = words[0]
            if head == "module":
                modules += 1
                if modules > 1:
                    raise ParseError(f"{path}:{start}: a second module; the netlist must be flat")
            elif head in ("input", "output", "inout"):
                rest = words[1:]
                indices = [None]
                if rest[0] == "[":
                    if len(rest) < 6 or rest[2] != ":" or rest[4] != "]":
                        raise ParseError(f"{path}:{start}: range not understood")
                    high, low = int(rest[1]), int(rest[3])
                    indices = range(min(high, low), max(high, low) + 1)
                    rest = rest[5:]
                for name in [clean(word) for word in rest if word != ","]:
                    for index in indices:
                        bit = name if index is None else f"{name}[{index}]"
                        design.port_dirs[bit] = head.upper()
            elif head == "wire":
                continue
            elif head == "assign":
                if len(words) != 4 or words[2] != "=":
                    raise ParseError(f"{path}:{start}: assign not understood")
                design.aliases[clean(words[1])] = clean(words[3])
            elif len(words) >= 4 and words[2] == "(" and words[-1] == ")":
                master, inst = words[0], clean(words[1])
                if master not in lef:
                    raise ParseError(f"{path}:{start}: cell {master} is in no LEF given")
                if inst in design.masters:
                    raise ParseError(f"{path}:{start}: instance {inst} twice")
                design.masters[inst] = master
                read_connections(design, lef, inst, master, words[3:-1], path, start)
            else:
                raise ParseError(f"{path}:{start}: statement not understood: {text[:80]}")
    if statement:
        raise ParseError(f"{path}:{start}: statement without an end")
    if modules != 1 or not design.masters:
        raise ParseError(f"{path}: no module with cells")
    return design


def read_connections(design, lef, inst, master, words, path, number):
    position = 0
    while position < len(words):
        if words[position] == ",":
            position += 1
            continue
        if words[position] != "." or position + 1 >= len(words):
            raise ParseError(f"{path}:{number}: pin of {inst} not understood at '{words[position]}'")
        pin = clean(words[position + 1])
        position += 2
        if words[position] != "(":
            raise ParseError(f"{path}:{number}: pin {pin} of {inst} not understood")
        depth = 0
        inner = []
        while True:
            token = words[position]
            if token == "(":
                depth += 1
                if depth > 1:
                    raise ParseError(f"{path}:{number}: nested brackets at {inst}/{pin}")
            elif token == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            else:
                inner.append(token)
            position += 1
            if position >= len(words):
                raise ParseError(f"{path}:{number}: pin {pin} of {inst} is not closed")
        if not inner:
            continue
        if inner[0] == "{":
            if inner[-1] != "}":
                raise ParseError(f"{path}:{number}: concatenation at {inst}/{pin} not closed")
            nets = [clean(token) for token in inner[1:-1] if token != ","]
            bits = sorted((int(re.match(rf"^{re.escape(pin)}\[(\d+)\]$", name).group(1)), name)
                          for name in lef[master] if re.match(rf"^{re.escape(pin)}\[(\d+)\]$", name))
            if len(bits) != len(nets):
                raise ParseError(f"{path}:{number}: {inst}/{pin} has {len(nets)} nets for {len(bits)} bits")
            for (index, name), net in zip(reversed(bits), nets):
                if not net.startswith(("1'", "0'")):
                    design.connect(inst, name, net)
        elif len(inner) == 1:
            if not re.match(r"^\d+'", inner[0]):
                design.connect(inst, pin, clean(inner[0]))
        else:
            raise ParseError(f"{path}:{number}: connection of {inst}/{pin} not understood")


DEF_NAME = re.compile(r"\\(.)")


def def_clean(name):
    return DEF_NAME.sub(r"\1", name)


def read_def(path, lef):
    design = Design()
    section = None
    entry = []
    entry_start = 0
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if entry:
                    raise ParseError(f"{path}:{entry_start}: {section} entry without ';'")
                section = None
                continue
            if not entry:
                if words[0] != "-":
                    raise ParseError(f"{path}:{number}: {section} entry does not start with '-'")
                entry_start = number
            if section == "NETS":
                # Routing after the first '+' is not needed and is skipped.
                if entry and entry[-1] == "+":
                    if words[-1] == ";":
                        read_def_entry(design, lef, section, entry[:-1], path, entry_start)
                        entry = []
                    continue
                plus = words.index("+") if "+" in words else None
                if plus is not None:
                    entry.extend(words[:plus])
                    if words[-1] == ";":
                        read_def_entry(design, lef, section, entry, path, entry_start)
                        entry = []
                    else:
                        entry.append("+")
                    continue
            entry.extend(words)
            if words[-1] == ";":
                read_def_entry(design, lef, section, entry[:-1] if entry[-1] == ";" else entry, path, entry_start)
                entry = []
    if section is not None:
        raise ParseError(f"{path}: section {section} is not closed")
    if not design.masters:
        raise ParseError(f"{path}: no COMPONENTS")
    return design


def read_def_entry(design, lef, section, words, path, number):
    if section == "COMPONENTS":
        if len(words) < 3:
            raise ParseError(f"{path}:{number}: component not understood")
        inst, master = def_clean(words[1]), words[2]
        if master not in lef:
            raise ParseError(f"{path}:{number}: cell {master} is in no LEF given")
        design.masters[inst] = master
    elif section == "PINS":
        name = def_clean(words[1])
        if "DIRECTION" not in words:
            raise ParseError(f"{path}:{number}: pin {name} has no direction")
        direction = words[words.index("DIRECTION") + 1]
        if "SPECIAL" in words:
            return
        net = def_clean(words[words.index("NET") + 1]) if "NET" in words else None
        design.port_dirs[name] = direction
        if net and net != name:
            design.aliases[name] = net
    elif section == "NETS":
        net = def_clean(words[1])
        rest = words[2:]
        if len(rest) % 4:
            raise ParseError(f"{path}:{number}: connections of net {net} not understood")
        for index in range(0, len(rest), 4):
            group = rest[index:index + 4]
            if group[0] != "(" or group[3] != ")":
                raise ParseError(f"{path}:{number}: connection of net {net} not understood: {' '.join(group)}")
            inst, pin = def_clean(group[1]), def_clean(group[2])
            if inst == "PIN":
                if pin != net:
                    design.aliases[pin] = net
                continue
            if inst not in design.masters:
                raise ParseError(f"{path}:{number}: net {net} names unknown instance {inst}")
            design.connect(inst, pin, net)


# CONNECTIVITY
class Graph:
    def __init__(self, design, lef):
        self.design = design
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.out_ports = collections.defaultdict(list)
        port_net = {port: design.aliases.get(port, port) for port in design.port_dirs}
        for port, direction in design.port_dirs.items():
            if direction == "INPUT":
                self.set_driver(port_net[port], ("port", port))
            elif direction == "OUTPUT":
                self.out_ports[port_net[port]].append(port)
        for inst, pins in design.pins.items():
            master = design.masters[inst]
            for pin, net in pins.items():
                direction = lef[master].get(pin)
                if direction is None:
                    raise ParseError(f"{inst}: {master} has no pin {pin} in the LEF")
                if direction == "OUTPUT":
                    self.set_driver(net, (inst, pin))
                else:
                    self.loads[net].append((inst, pin))

    def set_driver(self, net, source):
        if net in self.driver and self.driver[net] != source:
            raise ParseError(f"net {net} has two drivers: {self.driver[net]} and {source}")
        self.driver[net] = source

    def master(self, inst):
        return self.design.masters[inst]

    def net(self, inst, pin):
        return self.design.pins[inst].get(pin)


REPEATER = re.compile(r"^(BUF|HB|INV)")
HOLD_NAME = re.compile(r"^(hold\d+|memory_hold_\d+)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")


def is_repeater(graph, inst):
    return bool(REPEATER.match(graph.master(inst)))


def source_of(graph, net):
    """First cell or port behind a net, through buffers and inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        source = graph.driver.get(net)
        if source is None:
            return None
        inst, pin = source
        if inst == "port" or not is_repeater(graph, inst):
            return source
        net = graph.net(inst, "A")
        if net is None:
            return None
    raise ParseError(f"loop of buffers at net {net}")


def sinks_of(graph, net):
    """Pins and ports behind a net, through buffers and inverters."""
    sinks = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in graph.out_ports.get(net, []):
            sinks.append(("port", port))
        for inst, pin in graph.loads.get(net, []):
            if is_repeater(graph, inst) and pin == "A":
                out = graph.net(inst, "Y")
                if out is not None:
                    pending.append(out)
            else:
                sinks.append((inst, pin))
    return sinks


def leaf(graph, inst):
    return graph.net(inst, "CLK")


def is_scan_sink(graph, sink):
    inst, pin = sink
    if inst == "port":
        return False
    master = graph.master(inst)
    return (pin == "SI" and master.startswith("SDF")) or (pin == "D" and inst.startswith("scan_lockup_"))


def sink_kind(graph, sink):
    inst, pin = sink
    master = graph.master(inst)
    if master.startswith("fakeram"):
        return "memory input"
    if master.startswith("ICG"):
        return "clock gate enable"
    if SEQUENTIAL.match(master):
        return "register data"
    return "logic"


def source_kind(graph, source):
    inst, pin = source
    master = graph.master(inst)
    if master.startswith("fakeram"):
        return "memory"
    if SEQUENTIAL.match(master):
        return "register"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


# CLASSES
CLASSES = [
    "scan link, one leaf",
    "scan link, across leaves",
    "functional",
    "port",
    "other",
]


def classify(graph):
    counts = collections.Counter()
    detail = collections.Counter()
    scan_links = {"one leaf": set(), "across leaves": set()}
    holds = [inst for inst in graph.design.masters if HOLD_NAME.match(inst)]
    for inst in holds:
        master = graph.master(inst)
        in_net, out_net = graph.net(inst, "A"), graph.net(inst, "Y")
        if not REPEATER.match(master) or master.startswith("INV"):
            counts["other"] += 1
            detail[f"other: not a buffer ({master})"] += 1
            continue
        if in_net is None or out_net is None:
            counts["other"] += 1
            detail["other: unconnected"] += 1
            continue
        source = source_of(graph, in_net)
        sinks = sinks_of(graph, out_net)
        if source is None or not sinks:
            counts["other"] += 1
            detail["other: no driver or no load"] += 1
            continue
        if source[0] == "port" or any(sink[0] == "port" for sink in sinks):
            counts["port"] += 1
            detail["port: from an input" if source[0] == "port" else "port: to an output"] += 1
            continue
        scan = [is_scan_sink(graph, sink) for sink in sinks]
        if all(scan):
            if not SEQUENTIAL.match(graph.master(source[0])):
                counts["other"] += 1
                detail["other: scan input behind logic"] += 1
                continue
            launch = leaf(graph, source[0])
            same = all(leaf(graph, sink[0]) == launch for sink in sinks)
            name = "one leaf" if same else "across leaves"
            counts[f"scan link, {name}"] += 1
            for sink in sinks:
                scan_links[name].add((source[0], sink[0]))
            continue
        if any(scan):
            counts["other"] += 1
            detail["other: scan and functional loads together"] += 1
            continue
        counts["functional"] += 1
        kinds = sorted({sink_kind(graph, sink) for sink in sinks})
        detail[f"functional: {source_kind(graph, source)} to {' and '.join(kinds)}"] += 1
    return holds, counts, detail, {key: len(value) for key, value in scan_links.items()}


def all_scan_links(graph):
    """Every scan link of the chains, by whether its flops share a leaf."""
    totals = collections.Counter()
    for inst, master in graph.design.masters.items():
        if not master.startswith("SDF") or graph.net(inst, "SI") is None:
            continue
        source = source_of(graph, graph.net(inst, "SI"))
        if source is None or source[0] == "port" or not SEQUENTIAL.match(graph.master(source[0])):
            continue
        totals["one leaf" if leaf(graph, source[0]) == leaf(graph, inst) else "across leaves"] += 1
    return totals


def default_lefs():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.path.join(home, "platforms", "asap7", "lef")
    paths = [os.path.join(kit, name) for name in
             ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
              "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x128.lef")]
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        fail(f"missing LEF {missing[0]}: give --lef or FLOW_HOME")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="routed DEF (.def) or the final netlist (.v)")
    parser.add_argument("--lef", nargs="+", help="cell and macro LEF files; default the kit's under FLOW_HOME")
    parser.add_argument("--json", help="also write the counts here")
    parser.add_argument("--allow-none", action="store_true", help="accept a layout without hold buffers")
    parser.add_argument("--max", type=int, help="fail when the layout has more hold buffers than this")
    args = parser.parse_args()

    try:
        lef, areas = read_lef(args.lef or default_lefs())
        if args.layout.endswith(".def"):
            design = read_def(args.layout, lef)
        elif args.layout.endswith(".v"):
            design = read_verilog(args.layout, lef)
        else:
            raise ParseError(f"{args.layout}: neither .def nor .v")
        graph = Graph(design, lef)
        holds, counts, detail, links = classify(graph)
        totals = all_scan_links(graph)
    except (ParseError, OSError, IndexError, ValueError) as error:
        fail(f"cannot read the layout: {error}")

    if not holds and not args.allow_none:
        fail("no cell named hold<N>: either the layout has none or the repair names them otherwise")
    if sum(counts.values()) != len(holds):
        fail(f"{sum(counts.values())} classified of {len(holds)} hold buffers")

    standard = [inst for inst, master in design.masters.items()
                if not master.startswith(("fakeram", "TAPCELL", "FILLER", "DECAP"))]
    masters = collections.Counter(graph.master(inst) for inst in holds)
    area = sum(areas[design.masters[inst]] for inst in standard)
    hold_area = sum(areas[graph.master(inst)] for inst in holds)

    print(f"layout {args.layout}")
    print(f"{'class':<34}{'buffers':>9}")
    for name in CLASSES:
        print(f"{name:<34}{counts[name]:>9}")
    print(f"{'all hold buffers':<34}{len(holds):>9}")
    print()
    print(f"{'detail':<58}{'buffers':>9}")
    for name, count in sorted(detail.items()):
        print(f"{name:<58}{count:>9}")
    print()
    print(f"scan links with a hold buffer: one leaf {links['one leaf']}, across leaves {links['across leaves']}")
    print(f"scan links in all: one leaf {totals['one leaf']}, across leaves {totals['across leaves']}")
    print(f"hold buffer cells: {', '.join(f'{name} {count}' for name, count in masters.most_common())}")
    print(f"standard cells (no taps, fill, macros): {len(standard)}, area {area:.1f} um2, hold buffers {hold_area:.1f} um2")

    if args.json:
        with open(args.json, "w") as file:
            json.dump({"layout": args.layout, "classes": {name: counts[name] for name in CLASSES},
                       "hold_buffers": len(holds), "detail": dict(detail), "buffered_scan_links": links,
                       "scan_links": dict(totals), "hold_masters": dict(masters),
                       "standard_cells": len(standard), "standard_cell_area_um2": round(area, 1),
                       "hold_buffer_area_um2": round(hold_area, 1)}, file, indent=1)

    if args.max is not None:
        verdict = "within" if len(holds) <= args.max else "over"
        print(f"hold buffers {len(holds)}, {verdict} the budget of {args.max}")
        if len(holds) > args.max:
            sys.exit(1)


if __name__ == "__main__":
    main()
