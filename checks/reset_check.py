#!/usr/bin/env python3
"""Four-state simulation of the final netlist through both resets; no control output may stay unknown."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from cell_models import write_models
from netlist import Netlist

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(HERE)
INTERFACE = os.path.join(REPO, "doc", "interface.rst")
MODEL_PATHS = [os.path.join(REPO, "sim", "icg_cells.sv"), os.path.join(REPO, "sim", "fakeram_256x128.sv")]
CLOCK_TO_Q_NS = 0.02
PERIOD_NS = 0.909
RESULT_WIDTH = 256
# The run lasts well past the table clear that follows a core reset (about 260 cycles).
CYCLES = 600
CONTROL = re.compile(r"^(\w+_tvalid|\w+_tready|csr_(aw|w|ar)ready|csr_(b|r)valid|csr_(b|r)resp\[\d+\])$")


def section(text, title):
    match = re.search(rf"^{re.escape(title)}\n-+\n(.*?)(?=^\S[^\n]*\n-+\n|\Z)", text, re.M | re.S)
    if not match:
        raise ValueError(f"the interface note has no section '{title}'")
    return match.group(1)


def read_interface(path):
    """Minimum reset lengths and the reserved result bits, as the interface note gives them."""
    with open(path) as handle:
        text = handle.read()
    resets = section(text, "Resets")
    lengths = {}
    for name, clock in (("core_rst_n", "core_clk"), ("cfg_rst_n", "cfg_clk")):
        found = re.findall(rf"^{name}\s+(\d+) ``{clock}`` cycles", resets, re.M)
        if len(found) != 1:
            raise ValueError(f"the interface note gives no single minimum length for {name}")
        lengths[name] = int(found[0])
    beat = section(text, "Result beat")
    used = set()
    rows = re.findall(r"^(\d+)(?::(\d+))?\s{2,}\S", beat, re.M)
    if not rows:
        raise ValueError("the interface note's result beat table has no rows")
    for high, low in rows:
        low = high if not low else low
        used.update(range(int(low), int(high) + 1))
    if not re.search(r"Every reserved bit is driven low", beat):
        raise ValueError("the interface note no longer says that reserved result bits are driven")
    return lengths, sorted(set(range(RESULT_WIDTH)) - used)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--simulator", required=True,
                        help="simulator command line, in which {files} stands for the file list written here")
    parser.add_argument("--work", required=True, help="folder for models and the log")
    parser.add_argument("--interface", default=INTERFACE)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args(argv)
    passed = failed = 0

    def item(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        passed += ok
        failed += not ok

    try:
        started = time.time()
        lengths, reserved = read_interface(args.interface)
        netlist = Netlist(args.netlist, "frc")
        outputs = [port for port, direction in netlist.ports.items() if direction == "output"]
        control = sorted(port for port in outputs if CONTROL.match(port))
        missing = [f"result_tdata[{index}]" for index in reserved if f"result_tdata[{index}]" not in outputs]
        if missing or not control:
            raise ValueError(f"the netlist lacks outputs such as {(missing or ['any control output'])[0]}")
        print(f"INFO watching {len(control)} control outputs and {len(reserved)} reserved result_tdata bits; "
              f"core_rst_n low for {lengths['core_rst_n']} core_clk cycles, cfg_rst_n for "
              f"{lengths['cfg_rst_n']} cfg_clk cycles")

        # MODELS AND RUN
        os.makedirs(args.work, exist_ok=True)
        models_path = os.path.abspath(os.path.join(args.work, "cell_models.v"))
        masters = {master for master, _pins in netlist.instances.values()}
        write_models(masters, args.kit, MODEL_PATHS, models_path, CLOCK_TO_Q_NS)
        with open(os.path.join(args.work, "files.f"), "w") as handle:
            handle.write("\n".join([models_path, *MODEL_PATHS, os.path.abspath(args.netlist),
                                    os.path.join(HERE, "reset_tb.sv")]) + "\n")
        mask = sum(1 << index for index in reserved)
        check_from = 2 * lengths["cfg_rst_n"] + 2
        command = shlex.split(args.simulator.replace("{files}", os.path.join(args.work, "files.f"))) + [
            f"+cycles={CYCLES}", f"+period_ns={PERIOD_NS}", f"+core_reset_cycles={lengths['core_rst_n']}",
            f"+cfg_reset_cycles={lengths['cfg_rst_n']}", f"+check_from={check_from}", f"+reserved={mask:064x}"]
        log_path = os.path.join(args.work, "sim.log")
        simulated = time.time()
        try:
            with open(log_path, "w") as log:
                code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                      check=False).returncode
        except subprocess.TimeoutExpired:
            code = None
        with open(log_path) as handle:
            log = handle.read()
        summary = re.search(r"^RESET WATCHED (\d+) bits over (\d+) cycles from cycle (\d+), (\d+) unknown$", log, re.M)
        unknown = re.findall(r"^RESET X (.*)$", log, re.M)
        end = re.search(r"^RESET END (.*)$", log, re.M)
        expected_bits = len(control) + len(reserved)
        if code is None:
            item("reset_x", False, f"time-out after {args.timeout} s, log {log_path}")
        elif summary is None:
            item("reset_x", False, f"exit {code} without a summary, log {log_path}")
        elif int(summary.group(1)) != expected_bits:
            item("reset_x", False, f"the testbench watches {summary.group(1)} bits, the netlist has {expected_bits}")
        else:
            ok = code == 0 and int(summary.group(4)) == 0 and re.search(r"^RESET PASS$", log, re.M) is not None
            item("reset_x", ok,
                 f"{summary.group(1)} bits over {summary.group(2)} cycles from cycle {summary.group(3)}, "
                 f"{summary.group(4)} unknown samples{' such as ' + unknown[0] if unknown else ''}; exit {code}, "
                 f"{time.time() - simulated:.0f} s")
        if end:
            print(f"INFO at the end: {end.group(1)}")
        print(f"run time {time.time() - started:.0f} s")
    except Exception as error:  # a check that cannot run fails
        item("run", False, f"{type(error).__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
