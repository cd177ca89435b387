#!/usr/bin/env python3
"""Edits copies of each check's input so that the check must fail, and runs it on both."""

import argparse
import functools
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
from floorplan_faults import made_used_spare as def_made_used_spare
from floorplan_faults import renamed_spare as def_renamed_spare
from floorplan_faults import tied_spare_flop as def_tied_spare_flop
from floorplan_faults import unescape
from netlist import Netlist
from spares import PREFIX, USED_VARIABLE, has_prefix, unspared, used, write_used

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
    where one does, and that next flop. The netlist is read from path unless it is given read."""
    netlist = path if isinstance(path, Netlist) else Netlist(path, "frc")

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


def listed_flop(flops, listed=None):
    """The first of the input's flops that the used-spares list names, $SPARES_USED unless another is given."""
    listed = used() if listed is None else listed
    found = sorted(set(listed) & set(flops))
    if not found:
        raise RuntimeError(f"the used-spares list names no flop of the input ({len(listed)} names)")
    return found[0]


def netlist_listed_flop_on_ties(path, text, listed=None):
    """The listed spare flop goes back on a tie: the chain steps over it, and its SI and SE are tied."""
    netlist = Netlist(path, "frc")
    flop = listed_flop((name for name, (master, _pins) in netlist.instances.items() if master.startswith("SDF")),
                       listed)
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


# MADE USED SPARE
# Without an ECO's list, a functional flop is renamed with the spare prefix and listed, so that the
# listed faults have a used spare to work on.

def rename_instance(text, old, new):
    """The instance renamed in its own statement, escaped as the netlist spells it. Nets keep their names."""
    start, end = instance_span(text, old)
    match = re.match(rf" \S+ (\\{re.escape(old)} |{re.escape(old)} )", text[start:end])
    if match.group(1).startswith("\\"):
        spelt = f"\\{new} "
    elif re.fullmatch(r"[A-Za-z_]\w*", new):
        spelt = f"{new} "
    else:
        raise RuntimeError(f"{new} needs an escape that {old} does not have")
    return text[:start + match.start(1)] + spelt + text[start + match.end(1):]


def prefixed_in_chains(text, name):
    """The chain file with the flop's word given the spare prefix, the file's escapes kept."""
    lines, count = [], 0
    for line in text.splitlines():
        words = line.split()
        renamed = [PREFIX + word if index > 1 and unescape(word) == name else word for index, word in enumerate(words)]
        count += renamed != words
        lines.append(" ".join(renamed))
    if count != 1:
        raise RuntimeError(f"{name} is in {count} chain lines")
    return "\n".join(lines) + "\n"


def netlist_clock_source(netlist, flop):
    """What drives the flop's CLK net: a port, a clock gate or a buffer, never a tie."""
    nets = netlist.instances[flop][1].get("CLK", [])
    if len(nets) != 1:
        raise RuntimeError(f"{flop} has no CLK connection")
    net = netlist.net(nets[0])
    if netlist.ports.get(net) == "input":
        return f"port {net}"
    for name, (master, pins) in netlist.instances.items():
        if not master.startswith("TIE") and any(len(pins.get(pin, [])) == 1 and netlist.net(pins[pin][0]) == net
                                                for pin in ("Y", "GCLK")):
            return name
    raise RuntimeError(f"{flop} is not clocked (CLK on {net})")


def netlist_made_used_spare(netlist, text, chains_text=None):
    """Copies of the netlist, and of the chain file where one is given, in which a functional flop, stitched
    between two others of its chain and clocked, takes the spare prefix.

    Returns both copies, the new name and a note."""
    flop, _following = netlist_chain_link(netlist)
    source = netlist_clock_source(netlist, flop)
    name = PREFIX + flop
    chains = prefixed_in_chains(chains_text, flop) if chains_text is not None else None
    return rename_instance(text, flop, name), chains, name, f"{flop} renamed {name}, clocked from {source}"


def netlist_tied_spare(netlist):
    """The first spare scan flop in name order whose SI and SE are on a net that a tie cell drives."""
    tied = {netlist.net(nets[0]) for master, pins in netlist.instances.values() if master.startswith("TIE")
            for pin, nets in pins.items() if pin in ("H", "L") and len(nets) == 1}
    found = sorted(name for name, (master, pins) in netlist.instances.items()
                   if has_prefix(name) and master.startswith("SDF")
                   and all(len(pins.get(pin, [])) == 1 and netlist.net(pins[pin][0]) in tied for pin in ("SI", "SE")))
    if not found:
        raise RuntimeError("no spare scan flop with SI and SE on a tie")
    return found[0]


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

    # USED SPARE
    # The listed spare flop is functional, so each copy that puts it back on its tie must fail. With an
    # ECO's list the edits start from the input, and without one from copies of the netlist and chain
    # file in which a functional flop is renamed as a used spare, with a list of its own.
    if used():
        base_path, base_text, base_chains, base_lines, listing, listed_names = \
            args.netlist, netlist, args.chains, lines, None, None
    else:
        print("INFO no used-spares list ($SPARES_USED unset), so a functional flop is made a used spare in a copy, "
              "with a list of its own")
        read = Netlist(args.netlist, "frc")
        base_text, made_chains, made_name, made_note = netlist_made_used_spare(read, netlist, "".join(lines))
        tied_spare = netlist_tied_spare(read)
        base_lines = made_chains.splitlines(keepends=True)
        listed_names = {made_name}
        listing = write_used(os.path.join(folder, "made_used.txt"), listed_names, made_note)
        tied_listing = write_used(os.path.join(folder, "tied_spare.txt"), [tied_spare],
                                  f"{tied_spare} still on its tie")
        edits.append(("made_used_spare_chains", made_chains, ".txt"))
        base_path = os.path.join(folder, "made_used_spare.v")
        base_chains = os.path.join(folder, "made_used_spare_chains.txt")
        with open(base_path, "w") as handle:
            handle.write(base_text)
    on_ties, listed = netlist_listed_flop_on_ties(base_path, base_text, listed_names)
    enable_tied = set_pin(base_text, listed, "SE", "1'b0")
    kept = [[word for word in line.split() if word.replace("\\", "") != listed] for line in base_lines]
    if sum(map(len, kept)) == sum(len(line.split()) for line in base_lines):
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
    made = None
    if not used():
        made = check("made_used_spare", base_path, base_chains, listing)
        results.append((f"made_used_spare_passes ({made_note})", None, made, None,
                        r"^PASS scan_trace: .*, 1 of 1 listed spares taken as functional cells$"))
    results += [
        (f"listed_flop_on_ties ({listed} out of its chain, SI and SE tied, still listed)", "scan_trace",
         check("listed_flop_on_ties", files["listed_flop_on_ties"], base_chains, listing), made,
         rf"scan flops in no chain, such as {re.escape(listed)}(;|$)"),
        (f"listed_enable_tied ({listed} with SE tied low)", "scan_shift_in_phase",
         check("listed_enable_tied", files["listed_enable_tied"], base_chains, listing), made),
        (f"listed_out_of_chain_file ({listed} left out of the chain file)", "scan_chain_file",
         check("listed_out_of_chain_file", base_path, files["listed_out_of_chain_file"], listing), made),
        ("list_missing", "run", check("list_missing", args.netlist, args.chains, os.path.join(folder, "missing.txt")),
         None, r"No such file"),
    ]
    if not used():
        results.append((f"tied_spare_listed ({tied_spare} listed while on its tie)", "scan_trace",
                        check("tied_spare_listed", args.netlist, args.chains, tied_listing), None,
                        rf"scan flops in no chain, such as {re.escape(tied_spare)}(;|$)"))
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
               "spare_renamed": r"scan flops in no chain, such as (?!spare_)",
               "listed_flop_on_ties": r"scan flops in no chain, such as spare_"}

    def check(final_path, floorplan_path, listing=None):
        return run("layout_check.py", ["--final", final_path, "--floorplan", floorplan_path,
                                       "--settings", args.settings], listing)

    # USED SPARE
    # With an ECO's list its flop goes back on a tie in the input. Without one, a functional flop is
    # renamed as a used spare in a copy, which must pass with a list of its own, and the fault starts there.
    made = listing = None
    texts = {"final": final, "floorplan": floorplan}
    if used():
        edits.append(("listed_flop_on_ties", "scan_balance", "final", def_listed_flop_on_ties))
    else:
        print("INFO no used-spares list ($SPARES_USED unset), so a functional flop is made a used spare in a copy, "
              "with a list of its own")
        texts["made"], made_name, made_note = def_made_used_spare(final)
        listed = frozenset({unescape(made_name)})
        listing = write_used(os.path.join(folder, "made_used.txt"), listed, made_note)
        made_path = os.path.join(folder, "made_used_spare.def")
        with open(made_path, "w") as handle:
            handle.write(texts["made"])
        made = check(made_path, args.floorplan, listing)
        os.remove(made_path)
        edits.append(("listed_flop_on_ties", "scan_balance", "made",
                      functools.partial(def_listed_flop_on_ties, listed=listed)))
        tied_spare = unescape(def_tied_spare_flop(final))
        tied_listing = write_used(os.path.join(folder, "tied_spare.txt"), [tied_spare],
                                  f"{tied_spare} still on its tie")

    good = check(args.final, args.floorplan)
    results = []
    if made:
        results.append((f"made_used_spare_passes ({made_note})", None, made, None,
                        r"^PASS scan_balance: .*, 1 of 1 listed spares taken as functional cells"))
    for label, item, target, edit in edits:
        path = os.path.join(folder, label + ".def")
        edited = edit(texts[target])
        edited, note = edited if isinstance(edited, tuple) else (edited, "")
        with open(path, "w") as handle:
            handle.write(edited)
        results.append((f"{label} ({note})" if note else label, item,
                        check(args.final, path) if target == "floorplan" else
                        check(path, args.floorplan, listing if target == "made" else None),
                        made if target == "made" else None, reasons.get(label)))
        os.remove(path)
    results.append(("missing_final_def", "run", check(os.path.join(folder, "missing.def"), args.floorplan)))
    results.append(("list_missing", "run", check(args.final, args.floorplan, os.path.join(folder, "missing.txt")),
                    None, r"No such file"))
    if not used():
        results.append((f"tied_spare_listed ({tied_spare} listed while on its tie)", "scan_balance",
                        check(args.final, args.floorplan, tied_listing), None,
                        rf"scan flops in no chain, such as {re.escape(tied_spare)}(;|$)"))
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

    # USED SPARE
    # The listed spare flop's clock pin written as on a tie, as it was before the ECO. Without an ECO's
    # list, the row of a functional flop that the chain file holds and that is clocked takes the spare
    # prefix in a copy, which must pass with a list of its own, and the fault starts from that copy.
    listing = made = None
    if used():
        listed = listed_flop(words[5].rpartition("/")[0] for words in rows(lines) if words[1] == "flop")
        base, base_path = lines, args.table
    else:
        print("INFO no used-spares list ($SPARES_USED unset), so a functional flop is made a used spare in a copy, "
              "with a list of its own")
        if not args.chains:
            raise RuntimeError("no chain file (--chains), so no stitched flop can be made a used spare")
        stitched = {name for members in chain_members(args.chains).values() for name in members}
        flop = min(((PREFIX not in words[5], words[5]) for words in core_flops
                    if words[5].rpartition("/")[0] in stitched and not has_prefix(words[5])), default=(None, None))[1]
        if flop is None:
            raise RuntimeError("no core_clk flop of the table is in the chain file")
        listed = PREFIX + flop.rpartition("/")[0]
        made_note = f"{flop.rpartition('/')[0]} renamed {listed}, on core_clk and in the chain file"
        base = [" ".join(line.split()[:5] + [PREFIX + flop]) if line.split()[5:6] == [flop] else line
                for line in lines]
        base_path = os.path.join(folder, "made_used_spare.txt")
        with open(base_path, "w") as handle:
            handle.write("\n".join(base) + "\n")
        listing = write_used(os.path.join(folder, "made_used.txt"), [listed], made_note)
        made = run("clock_check.py", [base_path], listing)
        tied = next((words[5] for words in rows(lines) if has_prefix(words[5]) and words[1] == "flop"
                     and words[0] == "none" and words[3:5] == ["INF", "-INF"]), None)
        if tied is None:
            raise RuntimeError("no spare flop row with its clock pin on a tie")
        tied_listing = write_used(os.path.join(folder, "tied_spare.txt"), [tied.rpartition("/")[0]],
                                  f"{tied} still on its tie")
    cut = [f"none flop - INF -INF {listed}/CLK" if line.split()[5:6] == [f"{listed}/CLK"] else line for line in base]
    edits.append((f"listed_flop_unclocked ({listed})", base_path, cut, "clocked", rf"such as {re.escape(listed)}/CLK$"))

    good = run("clock_check.py", [args.table])
    results = []
    if made:
        results.append((f"made_used_spare_passes ({made_note})", None, made, None,
                        r"^PASS clocked: .*, 1 of 1 listed spares taken as functional cells$"))
    for label, good_path, text_lines, item, *reason in edits:
        path = os.path.join(folder, label.partition(" ")[0] + ".txt")
        with open(path, "w") as handle:
            handle.write("\n".join(text_lines) + "\n")
        if good_path == args.table:
            results.append((label, item, run("clock_check.py", [path]), None, *reason))
        elif good_path == base_path:
            results.append((label, item, run("clock_check.py", [path], listing), made, *reason))
        else:
            results.append((f"{label} (from the balanced copy)", item, run("clock_check.py", [path]),
                            run("clock_check.py", [good_path])))
    results.append(("missing_table", "run", run("clock_check.py", [os.path.join(folder, "missing.txt")])))
    results.append(("list_missing", "run", run("clock_check.py", [args.table], os.path.join(folder, "missing.txt")),
                    None, r"No such file"))
    if not used():
        results.append((f"tied_spare_listed ({tied} listed while on its tie)", "clocked",
                        run("clock_check.py", [args.table], tied_listing), None, rf"such as {re.escape(tied)}$"))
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
            # A copy without a target must pass as a whole, and show the reason in its output.
            if target is None:
                shown = re.search(reason, output, re.M) is not None
                failing = sorted(item_name for item_name, verdict in verdicts(output).items() if verdict == "FAIL")
                last = output.strip().splitlines()[-1] if output.strip() else "no output"
                item(f"fault_{args.check}_{name}", code == 0 and not failing and shown,
                     f"{last} (exit {code}) {note}" if code == 0 and not failing and shown else
                     f"exit {code}, failing {', '.join(failing) or 'nothing'}"
                     f"{'' if shown else ', the list not taken'} {note}")
                continue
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
