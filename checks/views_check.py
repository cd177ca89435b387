#!/usr/bin/env python3
"""Reads the hand-off views back as the chip team would, and compares them with the routed layout."""

import argparse
import concurrent.futures
import fnmatch
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import tomllib

# PORT GROUPS
GROUPS = [
    ("direct stream in", ["direct_*"]),
    ("consolidated stream in", ["consolidated_*"]),
    ("result stream out", ["result_*"]),
    ("AXI4-Lite", ["csr_*"]),
    ("scan", ["scan_in*", "scan_out*"]),
]
CLOCK_PORTS = {"core_clk", "cfg_clk"}

# The model cannot tell where the register behind an output port sits in the clock tree, so the top
# counts it at the reference register's arrival. The limits let a port register sit up to 30 ps from
# the mean arrival on ASAP7, which bounds that error for a group's worst port. Single ports beyond it
# are listed without failing the check.
MODEL_TOLERANCE_PS = 30.0

# The read-back uses the sign-off run's parasitics, libraries and constraints. Each corner's written
# SDC takes as its budget reference the register nearest that corner's mean clock arrival, resolved
# by OpenROAD's timer as in sign-off, so both pick the same register. Another register would move a
# port path's slack by the difference of the two clock paths: 1.0 ps on the worst input path in r09,
# and 4.6 ps on the worst hold path at FF in r20, with the reference picked at SS.
SIGNOFF_TOLERANCE_PS = 1.0

# Recorded figures of the last sign-off run, used where its reports are not at hand. The hold figure
# is the worst over every mode at FF.
SIGNOFF_RECORD = pathlib.Path("runs/signoff.csv")
RECORDED = {"setup_slack_ns": ("func", "SS", "max"), "hold_slack_ns": ("any", "FF", "min")}

FLAT_RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
MODEL_RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS")]
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOP = "frc"


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


# LEF AND DEF
def nm(value):
    return round(float(value) * 1000)


def read_lef(path):
    """The macro's size, its pins (direction, layer and rectangles) and its obstructions by layer."""
    macro = {"size": None, "origin": (0, 0), "pins": {}, "obstructions": {}}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as handle:
        for raw in handle:
            words = raw.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE":
                macro["size"] = (nm(words[1]), nm(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (nm(words[1]), nm(words[2]))
            elif key == "PIN":
                pin = {"direction": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "OBS":
                in_obstruction = True
                pin = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [nm(value) for value in words[-4:]]
                box = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                if in_obstruction:
                    macro["obstructions"].setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
                else:
                    raise ValueError(f"{path}: RECT outside a pin or OBS: {raw.strip()}")
            elif key == "POLYGON":
                raise ValueError(f"{path}: polygons are not read: {raw.strip()}")
            elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif key == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
    if macro["size"] is None:
        raise ValueError(f"{path}: no SIZE")
    return macro


TURN = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, -1, 1, 0), "W": (0, 1, -1, 0),
        "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


def read_def_pins(path):
    """Die box, units and every pin's direction and placed shapes, read up to the end of PINS."""
    units = die = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (values[0], values[1], values[2], values[3])
            elif line.startswith("PINS"):
                break
        text = []
        for line in handle:
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            raise ValueError(f"{path}: no END PINS")
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = 1000 / units
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"{path}: unread pin statement: {statement.strip()[:80]}")
        pin = {"direction": None, "shapes": []}
        pins[words[1].replace("\\", "")] = pin
        pending = []
        at = 2
        while at < len(words):
            word = words[at]
            if word == "DIRECTION":
                pin["direction"] = words[at + 1]
            elif word == "LAYER":
                layer = words[at + 1]
                at += 2
                if words[at] == "MASK":
                    at += 2
                if words[at] == "SPACING" or words[at] == "DESIGNRULEWIDTH":
                    at += 2
                x1, y1, x2, y2 = (int(words[at + offset]) for offset in (1, 2, 5, 6))
                pending.append((layer, (x1, y1, x2, y2)))
                at += 8
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                a, b, c, d = TURN[orient]
                for layer, (x1, y1, x2, y2) in pending:
                    xs = [x + a * px + b * py for px, py in ((x1, y1), (x2, y2))]
                    ys = [y + c * px + d * py for px, py in ((x1, y1), (x2, y2))]
                    box = tuple(round(value * scale) for value in (min(xs), min(ys), max(xs), max(ys)))
                    pin["shapes"].append((layer, box))
                pending = []
                at += 6
                continue
            at += 1
        if pending:
            raise ValueError(f"{path}: pin {words[1]} has shapes that are not placed")
    die = tuple(round(value * scale) for value in die)
    return die, pins


def uncovered_area(box, rects):
    """Area of box (nm2) that no rectangle covers."""
    rects = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])) for r in rects]
    rects = [r for r in rects if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({box[0], box[2], *[r[0] for r in rects], *[r[2] for r in rects]})
    ys = sorted({box[1], box[3], *[r[1] for r in rects], *[r[3] for r in rects]})
    free = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(r[0] <= left and right <= r[2] and r[1] <= bottom and top <= r[3] for r in rects):
                free += (right - left) * (top - bottom)
    return free


def check_abstract(lef_path, def_path):
    """Faults of the LEF abstract against the routed DEF, one line each."""
    faults = []
    macro = read_lef(lef_path)
    die, pins = read_def_pins(def_path)
    die_size = (die[2] - die[0], die[3] - die[1])
    if macro["size"] != die_size:
        faults.append(f"size {macro['size']} nm, DEF die {die_size} nm")
    if macro["origin"] != (0, 0):
        faults.append(f"origin {macro['origin']} is not 0 0")
    for name in sorted(set(pins) - set(macro["pins"])):
        faults.append(f"pin {name} is in the DEF and not in the LEF")
    for name in sorted(set(macro["pins"]) - set(pins)):
        faults.append(f"pin {name} is in the LEF and not in the DEF")
    for name in sorted(set(pins) & set(macro["pins"])):
        lef_pin, def_pin = macro["pins"][name], pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            faults.append(f"pin {name}: direction {lef_pin['direction']} in LEF, {def_pin['direction']} in DEF")
        # The LEF's shapes count from the die's lower left corner.
        shifted = sorted((layer, (b[0] - die[0], b[1] - die[1], b[2] - die[0], b[3] - die[1]))
                         for layer, b in def_pin["shapes"])
        if sorted(lef_pin["shapes"]) != shifted:
            faults.append(f"pin {name}: LEF shapes {sorted(lef_pin['shapes'])[:3]} differ from DEF {shifted[:3]}")
    outline = (0, 0, *macro["size"])
    for layer in OBSTRUCTED_LAYERS:
        rects = list(macro["obstructions"].get(layer, []))
        rects += [box for pin in macro["pins"].values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
        free = uncovered_area(outline, rects)
        if free:
            faults.append(f"{layer}: {free / 1e6:.3f} um2 of the die is neither obstructed nor pin")
    return faults, len(pins)


# BUDGETS
def port_budgets(limits_path, config_path, mode):
    """[(patterns, input (min, max) ns, output (min, max) ns)] in the order the limits bind."""
    entries = []
    for path in (limits_path, config_path):
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        for entry in data.get("timing", {}).get("port", []):
            if "modes" in entry and mode not in entry["modes"]:
                continue
            if "input_ns" not in entry and "output_ns" not in entry:
                continue
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            entries.append((names, entry.get("input_ns"), entry.get("output_ns")))
    if not entries:
        raise ValueError(f"no port budgets for mode {mode}")
    return entries


def budget_of(entries, port, direction):
    for names, input_ns, output_ns in entries:
        if any(fnmatch.fnmatchcase(port, name) for name in names):
            budget = input_ns if direction == "input" else output_ns
            if budget is not None:
                return budget
    return None


def driver_and_load(limits_path):
    with open(limits_path, "rb") as handle:
        data = tomllib.load(handle)
    for entry in data.get("timing", {}).get("port", []):
        if "driver" in entry:
            return entry["driver"], entry["load_ff"]
    raise ValueError(f"{limits_path}: no driver and load")


def clock_limits(limits_path, mode, clock):
    """(period ns, [hold, setup] uncertainty ns) of the first entry that binds the clock in the mode."""
    with open(limits_path, "rb") as handle:
        data = tomllib.load(handle)
    for entry in data.get("timing", {}).get("clock", []):
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if any(fnmatch.fnmatchcase(clock, name) for name in entry["name"]):
            return entry["period_ns"], entry["uncertainty_ns"]
    raise ValueError(f"{limits_path}: no limits for {clock} in {mode}")


# WRITTEN SDC
DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+-clock \[get_clocks \{(\S+)\}\]\s+-(min|max)\s+(?:-add_delay\s+)?"
                   r"(?:-reference_pin \[get_pins \{(\S+)\}\]\s+)?\[get_ports \{(\S+)\}\]")


def sdc_delays(path):
    """{(port, min|max): (direction, value ps, clock, reference pin)} of the mode's written SDC."""
    delays = {}
    with open(path) as handle:
        for line in handle:
            match = DELAY.match(line)
            if match:
                direction, value, clock, side, reference, port = match.groups()
                delays[(port, side)] = (direction, float(value), clock, reference)
    if not delays:
        raise ValueError(f"{path}: no port delays read")
    return delays


# TIMER SESSIONS
def libraries(kit, views, corner):
    names = []
    for vt in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted((kit / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib.gz"))
            if len(found) != 1:
                raise ValueError(f"{group} {vt} {corner}: {len(found)} libraries in the kit")
            names.append(found[0])
        sequential = views / "lib" / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"
        if not sequential.exists():
            raise ValueError(f"{sequential} is missing")
        names.append(sequential)
    names.append(kit / "lib" / "NLDM" / "fakeram_256x128.lib")
    return names


def tcl_list(items):
    return "[list " + " ".join("{" + str(item) + "}" for item in items) + "]"


def run_session(sta, out, name, libs, netlist, top, sdc, spef, references=()):
    session = out / f"{name}.session.tcl"
    table = out / f"{name}.tsv"
    session.write_text(
        f"set libs {tcl_list(libs)}\nset netlist {{{netlist}}}\nset top {top}\nset sdc {{{sdc}}}\n"
        f"set spef {{{spef or ''}}}\nset references {tcl_list(references)}\nset out {{{table}}}\n")
    table.unlink(missing_ok=True)
    log = out / f"{name}.log"
    script = pathlib.Path(__file__).with_name("views_sta.tcl")
    command = shlex.split(sta) + [str(script)]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800,
                                env={**os.environ, "VIEWS_SESSION": str(session)})
    if result.returncode != 0:
        raise RuntimeError(f"{name}: the timer exited {result.returncode} (see {log})")
    return read_session(table, log)


def read_session(table, log):
    if not table.exists():
        raise RuntimeError(f"{table} was not written (see {log})")
    found = {"worst": {}, "ports": {}, "arrivals": {}}
    ended = False
    for line in table.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "worst":
            found["worst"][words[1]] = None if words[2] == "none" else float(words[2])
        elif words[0] == "port":
            found["ports"][words[1]] = (words[2], *(None if word == "none" else float(word) for word in words[3:5]))
        elif words[0] == "arrival":
            found["arrivals"][(words[1], words[2], words[3])] = float(words[4])
        elif words[0] == "end":
            ended = True
        else:
            raise RuntimeError(f"{table}: unread line {line!r}")
    if not ended:
        raise RuntimeError(f"{table} stops early (see {log})")
    for line in log.read_text().splitlines():
        if re.match(r"^(Error|\[ERROR)", line):
            raise RuntimeError(f"{log}: {line}")
    return found


# TOP LEVEL ON THE MODEL
def write_top(netlist, path):
    """A top that holds the block as one instance, with a port for each of the block's."""
    with open(netlist) as handle:
        head = handle.read(400000)
    header = re.search(r"^module\s+" + TOP + r"\s*\((.*?)\);\n", head, re.M | re.S)
    if not header:
        raise ValueError(f"{netlist}: no module {TOP} header")
    names = [name.strip() for name in header.group(1).split(",")]
    decls = []
    for line in head[header.end():].splitlines():
        match = re.match(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", line)
        if not match:
            break
        decls.append(match.groups())
    if sorted(names) != sorted(decl[2] for decl in decls):
        raise ValueError(f"{netlist}: port list and declarations differ")
    lines = [f"module {TOP}_top ({', '.join(names)});"]
    lines += [f"  {kind} {width + ' ' if width else ''}{name};" for kind, width, name in decls]
    lines.append(f"  {TOP} u_{TOP} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def clock_tree_delays(model):
    """{(clock, min|max): ps} of the model's clock tree paths, rising, at a clock slew of zero."""
    text = pathlib.Path(model).read_text()
    delays = {}
    for clock in sorted(CLOCK_PORTS):
        pin = re.search(r'pin\("' + clock + r'"\) \{(.*?)\n    \}\n', text, re.S)
        if not pin:
            raise ValueError(f"{model}: no pin {clock}")
        for side in ("min", "max"):
            arc = re.search(r"timing_type : " + side + r"_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([-\d.]+)",
                            pin.group(1))
            if not arc:
                raise ValueError(f"{model}: no {side} clock tree path on {clock}")
            delays[(clock, side)] = float(arc.group(1))
    return delays


def write_top_sdc(path, mode, limits, config, written, ports, arrivals, trees):
    """The block's port budgets at the top, counted from the model's ideal clock.

    The budgets count from the reference register's arrival, late for a launch and early for a
    capture. With an ideal clock the timer takes the block's registers to be clocked at the edge: at an
    input it takes the model's clock tree delay off the check (the least of it for setup, the most for
    hold), and at an output the model's arcs start at the register. Each input delay therefore moves by
    the reference arrival less that tree delay, and each output delay by the reference register's own
    window between early and late, which stands for the launching register's. The clock ports stay
    ideal, as the model was written without a driver on them.
    """
    budgets = port_budgets(limits, config, mode)
    driver, load = driver_and_load(limits)
    core_period, uncertainty = clock_limits(limits, mode, "core_clk")
    cfg_period = clock_limits(limits, mode, "cfg_clk")[0]
    hold, setup = (value * 1000 for value in uncertainty)
    data_inputs = " ".join(sorted(port for port, direction in ports.items()
                                  if direction == "input" and port not in CLOCK_PORTS))
    lines = [
        f"create_clock -name core_clk -period {core_period * 1000:g} [get_ports core_clk]",
        f"create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by {round(cfg_period / core_period)} "
        "[get_ports cfg_clk]",
        f"set_clock_uncertainty -setup {setup:g} [all_clocks]",
        f"set_clock_uncertainty -hold {hold:g} [all_clocks]",
        f"set_driving_cell -lib_cell {driver} -pin Y [get_ports {{{data_inputs}}}]",
        f"set_load {load:g} [all_outputs]",
    ]
    faults = []
    unread = {}
    for port, direction in sorted(ports.items()):
        if port in CLOCK_PORTS or group_of(port) is None:
            continue
        budget = budget_of(budgets, port, direction)
        if budget is None:
            faults.append(f"{mode}: {port} has no budget in the limits")
            continue
        for side, value_ns in zip(("min", "max"), budget):
            if (port, side) not in written:
                faults.append(f"{mode}: the written SDC has no -{side} delay on {port}")
                continue
            kind, value, clock, reference = written[(port, side)]
            if kind != direction or abs(value - value_ns * 1000) > 0.001:
                faults.append(f"{mode}: {port} has a {kind} delay -{side} of {value} ps in the SDC, "
                              f"{value_ns * 1000:g} ps in the limits")
            launch = (direction == "input") == (side == "max")
            key = (reference, clock, "max" if launch else "min")
            other = (reference, clock, "min" if launch else "max")
            if key not in arrivals or other not in arrivals:
                faults.append(f"{mode}: no arrival of {clock} at {reference}")
                continue
            if direction == "input":
                delay = value_ns * 1000 + arrivals[key] - trees[(clock, "min" if side == "max" else "max")]
                unread.setdefault(port, {})[side] = value_ns * 1000 + arrivals[key]
            else:
                delay = value_ns * 1000 - arrivals[key] + arrivals[other]
            lines.append(f"set_{direction}_delay {delay:.3f} -clock {clock} -{side} -add_delay [get_ports {{{port}}}]")
    case = {"func": 0, "shift": 1}[mode]
    lines.append(f"set_case_analysis {case} [get_ports scan_en]")
    path.write_text("\n".join(lines) + "\n")
    return faults, unread


def unconstrained(flat_late, flat_early, launch):
    """The timer gives an input that reaches no check a slack against a required time of zero."""
    if not launch or flat_late is None or flat_early is None:
        return False
    return abs(flat_late + launch["max"]) < 0.01 and abs(flat_early - launch["min"]) < 0.01


def compare(flat, model, mode, corner, unread):
    """Rows of (group, check, flat, model, difference), faults, and single ports beyond the tolerance."""
    faults = []
    outliers = []
    slacks = {}
    for port, (direction, flat_late, flat_early) in flat["ports"].items():
        group = group_of(port)
        if group is None or port in CLOCK_PORTS:
            continue
        if port not in model["ports"]:
            faults.append(f"{mode} {corner}: {port} is missing at the top")
            continue
        _, model_late, model_early = model["ports"][port]
        if model_late is None and model_early is None and unconstrained(flat_late, flat_early, unread.get(port)):
            continue
        for check, flat_value, model_value in (("setup", flat_late, model_late), ("hold", flat_early, model_early)):
            if (flat_value is None) != (model_value is None):
                faults.append(f"{mode} {corner} {check}: {port} is timed in only one of flat "
                              f"({flat_value}) and model ({model_value})")
                continue
            if flat_value is None:
                continue
            if abs(model_value - flat_value) > MODEL_TOLERANCE_PS:
                outliers.append(f"{mode} {corner} {check}: {port} {model_value:+.1f} ps on the model, "
                                f"{flat_value:+.1f} ps flat")
            slacks.setdefault((group, check), []).append((flat_value, model_value))
    rows = []
    for group, _ in GROUPS:
        for check in ("setup", "hold"):
            if (group, check) not in slacks:
                faults.append(f"{mode} {corner} {check}: no timed port in group {group}")
                continue
            flat_value = min(pair[0] for pair in slacks[(group, check)])
            model_value = min(pair[1] for pair in slacks[(group, check)])
            rows.append((group, check, flat_value, model_value, model_value - flat_value))
            if abs(model_value - flat_value) > MODEL_TOLERANCE_PS:
                faults.append(f"{mode} {corner} {check}: group {group} {model_value:+.1f} ps on the model, "
                              f"{flat_value:+.1f} ps flat")
    return rows, faults, outliers


# SIGN-OFF FIGURES
# runs/signoff.csv keeps each configuration's rows under its name, the file's own unless it sets one.
def config_name(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle).get("name", pathlib.Path(path).stem)


def signoff_figures(reference, name):
    figures = {}
    if reference and reference.is_dir():
        for mode, corner in FLAT_RUNS:
            table = reference / mode / corner / "sta.tsv"
            if not table.exists():
                continue
            for line in table.read_text().splitlines():
                words = line.split("\t")
                if words[0] == "worst":
                    figures[(mode, corner, words[1])] = (float(words[2]) * 1000, str(table))
    if not figures:
        if not SIGNOFF_RECORD.exists():
            sys.exit(f"{SIGNOFF_RECORD}: missing, and no sign-off reports to compare with")
        for line in SIGNOFF_RECORD.read_text().splitlines()[1:]:
            words = line.split(",")
            if len(words) == 3 and words[0] == name and words[1] in RECORDED:
                figures[RECORDED[words[1]]] = (float(words[2]) * 1000, f"{SIGNOFF_RECORD} as recorded")
        if len(figures) != len(RECORDED):
            sys.exit(f"{SIGNOFF_RECORD}: setup or hold slack missing")
    return figures


# CHECK
def timing_check(args, out, flat_runs, model_runs, views):
    kit = pathlib.Path(args.kit)
    faults = []
    written = {run: sdc_delays(views / f"{TOP}_{run[0]}_{run[1]}.sdc") for run in flat_runs}
    references = {run: sorted({ref for _, _, _, ref in delays.values() if ref}) for run, delays in written.items()}

    def flat_session(mode, corner):
        return run_session(args.sta, out, f"flat_{mode}_{corner}", libraries(kit, views, corner), views / f"{TOP}.v",
                           TOP, views / f"{TOP}_{mode}_{corner}.sdc", views / f"{TOP}.spef", references[(mode, corner)])

    flat = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(flat_session, *run): run for run in flat_runs}
        for future, run in futures.items():
            flat[run] = future.result()

    top_netlist = out / f"{TOP}_top.v"
    write_top(views / f"{TOP}.v", top_netlist)

    def model_session(mode, corner):
        ports = {port: values[0] for port, values in flat[(mode, corner)]["ports"].items()}
        sdc = out / f"top_{mode}_{corner}.sdc"
        trees = clock_tree_delays(model_runs[(mode, corner)])
        sdc_faults, unread = write_top_sdc(sdc, mode, args.limits, args.config, written[(mode, corner)], ports,
                                           flat[(mode, corner)]["arrivals"], trees)
        libs = [lib for lib in libraries(kit, views, corner) if "_INVBUF_" in lib.name]
        libs.append(model_runs[(mode, corner)])
        found = run_session(args.sta, out, f"model_{mode}_{corner}", libs, top_netlist, f"{TOP}_top", sdc, None)
        return found, sdc_faults, unread

    rows = []
    outliers = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(model_session, *run): run for run in model_runs}
        for future, (mode, corner) in futures.items():
            model, sdc_faults, unread = future.result()
            faults += sdc_faults
            group_rows, port_faults, port_outliers = compare(flat[(mode, corner)], model, mode, corner, unread)
            faults += port_faults
            outliers += port_outliers
            rows += [(mode, corner, *row) for row in group_rows]
    (out / "port_outliers.txt").write_text("".join(line + "\n" for line in outliers))
    return flat, rows, faults, outliers


def signoff_check(flat, figures):
    rows, faults = [], []
    for (mode, corner, side), (figure, source) in sorted(figures.items()):
        if mode == "any":
            values = [run["worst"].get(side) for (_, run_corner), run in flat.items() if run_corner == corner]
            if not values:
                continue
            measured = None if None in values else min(values)
        elif (mode, corner) not in flat:
            continue
        elif side == "max" and corner != "SS" or side == "min" and corner != "FF":
            continue
        else:
            measured = flat[(mode, corner)]["worst"].get(side)
        if measured is None:
            faults.append(f"{mode} {corner} {side}: no worst slack read")
            continue
        rows.append((mode, corner, side, figure, measured, source))
        if abs(measured - figure) > SIGNOFF_TOLERANCE_PS:
            faults.append(f"{mode} {corner} {'setup' if side == 'max' else 'hold'}: {measured:+.2f} ps read back, "
                          f"{figure:+.2f} ps at sign-off ({source})")
    if not rows:
        faults.append("no sign-off figure compared")
    return rows, faults


def write_tables(out, rows, signoff_rows):
    with open(out / "model_table.tsv", "w") as handle:
        handle.write("mode\tcorner\tgroup\tcheck\tflat_ps\tmodel_ps\tdifference_ps\ttolerance_ps\n")
        for mode, corner, group, check, flat_value, model_value, difference in rows:
            handle.write(f"{mode}\t{corner}\t{group}\t{check}\t{flat_value:.1f}\t{model_value:.1f}\t{difference:+.1f}\t"
                         f"{MODEL_TOLERANCE_PS:g}\n")
    with open(out / "signoff_table.tsv", "w") as handle:
        handle.write("mode\tcorner\tside\tsignoff_ps\tread_back_ps\tsource\n")
        for mode, corner, side, figure, measured, source in signoff_rows:
            handle.write(f"{mode}\t{corner}\t{side}\t{figure:.2f}\t{measured:.2f}\t{source}\n")


def main_check(args, out):
    views = pathlib.Path(args.views)
    results = []

    faults, pin_count = check_abstract(views / f"{TOP}.lef", args.def_file)
    results.append(("abstract", faults, f"{pin_count} pins, size and obstructions of M1 to M7"))

    models = {run: views / f"{TOP}_{run[0]}_{run[1]}.lib" for run in MODEL_RUNS}
    flat, rows, faults, outliers = timing_check(args, out, FLAT_RUNS, models, views)
    results.append(("models", faults, f"{len(rows)} group rows within {MODEL_TOLERANCE_PS:g} ps, "
                                      f"{len(outliers)} single-port checks beyond it (port_outliers.txt)"))

    signoff_rows, faults = signoff_check(flat, signoff_figures(pathlib.Path(args.signoff) if args.signoff else None, config_name(args.config)))
    results.append(("netlist, SPEF and SDC", faults, f"{len(signoff_rows)} sign-off slacks within "
                                                     f"{SIGNOFF_TOLERANCE_PS:g} ps"))
    write_tables(out, rows, signoff_rows)

    for mode, corner, group, check, flat_value, model_value, difference in rows:
        print(f"{mode:5} {corner} {check:5} {group:24} flat {flat_value:+8.1f}  model {model_value:+8.1f}  "
              f"difference {difference:+6.1f} ps")
    for mode, corner, side, figure, measured, source in signoff_rows:
        print(f"{mode:5} {corner} {side}: read back {measured:+.2f} ps, sign-off {figure:+.2f} ps ({source})")
    failed = 0
    for name, faults, summary in results:
        print(f"{'FAIL' if faults else 'PASS'} {name}: {summary}")
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  ... {len(faults) - 20} more")
        failed += bool(faults)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


# FAULTS
def edit(source, target, pattern, replacement, count=1):
    text = source.read_text()
    edited, done = re.subn(pattern, replacement, text, count=count, flags=re.M | re.S)
    if done != count:
        raise RuntimeError(f"{source}: the edit {pattern!r} matched {done} times")
    target.write_text(edited)


def main_faults(args, out):
    """Each edited copy must make its check fail."""
    views = pathlib.Path(args.views)
    caught = []

    # LEF: a pin moved, a pin on another layer, an obstruction taken off.
    lef = views / f"{TOP}.lef"
    lef_faults = [
        ("LEF pin moved by 0.96 um", r"(PIN direct_tdata\[10\]\n.*?RECT\s+\S+\s+)(\S+)(\s+\S+\s+)(\S+)",
         lambda m: f"{m.group(1)}{float(m.group(2)) + 0.96:g}{m.group(3)}{float(m.group(4)) + 0.96:g}"),
        ("LEF pin on another layer", r"(PIN result_tdata\[3\]\n.*?LAYER )M\d", r"\g<1>M2"),
        ("LEF without its M6 obstruction", r"(OBS\n.*?)    LAYER M6 ;\n\s+RECT[^\n]*\n", r"\1"),
    ]
    for name, pattern, replacement in lef_faults:
        copy = out / (re.sub(r"\W+", "_", name) + ".lef")
        edit(lef, copy, pattern, replacement)
        faults, _ = check_abstract(copy, args.def_file)
        caught.append((name, faults))

    # Liberty: one input's setup arc taken off the slow functional model.
    model = views / f"{TOP}_func_SS.lib"
    copy = out / f"{TOP}_func_SS_no_arc.lib"
    edit(model, copy, r'(pin\("direct_tdata\[10\]"\) \{.*?)      timing\(\) \{\n        related_pin : "core_clk";\n'
                      r'        timing_type : setup_rising;.*?\n      \}\n', r"\1")
    try:
        _, _, faults, _ = timing_check(args, out, [("func", "SS")], {("func", "SS"): copy}, views)
    except (RuntimeError, ValueError) as error:
        faults = [f"could not run: {error}"]
    caught.append(("Liberty without one setup arc", faults))

    # SDC: the functional clock 10 ps shorter, read with the netlist and SPEF.
    sdc_views = out / "sdc_edit"
    if sdc_views.exists():
        shutil.rmtree(sdc_views)
    sdc_views.mkdir()
    for item in views.iterdir():
        if item.name != f"{TOP}_func_SS.sdc" and not item.name.endswith(".log"):
            (sdc_views / item.name).symlink_to(item.resolve())
    edit(views / f"{TOP}_func_SS.sdc", sdc_views / f"{TOP}_func_SS.sdc", r"(create_clock -name core_clk -period )909\.0+",
         r"\g<1>899.000000")
    try:
        flat, _, _, _ = timing_check(args, out, [("func", "SS")], {}, sdc_views)
        _, faults = signoff_check(flat, signoff_figures(pathlib.Path(args.signoff) if args.signoff else None, config_name(args.config)))
    except (RuntimeError, ValueError) as error:
        faults = [f"could not run: {error}"]
    caught.append(("SDC with core_clk at 899 ps", faults))

    missed = 0
    for name, faults in caught:
        print(f"{'caught' if faults else 'MISSED'}: {name}")
        for fault in faults[:3]:
            print(f"  {fault}")
        missed += not faults
    print(f"{len(caught) - missed} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--sta", required=True, help="timer command line, without the script")
    parser.add_argument("--signoff", help="timing folder of a sign-off run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--faults", action="store_true")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        return main_faults(args, out) if args.faults else main_check(args, out)
    except Exception as error:
        print(f"FAIL: {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
