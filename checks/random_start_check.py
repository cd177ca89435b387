#!/usr/bin/env python3
"""Runs the testbench's reset runs on the routed netlist, each from several random start states."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from collections import Counter
from concurrent.futures import ThreadPoolExecutor

from cell_models import write_models
from checks_faults import drop_pin, netlist_made_used_spare, netlist_renamed_spare, netlist_tied_spare, set_pin
from netlist import Netlist
from spares import PREFIX, USED_VARIABLE, has_prefix, is_spare, used, used_note, write_used

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(HERE)
MODEL_PATHS = [os.path.join(REPO, "sim", "icg_cells.sv"), os.path.join(REPO, "sim", "fakeram_256x128.sv")]
CLOCK_TO_Q_NS = 0.02
PERIOD_NS = 0.909
TOP = "random_start_tb"
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
FILL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
RESET_PORTS = ("core_rst_n", "cfg_rst_n")
# A fair draw over some 30,000 flops lies within a few tenths of a percent of one half.
ONES_RANGE = (0.4, 0.6)
ERROR_LINE = re.compile(r"^(?:ERROR|FATAL)\b.*$", re.M)
BENCH_ERROR = re.compile(r"ERROR edge \d+: (.*)")
REVISION = re.compile(r"(localparam\s+logic\s*\[3:0\]\s*REVISION\s*=\s*4'd)(\d+)(\s*;)")


class Fail(Exception):
    pass


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# NETLIST
def read_netlist(path):
    if not os.path.exists(path):
        raise Fail(f"no netlist {path}")
    netlist = Netlist(path, "frc")
    ports = netlist.ports
    scan_in = [port for port, direction in ports.items() if port.startswith("scan_in[") and direction == "input"]
    scan_out = [port for port, direction in ports.items() if port.startswith("scan_out[") and direction == "output"]
    masters = Counter(master for master, _pins in netlist.instances.values())
    problems = []
    if ports.get("scan_en") != "input":
        problems.append("no scan_en input")
    if not scan_in or len(scan_in) != len(scan_out):
        problems.append(f"{len(scan_in)} scan_in and {len(scan_out)} scan_out bits")
    fill = sorted(master for master in masters if FILL.match(master))
    if fill:
        problems.append(f"{sum(masters[master] for master in fill)} tap and fill cells such as {fill[0]}")
    # Spare flops have no output in the written netlist and are left out by name.
    flops = sorted(name for name, (master, _pins) in netlist.instances.items()
                   if SEQUENTIAL.match(master) and not is_spare(name))
    spares = sum(bool(SEQUENTIAL.match(master)) and is_spare(name)
                 for name, (master, _pins) in netlist.instances.items())
    if not flops:
        problems.append("no flops")
    detail = (f"{len(netlist.instances)} cells, {len(flops)} flops and latches, {spares} spare flops left out"
              f"{used_note(netlist.instances)}, scan_en and {len(scan_in)} scan chain ports, no tap or fill cells")
    return netlist, flops, problems, detail


def output_pin(netlist, name):
    pins = netlist.instances[name][1]
    for pin in ("QN", "Q"):
        if pins.get(pin):
            return pin
    raise Fail(f"{name} has no Q or QN connection")


def write_start_state(netlist, flops, path):
    """The include of random_start_tb: the flop count and a task that reads every flop's output."""
    reads = [f"bench.dut.{verilog_name(name)}.{output_pin(netlist, name)}" for name in flops]
    with open(path, "w") as handle:
        handle.write(f"localparam int START_FLOPS = {len(flops)};\n\n")
        handle.write("task automatic read_start_state(output logic [START_FLOPS-1:0] state);\n")
        handle.write("  state = {\n    " + ",\n    ".join(reads) + "\n  };\n")
        handle.write("endtask\n")


# RESET CUT
def connections(netlist):
    drivers, loads = {}, {}
    for name, (_master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if len(nets) != 1:
                continue
            net = netlist.net(nets[0])
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


# The core logic takes its reset two registers after the synchronizer, so the chain is followed
# through four flops, and every net from the synchronizer's output on counts as a reset.
RESET_STAGES = 4


def released_nets(netlist, loads, port):
    """Nets behind the port's synchronizer flops and the registers after them, each with its value while the port is high."""
    values = {}
    frontier = [(netlist.net(port), 1, 0)]
    seen = set()
    while frontier:
        net, value, stage = frontier.pop()
        if (net, stage) in seen:
            continue
        seen.add((net, stage))
        if stage >= 2:
            values[net] = value
        for name, pin in loads.get(net, []):
            master, pins = netlist.instances[name]
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
                frontier.append((netlist.net(pins["Y"][0]), value ^ bool(INVERTER.match(master)), stage))
            elif pin == "D" and SEQUENTIAL.match(master) and stage < RESET_STAGES:
                output = output_pin(netlist, name)
                frontier.append((netlist.net(pins[output][0]), value ^ (output == "QN"), stage + 1))
    if not values:
        raise Fail(f"no synchronizer found behind {port}")
    return values


def cut_reset(path, prefix):
    """A copy of the netlist in which the reset input of the gate in front of one flop is tied released."""
    netlist = Netlist(path, "frc")
    flops = sorted(name for name, (master, _pins) in netlist.instances.items()
                   if SEQUENTIAL.match(master) and name.startswith(prefix))
    if not flops:
        raise Fail(f"no flop named {prefix}...")
    flop = flops[0]
    drivers, loads = connections(netlist)
    released = {}
    for port in RESET_PORTS:
        released.update(released_nets(netlist, loads, port))
    net = netlist.net(netlist.instances[flop][1]["D"][0])
    for _ in range(16):
        gate = drivers.get(net, (None, None))[0]
        if gate is None:
            raise Fail(f"nothing drives the D input of {flop}")
        master, pins = netlist.instances[gate]
        if not BUFFER.match(master):
            break
        net = netlist.net(pins["A"][0])
    inputs = [(pin, netlist.net(nets[0])) for pin, nets in pins.items() if pin not in OUTPUTS and len(nets) == 1]
    reset_inputs = [(pin, net) for pin, net in inputs if net in released]
    if len(reset_inputs) != 1:
        raise Fail(f"{gate} ({master}) in front of {flop} has {len(reset_inputs)} reset inputs")
    pin, net = reset_inputs[0]
    with open(path) as handle:
        text = set_pin(handle.read(), gate, pin, f"1'b{released[net]}")
    return text, flop, f"pin {pin} of {gate} ({master}) in front of {flop} tied to 1'b{released[net]}"


# CUT VERDICT
def flop_bit(name):
    """The last index in a flop's name, which is its bit in the register read, or None."""
    found = re.search(r"\[(\d+)\][^\[]*$", name)
    return int(found.group(1)) if found else None


def first_error(log):
    """The first error line of a run, from the bench, an assertion or the simulator, or None."""
    found = ERROR_LINE.search(log)
    return found.group(0) if found else None


def fails_on(log, pattern, bit=None):
    """Whether the first error line of the run is the bench's own, with a message that matches the pattern.

    With a bit, the groups read and expected of the pattern must differ in that bit. Later lines are not
    read, because once the cut shows, further errors may follow from it."""
    message = BENCH_ERROR.fullmatch(first_error(log) or "")
    found = message and re.fullmatch(pattern, message.group(1))
    if not found:
        return False
    if bit is None:
        return True
    return bool((int(found.group("read"), 16) ^ int(found.group("expected"), 16)) >> bit & 1)


def cut_result(outcomes, pattern, flop, bit=None):
    """The fault item from the name, ending and log of each run.

    Every run that fails must fail first on the pattern, and at least one must fail. A passing run is
    allowed, since a drawn start state can hide the cut. A run that fails on another line or breaks off
    proves nothing about the cut and fails the item."""
    reason = f"'{pattern}'" + ("" if bit is None else f" with bit {bit} off")
    caught = [name for name, ending, log in outcomes if ending == "failed" and fails_on(log, pattern, bit)]
    other = [(name, first_error(log)) for name, ending, log in outcomes
             if ending == "failed" and not fails_on(log, pattern, bit)]
    broken = [name for name, ending, _log in outcomes if ending == "broken"]
    if broken:
        return False, f"runs {', '.join(broken)} broke off"
    if other:
        names = ", ".join(name for name, _line in other)
        return False, f"runs {names} fail first on another line than {reason} ({other[0][1] or 'no error line'})"
    if not caught:
        return False, f"every run passes with the reset of {flop} cut"
    return True, f"{len(caught)} of {len(outcomes)} runs fail first on {reason} ({', '.join(caught)})"


# SPARE TREATMENT
def open_output(text, netlist, flop):
    for pin in ("QN", "Q"):
        if pin in netlist.instances[flop][1]:
            text = drop_pin(text, flop, pin)
    return text


def spare_faults(args, netlist):
    """Copies in which a functional flop's output is left open, as a spare's is, and in which a spare flop is
    renamed. The check must refuse both before any simulation.

    Where a used-spares list is given, the listed spare flop with its output left open must be refused
    as well, since the check reads it as a functional flop. Without one, a functional flop renamed as a
    used spare, with a list of its own, must pass one run, and with its output left open must be refused,
    as must a list that names a spare still on its tie. A missing list must fail the run."""
    with open(args.netlist) as handle:
        text = handle.read()
    flop = min((PREFIX not in name, name) for name, (master, pins) in netlist.instances.items()
               if SEQUENTIAL.match(master) and not has_prefix(name) and (pins.get("QN") or pins.get("Q")))[1]
    renamed, note = netlist_renamed_spare(text)
    faults = [("open_output", open_output(text, netlist, flop), f"{flop} with its output left open",
               rf"{re.escape(flop)} has no Q or QN connection", None),
              ("spare_renamed", renamed, note, r"(?!spare_)\S+ has no Q or QN connection", None)]
    if used():
        listed = sorted(name for name in used()
                        if SEQUENTIAL.match(netlist.instances.get(name, ("", {}))[0]))
        if not listed:
            raise Fail(f"the used-spares list names no flop of the netlist ({len(used())} names)")
        faults.append(("listed_open_output", open_output(text, netlist, listed[0]),
                       f"{listed[0]} with its output left open, still listed",
                       rf"{re.escape(listed[0])} has no Q or QN connection", None))
    else:
        print("INFO no used-spares list ($SPARES_USED unset), so a functional flop is made a used spare in a copy, "
              "with a list of its own", flush=True)
        made, _chains, listed, made_note = netlist_made_used_spare(netlist, text)
        made_list = write_used(os.path.join(args.work, "made_used.txt"), [listed], made_note)
        made_open = made
        for pin in ("QN", "Q"):
            if pin in netlist.instances[listed[len(PREFIX):]][1]:
                made_open = drop_pin(made_open, listed, pin)
        tied = netlist_tied_spare(netlist)
        tied_list = write_used(os.path.join(args.work, "tied_spare.txt"), [tied], f"{tied} still on its tie")
        faults += [("made_used_spare_passes", made, made_note, None, made_list),
                   ("listed_open_output", made_open, f"{listed} with its output left open, still listed",
                    rf"{re.escape(listed)} has no Q or QN connection", made_list),
                   ("tied_spare_listed", text, f"{tied} listed while on its tie",
                    rf"{re.escape(tied)} has no Q or QN connection", tied_list)]
    faults.append(("list_missing", text, "the used-spares list missing", r".*No such file.*",
                   os.path.join(args.work, "missing.txt")))
    results = []
    for label, edited, detail, reason, listing in faults:
        folder = os.path.join(args.work, f"fault_{label}")
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, "netlist.v")
        with open(path, "w") as handle:
            handle.write(edited)
        command = [sys.executable, os.path.abspath(__file__), "--netlist", path, "--bench", *args.bench,
                   "--simulator", args.simulator, "--random-start", args.random_start, "--tests", args.tests[0],
                   "--seeds", str(args.seeds[0]), "--jobs", "1", "--work", folder, "--kit", args.kit,
                   "--timeout", str(args.timeout)]
        environment = dict(os.environ, **({USED_VARIABLE: listing} if listing else {}))
        result = subprocess.run(command, capture_output=True, text=True, check=False, env=environment)
        last = (result.stdout.strip().splitlines()[-1:] or ["no output"])[0]
        os.remove(path)
        # The made used spare is the one copy that must pass, with its flop read in the start state.
        if reason is None:
            taken = re.search(r"^PASS netlist: .*, 1 of 1 listed spares taken as functional cells,", result.stdout,
                              re.M)
            failing = re.findall(r"^FAIL (\w+):", result.stdout, re.M)
            ok = result.returncode == 0 and taken is not None and not failing
            results.append((f"fault_{label}", ok, f"{last}, exit {result.returncode} ({detail})" if ok else
                            f"exit {result.returncode}, failing {', '.join(failing) or 'nothing'}"
                            f"{'' if taken else ', the list not taken'}, {last} ({detail})"))
            continue
        refused = re.search(rf"^FAIL run: {reason}$", result.stdout, re.M)
        if refused and result.returncode == 1:
            results.append((f"fault_{label}", True, f"{refused.group(0)} ({detail})"))
        else:
            results.append((f"fault_{label}", False, f"not refused, exit {result.returncode}, {last} ({detail})"))
    return results


# ANOTHER FAILURE
def wrong_revision(bench):
    """The bench's file list with the file that sets REVISION replaced by text that expects the next one.

    Returns the list of (path, text or None for an unchanged file) and a note."""
    edited = []
    notes = []
    for path in bench:
        with open(path) as handle:
            source = handle.read()
        found = REVISION.search(source)
        if not found:
            edited.append((path, None))
            continue
        revision = int(found.group(2))
        wrong = (revision + 1) % 16
        edited.append((path, REVISION.sub(rf"\g<1>{wrong}\g<3>", source, count=1)))
        notes.append(f"{os.path.basename(path)} expecting REVISION {wrong} instead of {revision}")
    if len(notes) != 1:
        raise Fail(f"{len(notes)} testbench files set REVISION, expected exactly one")
    return edited, notes[0]


def other_failure(args):
    """The cut alone on one seed, against a bench that expects the next REVISION.

    The runs then fail first on the INFO read, ahead of the WINDOW read-back, and the copy's fault item
    must fail for that reason."""
    folder = os.path.join(args.work, "fault_other_failure")
    os.makedirs(folder, exist_ok=True)
    edited, note = wrong_revision(args.bench)
    bench = []
    for path, text in edited:
        if text is None:
            bench.append(os.path.abspath(path))
            continue
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        bench.append(copy)
    command = [sys.executable, os.path.abspath(__file__), "--netlist", args.netlist, "--bench", *bench,
               "--simulator", args.simulator, "--random-start", args.random_start, "--tests", args.tests[0],
               "--seeds", str(args.seeds[0]), "--jobs", "1", "--work", folder, "--kit", args.kit,
               "--timeout", str(args.timeout), "--cut-reset", args.cut_reset, "--cut-line", args.cut_line,
               "--cut-only"]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    last = (result.stdout.strip().splitlines()[-1:] or ["no output"])[0]
    refused = re.search(r"^FAIL fault_reset_cut: .*\((ERROR edge \d+: INFO read [0-9a-f]+, expected [0-9a-f]+)\)$",
                        result.stdout, re.M)
    if refused and result.returncode == 1:
        return "fault_other_failure", True, f"the cut not counted, first line {refused.group(1)} ({note})"
    item = re.search(r"^\w+ fault_reset_cut: .*$", result.stdout, re.M)
    return "fault_other_failure", False, (f"exit {result.returncode}, {item.group(0) if item else 'no fault item'}, "
                                          f"{last} ({note})")


# RUNS
def run_bench(job, args, files_path):
    test, seed = job
    folder = os.path.join(args.work, f"{test}_{seed}")
    os.makedirs(folder, exist_ok=True)
    command = shlex.split(args.simulator.replace("{files}", files_path)) + \
        shlex.split(args.random_start.replace("{seed}", str(seed))) + [f"+test={test}", f"+period_ns={PERIOD_NS}"]
    log_path = os.path.join(folder, "sim.log")
    started = time.time()
    timed_out = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder, start_new_session=True)
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.time() - started > args.timeout:
                os.killpg(process.pid, signal.SIGKILL)
                _pid, status, usage = os.wait4(process.pid, 0)
                timed_out = True
                break
            time.sleep(0.5)
    process.returncode = os.waitstatus_to_exitcode(status)
    with open(log_path) as handle:
        log = handle.read()
    return dict(test=test, seed=seed, log=log, log_path=log_path, code=process.returncode, timed_out=timed_out,
                seconds=time.time() - started, memory_gb=usage.ru_maxrss / 2**20)


def verdict(run, flops):
    """How a run ended (passed, failed in the bench, or broken), its start state and one line on it."""
    log = run["log"]
    state = re.search(r"^RANDOM START state (\d+) flops, (\d+) ones, (\d+) unknown, signature (\S+)$", log, re.M)
    scan = re.search(r"^RANDOM START scan_en not low at (\d+) core_clk edges$", log, re.M)
    summary = re.search(rf"^SUMMARY test {run['test']} seed \d+ edges (\d+)$", log, re.M)
    errors = ERROR_LINE.findall(log)
    bench_passed = len(re.findall(r"^BENCH PASS$", log, re.M)) == 1 and not re.search(r"^BENCH FAIL", log, re.M)
    cost = f"{run['seconds']:.0f} s, {run['memory_gb']:.1f} GB"
    if run["timed_out"]:
        return "broken", state, f"time-out after {run['seconds']:.0f} s, log {run['log_path']}"
    if state is None or scan is None or summary is None:
        missing = [name for name, found in (("start state", state), ("scan_en", scan), ("summary", summary))
                   if found is None]
        return "broken", state, f"exit {run['code']} without the {' and '.join(missing)} lines, log {run['log_path']}"
    ones, unknown = int(state.group(2)), int(state.group(3))
    start = f"start {ones} of {flops} flops at 1, signature {state.group(4)}"
    if int(state.group(1)) != flops or unknown:
        return "broken", state, f"the start state has {state.group(1)} flops, {unknown} unknown, log {run['log_path']}"
    if int(scan.group(1)):
        return "broken", state, f"scan_en not low at {scan.group(1)} edges"
    if run["code"] != 0 or errors or not bench_passed:
        first = errors[0] if errors else "no BENCH PASS"
        counted = re.search(r"^SUMMARY errors (\d+)$", log, re.M)
        return "failed", state, (f"exit {run['code']}, {counted.group(1) if counted else 'no'} bench errors, "
                                 f"{len(errors)} error lines ({first}); {start}; {cost}")
    return "passed", state, f"BENCH PASS at edge {summary.group(1)}; {start}; {cost}"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench files in compile order")
    parser.add_argument("--simulator", required=True,
                        help=f"simulator command line for the top {TOP}, with {{files}} for the file list")
    parser.add_argument("--random-start", required=True, help="simulator options for a random start, with {seed}")
    parser.add_argument("--tests", nargs="+", default=["reset_min"])
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3, 4])
    parser.add_argument("--jobs", type=int, default=4, help="simulations side by side")
    parser.add_argument("--work", required=True, help="folder for models, file list and logs")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7"))
    parser.add_argument("--cut-reset", metavar="FLOP",
                        help="run a copy with the reset of the first flop so named cut; the runs must fail")
    parser.add_argument("--cut-line", metavar="PATTERN",
                        help="the bench's error message that the cut must give as the first error of a run; "
                             "groups read and expected must then differ in the cut flop's bit")
    parser.add_argument("--cut-only", action="store_true",
                        help="run the cut without the spare copies and the bench with another REVISION")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulation")
    args = parser.parse_args(argv)
    if args.cut_reset and not args.cut_line:
        parser.error("--cut-reset needs --cut-line")
    groups = set(re.compile(args.cut_line).groupindex) if args.cut_line else set()
    if groups and groups != {"read", "expected"}:
        parser.error("--cut-line may name the groups read and expected, and no others")
    passed = failed = 0

    def item(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        passed += ok
        failed += not ok

    try:
        started = time.time()
        os.makedirs(args.work, exist_ok=True)
        netlist, flops, problems, detail = read_netlist(args.netlist)
        item("netlist", not problems, "; ".join(problems) if problems else detail)
        if problems:
            raise Fail("not a routed netlist without tap and fill cells")
        if args.cut_reset and not args.cut_only:
            for result in spare_faults(args, netlist):
                item(*result)
        netlist_path = os.path.abspath(args.netlist)
        if args.cut_reset:
            text, cut_flop, cut = cut_reset(args.netlist, args.cut_reset)
            cut_bit = flop_bit(cut_flop) if groups else None
            if groups and cut_bit is None:
                raise Fail(f"{cut_flop} has no bit index to compare the read and expected values in")
            netlist_path = os.path.abspath(os.path.join(args.work, "reset_cut.v"))
            with open(netlist_path, "w") as handle:
                handle.write(text)
            print(f"INFO {cut}")
        missing = [path for path in args.bench if not os.path.exists(path)]
        if missing:
            raise Fail(f"no testbench file {missing[0]}")

        # MODELS AND FILE LIST
        models_path = os.path.abspath(os.path.join(args.work, "cell_models.v"))
        write_models({master for master, _pins in netlist.instances.values()}, args.kit, MODEL_PATHS, models_path,
                     CLOCK_TO_Q_NS)
        write_start_state(netlist, flops, os.path.join(args.work, "start_state.svh"))
        files_path = os.path.abspath(os.path.join(args.work, "files.f"))
        with open(files_path, "w") as handle:
            handle.write("\n".join([f"+incdir+{os.path.abspath(args.work)}", models_path, *MODEL_PATHS, netlist_path,
                                    *map(os.path.abspath, args.bench), os.path.join(HERE, f"{TOP}.sv")]) + "\n")

        # RUNS
        jobs = [(test, seed) for test in args.tests for seed in args.seeds]
        signatures = {}
        outcomes = []
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for run in pool.map(lambda job: run_bench(job, args, files_path), jobs):
                ending, state, line = verdict(run, len(flops))
                name = f"{run['test']}_{run['seed']}"
                if args.cut_reset:
                    print(f"INFO {name} {ending}: {line}", flush=True)
                    outcomes.append((name, ending, run["log"]))
                else:
                    item(name, ending == "passed", line)
                if state:
                    signatures.setdefault(run["test"], {})[run["seed"]] = (state.group(4), int(state.group(2)))

        # START STATES
        # Each seed must give its own drawn state, or the runs would only repeat one start.
        low, high = ONES_RANGE
        faults = []
        for test, by_seed in sorted(signatures.items()):
            if len(by_seed) != len(args.seeds):
                faults.append(f"{test}: {len(by_seed)} of {len(args.seeds)} start states reported")
            if len({signature for signature, _ones in by_seed.values()}) != len(by_seed):
                faults.append(f"{test}: two seeds give the same start state")
            skewed = [seed for seed, (_signature, ones) in by_seed.items() if not low <= ones / len(flops) <= high]
            if skewed:
                faults.append(f"{test}: seeds {skewed} set fewer than {low:.0%} or more than {high:.0%} of the flops")
        if len(signatures) != len(args.tests):
            faults.append(f"start states reported for {len(signatures)} of {len(args.tests)} tests")
        item("start_states", not faults, "; ".join(faults) if faults else
             f"{len(args.seeds)} seeds give {len(args.seeds)} start states in each of {len(args.tests)} tests")

        if args.cut_reset:
            item("fault_reset_cut", *cut_result(outcomes, args.cut_line, cut_flop, cut_bit))
        if args.cut_reset and not args.cut_only:
            item(*other_failure(args))
        print(f"run time {time.time() - started:.0f} s")
    except Fail as error:
        item("run", False, str(error))
    except Exception as error:  # a check that cannot run fails
        item("run", False, f"{type(error).__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
