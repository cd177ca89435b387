#!/usr/bin/env python3
"""Shifts a known pattern through every scan chain of the final netlist in the simulator."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from collections import Counter

from cell_models import write_models
from defread import Lef
from floorplan_check import read_settings
from netlist import Netlist
from spares import is_spare, used_note

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(HERE)

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP_RISE = re.compile(r"^SDFH")
FLOP_FALL = re.compile(r"^SDFL")
LATCH_LOW = re.compile(r"^DLL")
LATCH_HIGH = re.compile(r"^DHL")
CLOCK_GATE = re.compile(r"^ICG")
CLOCKS = ("core_clk", "cfg_clk")
PERIOD_NS = 5.0
CLOCK_TO_Q_NS = 0.02
MODEL_PATHS = [os.path.join(REPO, "sim", "icg_cells.sv"), os.path.join(REPO, "sim", "fakeram_256x128.sv")]


class Fail(Exception):
    pass


class Design:
    """Connectivity with pin directions from the LEFs, walked forward along the chains and back to the clocks."""

    def __init__(self, master, pin_net, ports, lef):
        self.master = master
        unknown = sorted({name for name in master.values() if name not in lef.macros})
        if unknown:
            raise Fail(f"masters not in the LEFs: {', '.join(unknown[:5])}")
        self.pin_net = pin_net
        self.ports = {}
        self.loads = {}
        self.driver = {}
        for (name, pin), net in pin_net.items():
            if lef.macros[master[name]]["pins"].get(pin) == "OUTPUT":
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))
        for port, (direction, net) in ports.items():
            self.ports[port] = net
            if net is None:
                continue
            if direction == "input":
                self.driver[net] = ("PORT", port)
            else:
                self.loads.setdefault(net, []).append(("PORT", port))

    @classmethod
    def from_netlist(cls, netlist, lef):
        master = {name: cell for name, (cell, _pins) in netlist.instances.items()}
        pin_net = {(name, pin): netlist.net(nets[0]) for name, (_cell, pins) in netlist.instances.items()
                   for pin, nets in pins.items() if len(nets) == 1}
        ports = {port: (direction, netlist.net(port)) for port, direction in netlist.ports.items()}
        return cls(master, pin_net, ports, lef)

    @classmethod
    def from_def(cls, design, lef):
        master = {name: component["master"] for name, component in design.components.items()}
        pin_net = {}
        for net, pins in design.nets.items():
            for component, pin in pins:
                if component != "PIN":
                    pin_net[component, pin] = net
        ports = {name: ((pin["direction"] or "").lower(), pin["net"]) for name, pin in design.pins.items()
                 if not pin["special"]}
        return cls(master, pin_net, ports, lef)

    def scan_steps(self, net, out_port, inversions=0, depth=0):
        """Scan targets reached from a net through buffers and inverters, with the inversions on the way."""
        found = []
        for name, pin in self.loads.get(net, []):
            if name == "PORT":
                if pin.startswith(out_port + "["):
                    found.append(("port", pin, inversions))
                continue
            master = self.master[name]
            if (FLOP_RISE.match(master) or FLOP_FALL.match(master)) and pin == "SI":
                found.append(("flop", name, inversions))
            elif (LATCH_LOW.match(master) or LATCH_HIGH.match(master)) and pin == "D":
                found.append(("latch", name, inversions))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and depth < 16:
                output = self.pin_net.get((name, "Y"))
                if output is not None:
                    found.extend(self.scan_steps(output, out_port, inversions + bool(INVERTER.match(master)),
                                                   depth + 1))
        return found

    def clock_of(self, name):
        """The clock port behind an instance's CLK pin, through buffers, inverters and clock gates."""
        net = self.pin_net.get((name, "CLK"))
        inversions = 0
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None, inversions
            driver, pin = source
            if driver == "PORT":
                return pin, inversions
            master = self.master[driver]
            if CLOCK_GATE.match(master):
                net = self.pin_net.get((driver, "CLK"))
            elif BUFFER.match(master) or INVERTER.match(master):
                inversions += bool(INVERTER.match(master))
                net = self.pin_net.get((driver, "A"))
            else:
                return f"{driver} ({master})", inversions
        return None, inversions


def spare_flops(design):
    return sorted(name for name, master in design.master.items()
                  if is_spare(name) and (FLOP_RISE.match(master) or FLOP_FALL.match(master)))


def trace_chains(design, settings):
    """Per chain: the elements from scan_in to scan_out and the inversions after the last.

    Spare flops belong to no chain and are left out by name, unless the used-spares list names them."""
    chains = int(settings["scan_chains"])
    in_port, out_port = settings["scan_in_port"], settings["scan_out_port"]
    chain_list, faults = [], []
    for chain in range(chains):
        port = f"{in_port}[{chain}]"
        if design.ports.get(port) is None:
            raise Fail(f"no port {port} or no net on it")
        net = design.ports[port]
        elements, inversions, ended = [], 0, None
        for _ in range(len(design.master) + 2):
            steps = design.scan_steps(net, out_port)
            if len(steps) != 1:
                faults.append(f"chain {chain} forks or stops after {len(elements)} elements ({len(steps)} ways)")
                break
            kind, target, path = steps[0]
            inversions += path
            if kind == "port":
                ended = target
                break
            master = design.master[target]
            clock, clock_inversions = design.clock_of(target)
            if clock not in CLOCKS:
                faults.append(f"chain {chain}: {target} is clocked from {clock}")
                clock = None
            if kind == "flop":
                edge = "rise" if FLOP_RISE.match(master) else "fall"
                elements.append(dict(kind="flop", name=target, master=master, clock=clock,
                                     inverted=clock_inversions % 2, edge=edge, before=inversions))
                net = design.pin_net.get((target, "QN"))
                inversions = 0
            else:
                level = "low" if LATCH_LOW.match(master) else "high"
                elements.append(dict(kind="latch", name=target, master=master, clock=clock,
                                     inverted=clock_inversions % 2, level=level, before=inversions))
                net = design.pin_net.get((target, "Q"))
                inversions = 0
            if net is None:
                faults.append(f"chain {chain}: {target} has no scan output")
                break
        if ended is None:
            faults.append(f"chain {chain} reaches no output port")
        elif ended != f"{out_port}[{chain}]":
            faults.append(f"chain {chain} ends at {ended}")
        chain_list.append(dict(chain=chain, elements=elements, after=inversions))
    seen = Counter(element["name"] for chain in chain_list for element in chain["elements"]
                   if element["kind"] == "flop")
    flops = {name for name, master in design.master.items()
             if (FLOP_RISE.match(master) or FLOP_FALL.match(master)) and not is_spare(name)}
    twice = [name for name, count in seen.items() if count > 1]
    if twice:
        faults.append(f"{len(twice)} flops in two chains, such as {twice[0]}")
    if flops - set(seen):
        faults.append(f"{len(flops - set(seen))} scan flops in no chain, such as {sorted(flops - set(seen))[0]}")
    return chain_list, faults


def read_chain_file(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) < 2 or words[0] != "chain" or not words[1].isdigit():
                raise Fail(f"{path}:{number}: not a chain line")
            chains[int(words[1])] = [word.replace("\\", "") for word in words[2:]]
    return chains


# SHIFT MODEL
# Half periods are numbered as slots, slot s starting at s * period / 2, and core_clk is high in the
# even slots from slot 2 on. From slot 4 every waveform repeats every four slots, so each element
# maps slot 4m + r of its output to slot 4m + c(r) of its input. Edges before slot 4 are ignored,
# which only leaves the first bits unknown.

def high_residues(clock, cfg_divide):
    if clock == "cfg_clk" and cfg_divide == 2:
        return {0, 1}
    return {0, 2}


def active_residues(element, cfg_divide):
    high = high_residues(element["clock"], cfg_divide)
    if element["inverted"]:
        high = {0, 1, 2, 3} - high
    if element["kind"] == "flop":
        rising = {r for r in range(4) if r in high and (r - 1) % 4 not in high}
        falling = {r for r in range(4) if r not in high and (r - 1) % 4 in high}
        return rising if element["edge"] == "rise" else falling
    return high if element["level"] == "high" else {0, 1, 2, 3} - high


def chain_map(elements, cfg_divide):
    """For each residue r: (shift q, residue r', least m) such that output slot 4m + r, m >= least,
    holds the input of slot 4(m + q) + r'; earlier slots are unknown."""
    maps = []
    for residue in range(4):
        shift, current, least = 0, residue, 1
        for element in reversed(elements):
            active = active_residues(element, cfg_divide)
            if not active:
                raise Fail(f"{element['name']} never takes data in shift")
            earlier = [r for r in active if r <= current]
            if earlier:
                current = max(earlier)
            else:
                current = max(active)
                shift -= 1
            least = max(least, 1 - shift)
            if element["kind"] == "flop":
                current -= 1
                if current < 0:
                    current, shift = 3, shift - 1
        least = max(least, (1 if current == 0 else 0) - shift)
        maps.append((shift, current, least))
    return maps


def expected_bits(chain, bits, slots, cfg_divide):
    """Expected scan_out per slot: '0', '1' or 'x'. Input bit j is in place in slots 2j + 1 and 2j + 2."""
    elements = chain["elements"]
    parity = (sum(element["before"] for element in elements) + chain["after"]
              + sum(element["kind"] == "flop" for element in elements)) % 2
    maps = chain_map(elements, cfg_divide)
    out = []
    for slot in range(slots):
        m, residue = divmod(slot, 4)
        shift, current, least = maps[residue]
        if m < least:
            out.append("x")
            continue
        source = 4 * (m + shift) + current
        out.append(str(bits[(source - 1) // 2] ^ parity))
    return out


def shift_run(chains, lengths, args, divide, seed):
    """One shift simulation with cfg_clk in phase (divide 1) or on every second core_clk edge (divide 2)."""
    label = "in_phase" if divide == 1 else "halved"
    work = os.path.join(args.work, label)
    os.makedirs(work, exist_ok=True)

    # PATTERN AND EXPECTED BITS
    # A first long pass gives each chain's latency. The run then lasts until a pattern as long as
    # the longest chain has come out of every chain.
    generator = random.Random(seed)
    trial_cycles = (divide + 1) * max(lengths) + 64
    bits = [[generator.getrandbits(1) for _ in range(trial_cycles)] for _ in chains]
    trial = [expected_bits(chain, bits[index], 2 * trial_cycles, divide) for index, chain in enumerate(chains)]
    first_known = [next((slot for slot, value in enumerate(column) if value != "x"), None) for column in trial]
    if None in first_known:
        raise Fail(f"{label}: chains {[c['chain'] for c, f in zip(chains, first_known) if f is None]} "
                   f"give no known bit")
    cycles = max(first_known) // 2 + max(lengths) + 16
    slots = 2 * cycles
    expected = [column[:slots] for column in trial]
    known = [sum(value != "x" for value in column) for column in expected]
    stimulus_path = os.path.join(work, "stimulus.mem")
    expect_path = os.path.join(work, "expect.mem")
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(bits[index][cycle]) for index in reversed(range(len(chains)))) + "\n")
    with open(expect_path, "w") as handle:
        for slot in range(slots):
            handle.write("".join(expected[index][slot] for index in reversed(range(len(chains)))) + "\n")
    short = [chain["chain"] for chain, count, length in zip(chains, known, lengths) if count < 2 * length]

    # RUN
    command = shlex.split(args.simulator.replace("{files}", os.path.join(args.work, "files.f"))) + [
        f"+cycles={cycles}", f"+period_ns={PERIOD_NS}", f"+cfg_divide={divide}",
        f"+stimulus={stimulus_path}", f"+expect={expect_path}"]
    log_path = os.path.join(work, "sim.log")
    started = time.time()
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                  check=False).returncode
    except subprocess.TimeoutExpired:
        code = None
    with open(log_path) as handle:
        log = handle.read()
    reported = {int(chain): (int(count), int(wrong)) for chain, count, wrong in
                re.findall(r"^SCAN CHAIN (\d+) compared (\d+) mismatches (\d+)$", log, re.M)}
    mismatches = re.findall(r"^SCAN MISMATCH (.*)$", log, re.M)
    complete = len(reported) == len(chains) and all(
        reported.get(chain["chain"], (None, None))[0] == count for chain, count in zip(chains, known))
    wrong = sum(value[1] for value in reported.values())
    ok = code == 0 and complete and not short and wrong == 0 and re.search(r"^SCAN PASS$", log, re.M) is not None
    if code is None:
        detail = f"time-out after {args.timeout} s, log {log_path}"
    elif short:
        detail = f"chains {short} compare fewer bits than twice their length"
    elif not complete:
        detail = f"exit {code}, {len(reported)} of {len(chains)} chains reported as planned, log {log_path}"
    else:
        detail = (f"{cycles} cycles, {sum(known)} scan_out bits compared from cycle "
                  f"{min(first_known) // 2} to {max(first_known) // 2} on, {wrong} wrong"
                  f"{' (' + mismatches[0] + ')' if mismatches else ''}; exit {code}, {time.time() - started:.0f} s")
    return f"scan_shift_{label}", ok, detail


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--chains", required=True, help="chain file of the scan stitch")
    parser.add_argument("--simulator", required=True,
                        help="simulator command line, in which {files} stands for the file list written here")
    parser.add_argument("--work", required=True, help="folder for models, patterns and logs")
    parser.add_argument("--settings", default=os.path.join(REPO, "flow", "settings.tcl"))
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7"))
    parser.add_argument("--divide", type=int, choices=(1, 2), action="append",
                        help="1: cfg_clk in phase with core_clk, 2: cfg_clk on every second core_clk edge "
                             "(both by default)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each simulation")
    args = parser.parse_args(argv)
    passed = failed = 0

    def item(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        passed += ok
        failed += not ok

    try:
        started = time.time()
        settings = read_settings(args.settings)
        lef = Lef(settings["cell_lefs"].split() + settings["macro_lefs"].split())
        design = Design.from_netlist(Netlist(args.netlist, "frc"), lef)
        chains, faults = trace_chains(design, settings)
        item("scan_trace", not faults,
             f"{len(chains)} chains traced from {settings['scan_in_port']} to {settings['scan_out_port']}, "
             f"{len(spare_flops(design))} spare flops left out{used_note(design.master)}" if not faults
             else "; ".join(faults[:4]))
        if faults:
            raise Fail("the chains cannot be simulated")

        listed = read_chain_file(args.chains)
        differ = []
        for chain in chains:
            names = [element["name"] for element in chain["elements"] if element["kind"] == "flop"]
            expected = listed.get(chain["chain"])
            if expected is None:
                differ.append(f"chain {chain['chain']} not in the chain file")
            elif len(expected) != len(names):
                differ.append(f"chain {chain['chain']} has {len(names)} flops, the chain file {len(expected)}")
            elif expected != names:
                first = next(index for index, (a, b) in enumerate(zip(expected, names)) if a != b)
                differ.append(f"chain {chain['chain']} leaves the chain file's order at flop {first}")
        if len(listed) != len(chains):
            differ.append(f"{len(listed)} chains in the chain file, {len(chains)} in the netlist")
        lengths = [sum(element["kind"] == "flop" for element in chain["elements"]) for chain in chains]
        latches = sum(element["kind"] == "latch" for chain in chains for element in chain["elements"])
        inverting = sum(element["before"] for chain in chains for element in chain["elements"]) + \
            sum(chain["after"] for chain in chains)
        item("scan_chain_file", not differ,
             f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops as in the chain file, "
             f"{latches} lockup latches, {inverting} inversions between elements" if not differ
             else "; ".join(differ[:4]))

        models_path = os.path.abspath(os.path.join(args.work, "cell_models.v"))
        os.makedirs(args.work, exist_ok=True)
        write_models(set(design.master.values()), args.kit, MODEL_PATHS, models_path, CLOCK_TO_Q_NS)
        with open(os.path.join(args.work, "files.f"), "w") as handle:
            handle.write("\n".join([models_path, *MODEL_PATHS, os.path.abspath(args.netlist),
                                    os.path.join(HERE, "scan_tb.sv")]) + "\n")
        for divide in args.divide or [1, 2]:
            item(*shift_run(chains, lengths, args, divide, args.seed + divide))
        print(f"run time {time.time() - started:.0f} s")
    except Fail as error:
        item("run", False, str(error))
    except Exception as error:  # a check that cannot run fails
        item("run", False, f"{type(error).__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
