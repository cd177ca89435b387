"""Break a sign-off power table down by cell kind and by register group, as RST tables."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict

from cell_count import UNITS, classify

# NAMING RULES
# Kinds come from cell_count.classify: masters name the flops (DFF, SDF, ASYNC_DFF), clock gates
# (ICG), latches, macros (fakeram), taps and fill. Among the other cells the instance name tells
# the buffers the flow inserted: clkbuf* and cfg_clk_delay_* (clock tree), hold* (hold repair),
# rebuffer*, remap*, load_slew* and the other resizer prefixes (timing repair),
# scan_en_buf_*, scan_in_buf_*, scan_out_buf_* (scan), input*/output* (port buffers).
# A register is its instance name without the synthesis suffix ($_DFF_P_ and the like) and
# with every index replaced by [*], so the six banks share one group.

GROUPS = [
    ("memories", {"macro"}),
    ("flip-flops", {"flip-flop"}),
    ("clock tree buffers and gates", {"clock tree buffer", "clock gate"}),
    ("logic", {"logic"}),
    ("repair buffers", {"timing repair"}),
    ("hold buffers", {"hold buffer"}),
    ("scan enable and chain buffers", {"scan enable and chain buffer"}),
    ("port buffers", {"port buffer"}),
    ("other", {"latch", "tap", "fill"}),
]

COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")

# Output pins that can drive a clock net: buffers and inverters (Y), clock gates (GCLK),
# flops used as dividers (Q, QN).
DRIVER_PINS = {"Y", "GCLK", "Q", "QN"}


def fail(message):
    sys.exit(f"power_table: {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# POWER TABLE
def read_power(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["instance", "cell", *COLUMNS]:
        fail(f"{path}:1: header is not 'instance cell {' '.join(COLUMNS)}'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, 6 expected: {line!r}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: not a number: {line!r}")
        if any(value < 0 or value != value for value in values):
            fail(f"{path}:{number}: negative or NaN power: {line!r}")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
            fail(f"{path}:{number}: internal, switching and leakage do not add up to total: {line!r}")
        if fields[0] in rows:
            fail(f"{path}:{number}: {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


# ROUTED LAYOUT
# Every placed instance, fill and taps included, is read from the DEF, so each row of the
# power table must be found there. The Verilog netlist leaves the physical cells out.
def read_def(path):
    masters = {}
    pins = defaultdict(dict)
    drivers = {}
    ports = set()
    section = None
    declared = {}
    net = None
    connecting = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = re.match(r"(COMPONENTS|NETS) (\d+) ;$", text)
            if match:
                section = match.group(1)
                declared[section] = int(match.group(2))
                continue
            if section and text == f"END {section}":
                section = None
                continue
            if section == "COMPONENTS":
                if text.startswith("- "):
                    fields = text.split()
                    if len(fields) < 3:
                        fail(f"{path}:{number}: component without a master: {text!r}")
                    masters[unescape(fields[1])] = fields[2]
                elif not text.startswith("+") and text != ";":
                    fail(f"{path}:{number}: unexpected line in COMPONENTS: {text!r}")
            elif section == "NETS":
                if text.startswith("- "):
                    net = unescape(text.split()[1])
                    text = text.split(None, 2)[2] if len(text.split()) > 2 else ""
                    connecting = True
                if net is None:
                    fail(f"{path}:{number}: unexpected line in NETS: {text!r}")
                if connecting:
                    head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                        if instance == "PIN":
                            ports.add(net)
                            continue
                        instance = unescape(instance)
                        pins[instance][pin] = net
                        if pin in DRIVER_PINS:
                            drivers[net] = instance
                    if len(head) > 1:
                        connecting = False
                if text.endswith(";"):
                    net = None
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            fail(f"{path}: no {section} section")
    if len(masters) != declared["COMPONENTS"]:
        fail(f"{path}: {len(masters)} components read, {declared['COMPONENTS']} declared")
    return masters, pins, drivers, ports


# CLOCK GATING
# A flop is gated when its clock pin, traced back through the tree's buffers and inverters,
# reaches a clock gate's output before a clock port.
def clock_source(flop, masters, pins, drivers, ports):
    net = pins[flop].get("CLK")
    if net is None:
        fail(f"{flop}: no CLK connection in the DEF")
    seen = set()
    while True:
        if net in seen:
            fail(f"{flop}: clock path loops at net {net}")
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            if net in ports:
                return "port", net
            fail(f"{flop}: clock net {net} has neither a driver nor a port")
        master = masters[driver]
        if master.startswith("ICG"):
            return "gate", driver
        if not re.match(r"(BUF|INV|CKINV|HB)", master):
            fail(f"{flop}: clock net {net} is driven by {driver} ({master}), neither a buffer nor a clock gate")
        net = pins[driver].get("A")
        if net is None:
            fail(f"{driver}: clock buffer without an A connection")


def register_group(name):
    stem = re.sub(r"\$_\w+_$", "", name)
    stem = re.sub(r"\[\d+\]", "[*]", stem)
    return re.sub(r"(\[\*\])+$", "", stem)


def unit_of(name):
    bank = re.match(r"u_bank\[(\d+)\]\.", name)
    if bank:
        return f"bank {bank.group(1)}"
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return "top"


# RST
def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    return "\n".join([rule, line(headers), rule, *(line(row) for row in rows), rule])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", help="sign-off power/instances.tsv")
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--limits", default="signoff/frc.limits.toml",
                        help="holds [power] macro_mw, which sign-off adds to each memory's total")
    parser.add_argument("--top", type=int, default=20, help="register groups listed by power")
    args = parser.parse_args()

    power = read_power(args.power)
    masters, pins, drivers, ports = read_def(args.def_file)
    try:
        with open(args.limits, "rb") as handle:
            macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{args.limits}: {error}")

    # Cross-check of the two inputs
    missing = [name for name in power if name not in masters]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in {args.def_file}, first {missing[0]}")
    unpowered = [name for name in masters if name not in power]
    if unpowered:
        fail(f"{len(unpowered)} instances of {args.def_file} are not in the power table, first {unpowered[0]}")
    for name, (cell, _) in power.items():
        if masters[name] != cell:
            fail(f"{name} is {cell} in the power table and {masters[name]} in {args.def_file}")

    # Power by kind
    kinds = {}
    sums = defaultdict(lambda: [0, [0.0] * 5])
    for name, (cell, values) in power.items():
        kind, _ = classify(name, cell)
        kinds[name] = kind
        added = macro_mw.get(cell, 0.0) * 1e-3 if kind == "macro" else 0.0
        entry = sums[kind]
        entry[0] += 1
        for index, value in enumerate(values[:3] + [added, values[3] + added]):
            entry[1][index] += value
    known = set().union(*(members for _, members in GROUPS))
    unknown = set(sums) - known
    if unknown:
        fail(f"kinds without a group: {', '.join(sorted(unknown))}")

    rows = []
    total = [0, [0.0] * 5]
    for label, members in GROUPS:
        count = sum(sums[kind][0] for kind in members)
        figures = [sum(sums[kind][1][index] for kind in members) for index in range(5)]
        total[0] += count
        total[1] = [a + b for a, b in zip(total[1], figures)]
        rows.append([label, f"{count:,}", *(mw(value) for value in figures)])
    rows.append(["total", f"{total[0]:,}", *(mw(value) for value in total[1])])
    print("Power by kind")
    print("-------------")
    print()
    print(table(["group", "instances", "internal mW", "switching mW", "leakage mW", "macro_mw", "total mW"], rows))
    print()
    print("The macro_mw column is the limits' [power] macro_mw for each memory instance, which sign-off "
          "adds to its power_mw and macro_power_mw figures but not to instances.tsv.")
    print()

    # Flip-flops
    flops = [name for name, kind in kinds.items() if kind == "flip-flop"]
    gating = defaultdict(lambda: [0, 0.0])
    groups = defaultdict(lambda: [0, 0, 0.0])
    units = defaultdict(lambda: [0, 0, 0.0])
    above = [0, 0.0]
    for name in flops:
        source, _ = clock_source(name, masters, pins, drivers, ports)
        watts = power[name][1][3]
        gated = source == "gate"
        gating["gated" if gated else "ungated"][0] += 1
        gating["gated" if gated else "ungated"][1] += watts
        for table_sums, key in ((groups, register_group(name)), (units, unit_of(name))):
            table_sums[key][0] += 1
            table_sums[key][1] += gated
            table_sums[key][2] += watts
        if watts > 1e-6:
            above[0] += 1
            above[1] += watts

    def per_flop(count, watts):
        return f"{watts / count * 1e6:.3f}" if count else "-"

    print("Flip-flops by clock gating")
    print("--------------------------")
    print()
    rows = [[label, f"{gating[label][0]:,}", mw(gating[label][1]), per_flop(*gating[label])]
            for label in ("gated", "ungated")]
    rows.append(["all", f"{len(flops):,}", mw(sum(value[1] for value in gating.values())),
                 per_flop(len(flops), sum(value[1] for value in gating.values()))])
    print(table(["flip-flops", "count", "total mW", "uW per flop"], rows))
    print()
    print(f"{above[0]:,} flip-flops draw more than 1 uW each, {mw(above[1])} mW together.")
    print()

    print("Flip-flops by unit")
    print("------------------")
    print()
    order = [f"bank {index}" for index in range(len([u for u in units if u.startswith("bank ")]))]
    order += [unit for unit in ("ingress", "merge", "registers", "reset synchronizers", "top") if unit in units]
    if set(order) != set(units):
        fail(f"units out of order: {sorted(set(units) - set(order))}")
    rows = [[unit, f"{units[unit][0]:,}", f"{units[unit][1]:,}", mw(units[unit][2]),
             per_flop(units[unit][0], units[unit][2])] for unit in order]
    print(table(["unit", "flops", "gated", "total mW", "uW per flop"], rows))
    print()

    print(f"Register groups, the {args.top} highest of {len(groups)}")
    print("-" * len(f"Register groups, the {args.top} highest of {len(groups)}"))
    print()
    ranked = sorted(groups.items(), key=lambda item: -item[1][2])
    rows = [[name, f"{count:,}", f"{gated:,}", mw(watts), per_flop(count, watts)]
            for name, (count, gated, watts) in ranked[:args.top]]
    rest = ranked[args.top:]
    if rest:
        count = sum(value[0] for _, value in rest)
        rows.append([f"{len(rest)} other groups", f"{count:,}", f"{sum(value[1] for _, value in rest):,}",
                     mw(sum(value[2] for _, value in rest)), per_flop(count, sum(value[2] for _, value in rest))])
    print(table(["register group", "flops", "gated", "total mW", "uW per flop"], rows))


if __name__ == "__main__":
    main()
