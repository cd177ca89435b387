#!/usr/bin/env python3
"""Edits copies of each check's input so that the check must fail, and runs it on both."""

import argparse
import os
import re
import shutil
import subprocess
import sys

from clock_check import PLAN, read_limits
from floorplan_faults import broken_chain as def_broken_chain
from floorplan_faults import fewer_cells
from floorplan_faults import functional_flop_as_spare as def_functional_flop_as_spare
from floorplan_faults import listed_flop_on_ties as def_listed_flop_on_ties
from floorplan_faults import renamed_spare as def_renamed_spare
from netlist import Netlist
from spares import PREFIX, USED_VARIABLE, has_prefix, unspared, used

HERE = os.path.dirname(os.path.abspath(__file__))


def run(script, arguments, used=None):
    """Runs a check, with $SPARES_USED set to another list where used is given."""
    environment = dict(os.environ, **({USED_VARIABLE: used} if used else {}))
    result = subprocess.run([sys.executable, os.path.join(HERE, script), *arguments],
                            capture_output=True, text=True, check=False, env=environment)
    return result.returncode, result.stdout + result.stderr


def verdicts(output):
    return {name: verdict for verdict, name in re.findall(r"^(PASS|FAIL) (\w+):", output, re.M)}


def line_of(output, name):
    return next((line for line in output.splitlines() if re.match(rf"^(PASS|FAIL) {name}:", line)), "no such item")


# NETLIST EDITS

def instance_span(text, name):
    """Start and end of an instance statement in a netlist written by the router."""
    escaped = re.escape(name)
    match = re.search(rf"^ \S+ (\\{escaped} |{escaped} )\s*\(", text, re.M)
    if not match:
        raise RuntimeError(f"no instance {name} in the netlist")
    return match.start(), text.index(";", match.end()) + 1


def pin_text(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if not match:
        raise RuntimeError(f"{name} has no pin {pin}")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _match: f".{pin}({net})", text[start:end], count=1)
    if not count:
        raise RuntimeError(f"{name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def drop_pin(text, name, pin):
    """The instance with the pin left open, as the router writes an unconnected output."""
    start, end = instance_span(text, name)
    statement = text[start:end]
    for pattern in (rf"\.{pin}\([^()]*\),\s*", rf",\s*\.{pin}\([^()]*\)", rf"\.{pin}\([^()]*\)"):
        statement, count = re.subn(pattern, "", statement, count=1)
        if count:
            return text[:start] + statement + text[end:]
    raise RuntimeError(f"{name} has no pin {pin}")


def add_cells(text, wires, cells):
    """Declares the wires after the module's last declaration and appends the cells to the module."""
    last = None
    for last in re.finditer(r"^ wire [^;]*;\n", text, re.M):
        pass
    if last is None:
        raise RuntimeError("no wire declaration in the netlist")
    text = text[:last.end()] + "".join(f" wire {wire};\n" for wire in wires) + text[last.end():]
    end = text.index("endmodule", last.end())
    return text[:end] + "".join(f" {cell};\n" for cell in cells) + text[end:]


def netlist_chain_link(path):
    """A functional scan flop whose QN feeds the next flop's SI directly, its name holding the spare prefix
    where one does, and that next flop."""
    netlist = Netlist(path, "frc")

    def net_of(pins, pin):
        nets = pins.get(pin, [])
        return netlist.net(nets[0]) if len(nets) == 1 else None

    scan = {name: pins for name, (master, pins) in netlist.instances.items()
            if master.startswith("SDF") and not has_prefix(name)}
    outputs = {net_of(pins, "QN") for pins in scan.values()} - {None}
    scan_loads = {}
    for name, pins in scan.items():
        scan_loads.setdefault(net_of(pins, "SI"), []).append(name)
    found = [(PREFIX not in name, name, scan_loads[net_of(pins, "QN")][0]) for name, pins in scan.items()
             if netlist.instances[name][0].startswith("SDFHx1_") and net_of(pins, "SI") in outputs
             and len(scan_loads.get(net_of(pins, "QN"), [])) == 1]
    if not found:
        raise RuntimeError("no scan flop between two others of its chain")
    return min(found)[1:]


def netlist_functional_flop_as_spare(path, text):
    """A functional flop is taken out of its chain with SI and SE on a tie, as a spare flop is."""
    flop, following = netlist_chain_link(path)
    text = set_pin(text, following, "SI", pin_text(text, flop, "SI"))
    text = set_pin(set_pin(text, flop, "SI", "fault_tie_net"), flop, "SE", "fault_tie_net")
    return add_cells(text, ["fault_tie_net"], ["TIELOx1_ASAP7_75t_L fault_tie (.L(fault_tie_net))"]), flop


def netlist_renamed_spare(text):
    """A spare flop under a name without the spare prefix, or one added so where the netlist has none.

    A spare that the used-spares list names is functional and is not taken."""
    match = next((match for match in re.finditer(r"^ (SDF\S+) (spare_\S+) \(", text, re.M)
                  if match.group(2) not in used()), None)
    if match:
        name = unspared(match.group(2))
        return text[:match.start(2)] + name + text[match.end(2):], f"{match.group(2)} renamed {name}"
    pins = ", ".join(f".{pin}(west_0_tie_0_net)" for pin in ("CLK", "D", "SE", "SI"))
    text = add_cells(text, ["west_0_tie_0_net"], ["TIELOx1_ASAP7_75t_L west_0_tie_0 (.L(west_0_tie_0_net))",
                                                  f"SDFHx1_ASAP7_75t_L west_0_SDFHx1_0 ({pins})"])
    return text, "no spare flop in the netlist, west_0_SDFHx1_0 added with its inputs on a tie"


def listed_flop(flops):
    """The first of the input's flops that the used-spares list names."""
    found = sorted(used() & set(flops))
    if not found:
        raise RuntimeError(f"the used-spares list names no flop of the input ({len(used())} names)")
    return found[0]


def netlist_listed_flop_on_ties(path, text):
    """The listed spare flop goes back on a tie: the chain steps over it, and its SI and SE are tied."""
    netlist = Netlist(path, "frc")
    flop = listed_flop(name for name, (master, _pins) in netlist.instances.items() if master.startswith("SDF"))
    output = netlist.net(netlist.instances[flop][1]["QN"][0])
    following = [(name, pin) for name, (master, pins) in netlist.instances.items()
                 for pin, nets in pins.items() if len(nets) == 1 and netlist.net(nets[0]) == output
                 and (pin == "SI" and master.startswith("SDF") or pin == "D" and master.startswith(("DHL", "DLL")))]
    if not following:
        raise RuntimeError(f"the QN of {flop} feeds no SI or latch directly")
    scan_input = pin_text(text, flop, "SI")
    for name, pin in following:
        text = set_pin(text, name, pin, scan_input)
    text = set_pin(set_pin(text, flop, "SI", "fault_tie_net"), flop, "SE", "fault_tie_net")
    return add_cells(text, ["fault_tie_net"], ["TIELOx1_ASAP7_75t_L fault_tie (.L(fault_tie_net))"]), flop


def chain_members(chain_file):
    with open(chain_file) as handle:
        return {int(words[1]): [word.replace("\\", "") for word in words[2:]]
                for words in (line.split() for line in handle) if len(words) > 2}


def flop_feeding(text, port):
    """The nearest scan flop behind an output port, walking back through any cells."""
    outputs = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
    drivers = {}
    for match in re.finditer(r"^ (\S+) \\?(\S+)\s+\((.*?)\);", text, re.M | re.S):
        master, name, pins = match.groups()
        connected = [(pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^(){},]*)\)", pins)]
        for pin, net in connected:
            if pin in outputs:
                drivers[net] = (master, name, [other for other_pin, other in connected if other_pin not in outputs])
    frontier = [port]
    for _ in range(8):
        following = []
        for net in frontier:
            master, name, inputs = drivers.get(net, (None, None, []))
            if master and master.startswith("SDF"):
                return name
            following.extend(inputs)
        frontier = following
    raise RuntimeError(f"no scan flop found behind {port}")


# FAULTS BY CHECK

def scan_faults(args, folder):
    with open(args.netlist) as handle:
        netlist = handle.read()
    chains = chain_members(args.chains)
    middle = {chain: members[len(members) // 2] for chain, members in chains.items()}

    # The SI of a flop in chain 5 moves to the net that already feeds a flop of chain 6.
    follower = chains[6][chains[6].index(middle[6]) + 1]
    broken = set_pin(netlist, middle[5], "SI", pin_text(netlist, follower, "SI"))

    # One flop of chain 9 loses scan_en, so it loads D while the chain shifts.
    no_enable = set_pin(netlist, middle[9], "SE", "1'b0")

    # Spare flops are left out of the chains by name alone, so a functional flop treated as one must fail.
    as_spare, spare_like = netlist_functional_flop_as_spare(args.netlist, netlist)
    renamed, renamed_note = netlist_renamed_spare(netlist)

    with open(args.chains) as handle:
        lines = handle.read().splitlines(keepends=True)
    short = "".join(re.sub(r" \S+\n$", "\n", line, count=1) if line.startswith("chain 7 ") else line
                    for line in lines)

    edits = [("broken_chain", broken, ".v"), ("scan_enable_dropped", no_enable, ".v"),
             ("chain_file_short", short, ".txt"), ("functional_flop_as_spare", as_spare, ".v"),
             ("spare_renamed", renamed, ".v")]

    # The listed spare flop is functional, so each of these copies of the ECO's layout must fail.
    if used():
        on_ties, listed = netlist_listed_flop_on_ties(args.netlist, netlist)
        enable_tied = set_pin(netlist, listed, "SE", "1'b0")
        kept = [[word for word in line.split() if word.replace("\\", "") != listed] for line in lines]
        if sum(map(len, kept)) == sum(len(line.split()) for line in lines):
            raise RuntimeError(f"the chain file does not hold {listed}")
        unlisted_file = "".join(" ".join(words) + "\n" for words in kept if words)
        edits += [("listed_flop_on_ties", on_ties, ".v"), ("listed_enable_tied", enable_tied, ".v"),
                  ("listed_out_of_chain_file", unlisted_file, ".txt")]

    files = {}
    for label, text, suffix in edits:
        files[label] = os.path.join(folder, label + suffix)
        with open(files[label], "w") as handle:
            handle.write(text)

    def check(label, netlist_path, chains_path, listing=None):
        work = os.path.join(folder, "work_" + label)
        return run("scan_check.py", ["--netlist", netlist_path, "--chains", chains_path, "--work", work,
                                     "--simulator", args.simulator.replace("{top}", "scan_tb"),
                                     "--settings", args.settings], listing)

    good = check("good", args.netlist, args.chains)
    results = [
        ("broken_chain", "scan_trace", check("broken_chain", files["broken_chain"], args.chains)),
        ("scan_enable_dropped", "scan_shift_in_phase",
         check("scan_enable_dropped", files["scan_enable_dropped"], args.chains)),
        ("chain_file_short", "scan_chain_file", check("chain_file_short", args.netlist, files["chain_file_short"])),
        (f"functional_flop_as_spare ({spare_like} out of its chain, SI and SE tied)", "scan_trace",
         check("functional_flop_as_spare", files["functional_flop_as_spare"], args.chains), None,
         rf"scan flops in no chain, such as {re.escape(spare_like)}(;|$)"),
        (f"spare_renamed ({renamed_note})", "scan_trace", check("spare_renamed", files["spare_renamed"], args.chains),
         None, r"scan flops in no chain, such as (?!spare_)"),
        ("missing_netlist", "run", check("missing_netlist", os.path.join(folder, "missing.v"), args.chains)),
    ]
    if used():
        results += [
            (f"listed_flop_on_ties ({listed} out of its chain, SI and SE tied, still listed)", "scan_trace",
             check("listed_flop_on_ties", files["listed_flop_on_ties"], args.chains), None,
             rf"scan flops in no chain, such as {re.escape(listed)}(;|$)"),
            (f"listed_enable_tied ({listed} with SE tied low)", "scan_shift_in_phase",
             check("listed_enable_tied", files["listed_enable_tied"], args.chains)),
            (f"listed_out_of_chain_file ({listed} left out of the chain file)", "scan_chain_file",
             check("listed_out_of_chain_file", args.netlist, files["listed_out_of_chain_file"])),
            ("list_missing", "run", check("list_missing", args.netlist, args.chains, os.path.join(folder, "missing.txt")),
             None, r"No such file"),
        ]
    else:
        print("INFO no used-spares list ($SPARES_USED unset), so its faults are not made")
    return good, results


def reset_faults(args, folder):
    with open(args.netlist) as handle:
        netlist = handle.read()

    # The core reset port reaches no cell, so the synchronizer never asserts the core reset.
    cut, count = re.subn(r"\.(\w+)\(core_rst_n\)", r".\1(1'b1)", netlist)
    if not count:
        raise RuntimeError("core_rst_n drives no pin in the netlist")

    # The register behind csr_bvalid loses its reset: its D takes its own inverted output.
    register = flop_feeding(netlist, "csr_bvalid")
    loop = set_pin(netlist, register, "D", pin_text(netlist, register, "QN"))

    files = {}
    for label, text in (("core_reset_cut", cut), ("output_register_without_reset", loop)):
        files[label] = os.path.join(folder, label + ".v")
        with open(files[label], "w") as handle:
            handle.write(text)

    def check(label, netlist_path):
        work = os.path.join(folder, "work_" + label)
        return run("reset_check.py", ["--netlist", netlist_path, "--work", work,
                                      "--simulator", args.simulator.replace("{top}", "reset_tb")])

    good = check("good", args.netlist)
    return good, [
        ("core_reset_cut", "reset_x", check("core_reset_cut", files["core_reset_cut"])),
        (f"output_register_without_reset ({register})", "reset_x",
         check("output_register_without_reset", files["output_register_without_reset"])),
        ("missing_netlist", "run", check("missing_netlist", os.path.join(folder, "missing.v"))),
    ]


def more_slvt(text):
    """Every second standard cell of the final layout takes its SLVT twin."""
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        return f"{match.group(1)}_SL{match.group(2)}" if count % 2 else match.group(0)

    head, body = text.split("\nCOMPONENTS ", 1)
    body, tail = body.split("\nEND COMPONENTS", 1)
    body = re.sub(r"(^\s*- \S+ (?!TAPCELL|FILLER|DECAP)\S+?_ASAP7_75t)_L( )", swap, body, flags=re.M)
    return head + "\nCOMPONENTS " + body + "\nEND COMPONENTS" + tail


def wide_straps(layer, width_um):
    """Every strap of the layer drawn width_um wide, far more than the grid leaves between them."""
    def edit(text):
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        return re.sub(rf"\b(ROUTED|NEW) {layer} \d+\b", lambda match: f"{match.group(1)} {layer} "
                      f"{round(width_um * units)}", text)
    return edit


def layout_faults(args, folder):
    with open(args.final) as handle:
        final = handle.read()
    with open(args.floorplan) as handle:
        floorplan = handle.read()
    edits = [("fewer_cells", "utilization_floorplan", "floorplan", fewer_cells),
             ("more_slvt", "slvt_share", "final", more_slvt),
             ("wide_m6_straps", "strap_share_M6", "final", wide_straps("M6", 3.0)),
             ("wide_m7_straps", "strap_share_M7", "final", wide_straps("M7", 8.0)),
             ("broken_chain", "scan_balance", "final", def_broken_chain),
             ("functional_flop_as_spare", "scan_balance", "final", def_functional_flop_as_spare),
             ("spare_renamed", "scan_balance", "final", def_renamed_spare)]
    reasons = {"functional_flop_as_spare": r"scan flops in no chain, such as (?!spare_)",
               "spare_renamed": r"scan flops in no chain, such as (?!spare_)"}
    if used():
        edits.append(("listed_flop_on_ties", "scan_balance", "final", def_listed_flop_on_ties))
        reasons["listed_flop_on_ties"] = r"scan flops in no chain, such as spare_"
    else:
        print("INFO no used-spares list ($SPARES_USED unset), so its faults are not made")

    def check(final_path, floorplan_path, listing=None):
        return run("layout_check.py", ["--final", final_path, "--floorplan", floorplan_path,
                                       "--settings", args.settings], listing)

    good = check(args.final, args.floorplan)
    results = []
    for label, item, target, edit in edits:
        path = os.path.join(folder, label + ".def")
        edited = edit(floorplan if target == "floorplan" else final)
        edited, note = edited if isinstance(edited, tuple) else (edited, "")
        with open(path, "w") as handle:
            handle.write(edited)
        results.append((f"{label} ({note})" if note else label, item,
                        check(path, args.floorplan) if target == "final" else check(args.final, path), None,
                        reasons.get(label)))
        os.remove(path)
    results.append(("missing_final_def", "run", check(os.path.join(folder, "missing.def"), args.floorplan)))
    if used():
        results.append(("list_missing", "run", check(args.final, args.floorplan, os.path.join(folder, "missing.txt")),
                        None, r"No such file"))
    return good, results


def clock_faults(args, folder):
    limits = read_limits(args.plan)
    with open(args.table) as handle:
        lines = handle.read().splitlines()

    def arrival(words):
        return (float(words[3]) + float(words[4])) / 2

    def rows(text_lines):
        return [line.split() for line in text_lines if line.strip() and not line.startswith("#")]

    def moved(text_lines, condition, offset):
        """The table with the rows that meet the condition moved by offset ps, early and late alike."""
        out = []
        for line in text_lines:
            words = line.split()
            if words and not line.startswith("#") and condition(words):
                words[3] = f"{float(words[3]) + offset:.6f}"
                words[4] = f"{float(words[4]) + offset:.6f}"
                line = " ".join(words)
            out.append(line)
        return out

    def mean_of(clock):
        values = [arrival(words) for words in rows(lines) if words[0] == clock and words[1] == "flop"]
        return sum(values) / len(values)

    core_flops = [words for words in rows(lines) if words[0] == "core_clk" and words[1] == "flop"]
    latest = max(core_flops, key=arrival)
    spread = arrival(latest) - arrival(min(core_flops, key=arrival))
    port_row = next(words for words in core_flops if words[2] != "-")
    port_offset = mean_of("core_clk") + limits["port"] + 5 - arrival(port_row)

    # The balance fault starts from a copy whose cfg_clk arrivals are moved onto the core_clk mean,
    # so that it shows the check failing even where the layout's own trees are not balanced.
    balanced = moved(lines, lambda words: words[0] == "cfg_clk", mean_of("core_clk") - mean_of("cfg_clk"))
    balanced_path = os.path.join(folder, "balanced.txt")
    with open(balanced_path, "w") as handle:
        handle.write("\n".join(balanced) + "\n")
    # The router writes a tied clock pin's row as 'none flop - INF -INF pin'. The functional flop taken holds
    # the spare prefix inside its name where one does, so that the skip is seen to be anchored.
    functional = min((PREFIX not in words[5], words[5]) for words in core_flops if not has_prefix(words[5]))[1]
    unclocked = [f"none flop - INF -INF {functional}" if line.split()[5:6] == [functional] else line
                 for line in lines]
    spare = next((words for words in rows(lines)
                  if has_prefix(words[5]) and words[5].rpartition("/")[0] not in used()), None)
    if spare:
        renamed = [" ".join(words[:5] + [unspared(words[5])]) if words == spare else line
                   for line, words in ((line, line.split()) for line in lines)]
        renamed_note = f"{spare[5]} renamed {unspared(spare[5])}"
    else:
        ended = next(index for index, line in enumerate(lines) if line.startswith("# end "))
        count = int(lines[ended].split()[2])
        renamed = lines[:ended] + ["none flop - INF -INF west_0_SDFHx1_0/CLK", f"# end {count + 1} pins"] + \
            lines[ended + 1:]
        renamed_note = "no spare flop in the table, a row for west_0_SDFHx1_0 added"

    edits = [
        ("late_register", args.table, moved(lines, lambda words: words[5] == latest[5],
                                            limits["skew"] - spread + 20), "core_clk_skew"),
        ("late_port_register", args.table, moved(lines, lambda words: words[5] == port_row[5], port_offset),
         "core_clk_port_registers"),
        ("unbalanced", balanced_path, moved(balanced, lambda words: words[0] == "cfg_clk", limits["balance"] + 10),
         "clock_balance"),
        ("cut_short", args.table, [line for line in lines if not line.startswith("# end")], "run"),
        ("unreadable_line", args.table, lines[:5] + ["core_clk flop - 12.0"] + lines[5:], "run"),
        (f"functional_flop_unclocked ({functional})", args.table, unclocked, "clocked",
         rf"such as {re.escape(functional)}$"),
        (f"spare_renamed ({renamed_note})", args.table, renamed, "clocked", r"such as (?!spare_)\S+$"),
    ]

    # The listed spare flop's clock pin written as on a tie, as it was before the ECO.
    if used():
        listed = listed_flop(words[5].rpartition("/")[0] for words in rows(lines) if words[1] == "flop")
        cut = [f"none flop - INF -INF {listed}/CLK" if line.split()[5:6] == [f"{listed}/CLK"] else line
               for line in lines]
        edits.append((f"listed_flop_unclocked ({listed})", args.table, cut, "clocked",
                      rf"such as {re.escape(listed)}/CLK$"))
    else:
        print("INFO no used-spares list ($SPARES_USED unset), so its faults are not made")

    good = run("clock_check.py", [args.table])
    results = []
    for label, good_path, text_lines, item, *reason in edits:
        path = os.path.join(folder, label.partition(" ")[0] + ".txt")
        with open(path, "w") as handle:
            handle.write("\n".join(text_lines) + "\n")
        bad = run("clock_check.py", [path])
        if good_path == args.table:
            results.append((label, item, bad, None, *reason))
        else:
            results.append((f"{label} (from the balanced copy)", item, bad, run("clock_check.py", [good_path])))
    results.append(("missing_table", "run", run("clock_check.py", [os.path.join(folder, "missing.txt")])))
    if used():
        results.append(("list_missing", "run", run("clock_check.py", [args.table], os.path.join(folder, "missing.txt")),
                        None, r"No such file"))
    return good, results


CHECKS = {"scan": scan_faults, "reset": reset_faults, "layout": layout_faults, "clocks": clock_faults}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--final")
    parser.add_argument("--floorplan")
    parser.add_argument("--table")
    parser.add_argument("--plan", default=PLAN)
    parser.add_argument("--simulator", help="simulator command line with {top} and {files}")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args(argv)
    folder = os.path.join(args.work, f"faults_{args.check}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    passed = failed = 0

    def item(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        passed += ok
        failed += not ok

    # A fault counts when its item passes on the good input and fails on the bad one.
    try:
        (good_code, good_output), results = CHECKS[args.check](args, folder)
        # Where a reason is given, the item must fail for it and not for a side effect of the edit.
        for label, target, (code, output), *extra in results:
            reference_run, reason = (extra + [None, None])[:2]
            name, _, note = label.partition(" ")
            reference = verdicts(reference_run[1] if reference_run else good_output)
            clean = reference.get(target) == "PASS" if target != "run" else "run" not in reference
            caught = code == 1 and verdicts(output).get(target) == "FAIL"
            cause = reason is None or re.search(reason, line_of(output, target)) is not None
            item(f"fault_{args.check}_{name}", clean and caught and cause,
                 f"{line_of(output, target)} {note}".strip() if clean and caught and cause else
                 f"fails for another reason: {line_of(output, target)} {note}".strip() if clean and caught else
                 f"good input {'passes' if clean else 'fails'} {target}, bad input exit {code} with "
                 f"{target} {verdicts(output).get(target, 'not reported')} {note}".strip())
        last = good_output.strip().splitlines()[-1] if good_output.strip() else "no output"
        print(f"INFO good input: {last} (exit {good_code})")
    except Exception as error:  # a fault that cannot be made fails
        item("run", False, f"{type(error).__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
