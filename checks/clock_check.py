#!/usr/bin/env python3
"""Holds the clock arrival table of the final layout to the plan's clock tree limits."""

import argparse
import os
import re
import sys
from statistics import mean

from spares import is_spare, used_note

HERE = os.path.dirname(os.path.abspath(__file__))
PLAN = os.path.join(os.path.dirname(HERE), "doc", "plan.rst")
CLOCKS = ("core_clk", "cfg_clk")
KINDS = ("flop", "latch", "macro")
SIDES = ("-", "in", "out", "both")


def section(text, title):
    match = re.search(rf"^{re.escape(title)}\n-+\n(.*?)(?=^\S[^\n]*\n-+\n|\Z)", text, re.M | re.S)
    if not match:
        raise ValueError(f"the plan has no section '{title}'")
    return " ".join(match.group(1).split())


def one_number(text, pattern, what):
    found = re.findall(pattern, text)
    if len(found) != 1:
        raise ValueError(f"the plan gives {len(found)} values for the {what}, not one")
    return float(found[0])


def read_limits(path):
    """The clock limits as the plan states them, in ps."""
    with open(path) as handle:
        text = handle.read()
    clocks = section(text, "Clocks, resets and scan")
    budgets = section(text, "Port budgets")
    return dict(
        skew=one_number(clocks, r"skew at most (\d+(?:\.\d+)?) ps", "skew"),
        insertion=one_number(clocks, r"insertion delay at most (\d+(?:\.\d+)?) ps", "insertion delay"),
        balance=one_number(clocks, r"within (\d+(?:\.\d+)?) ps of each other", "balance of the two clocks"),
        port=one_number(budgets, r"Port registers must arrive within \d+% of the period \((\d+(?:\.\d+)?) ps\)",
                        "port register spread"),
    )


def instance_of(pin):
    return pin.rpartition("/")[0] or pin


def read_table(path):
    """The table's rows, and apart from them the clock pins of spare flops, whose clock is tied.

    A spare that the used-spares list names is a functional register and stays among the rows."""
    rows = []
    spares = []
    ended = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("# end "):
                ended = int(line.split()[2])
                continue
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6 or words[1] not in KINDS or words[2] not in SIDES:
                raise ValueError(f"{path}:{number}: unreadable line")
            clock, kind, side, early, late, pin = words
            if is_spare(instance_of(pin)):
                spares.append(pin)
                continue
            if early == "-" or late == "-":
                raise ValueError(f"{path}:{number}: no arrival at {pin}")
            rows.append(dict(clock=clock, kind=kind, side=side, early=float(early), late=float(late), pin=pin,
                             arrival=(float(early) + float(late)) / 2))
    if ended is None or ended != len(rows) + len(spares):
        raise ValueError(f"{path}: the table is cut short ({len(rows) + len(spares)} rows, end line {ended})")
    return rows, spares


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="clock arrival table from clock_arrival.tcl")
    parser.add_argument("--plan", default=PLAN)
    args = parser.parse_args(argv)
    passed = failed = 0

    def item(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        passed += ok
        failed += not ok

    try:
        limits = read_limits(args.plan)
        rows, spares = read_table(args.table)
        unclocked = [row["pin"] for row in rows if row["clock"] not in CLOCKS]
        item("clocked", not unclocked, f"{len(rows)} register and macro clock pins, each on one clock, "
             f"{len(spares)} spare flops left out{used_note(instance_of(row['pin']) for row in rows)}"
             if not unclocked else f"{len(unclocked)} pins on no or several clocks, such as {unclocked[0]}")

        # PER CLOCK
        # Statistics take the arrival midway between early and late, over the flops of the clock.
        means = {}
        for clock in CLOCKS:
            flops = [row for row in rows if row["clock"] == clock and row["kind"] == "flop"]
            if not flops:
                item(f"{clock}_tree", False, "no flops on this clock")
                continue
            arrivals = [row["arrival"] for row in flops]
            low, high = min(arrivals), max(arrivals)
            means[clock] = mean(arrivals)
            latest = max(row["late"] for row in flops)
            macros = [row["arrival"] for row in rows if row["clock"] == clock and row["kind"] == "macro"]
            macro_text = f", macros {min(macros):.1f} to {max(macros):.1f}" if macros else ""
            print(f"INFO {clock}: {len(flops)} flops, arrival min {low:.1f} max {high:.1f} "
                  f"mean {means[clock]:.1f} ps, latest late arrival {latest:.1f} ps{macro_text}")
            item(f"{clock}_skew", high - low <= limits["skew"],
                 f"{high - low:.1f} ps over {len(flops)} flops, limit {limits['skew']:.0f}")
            item(f"{clock}_insertion", high <= limits["insertion"],
                 f"at most {high:.1f} ps, mean {means[clock]:.1f}, limit {limits['insertion']:.0f}")

            # PORT REGISTERS
            ports = [row for row in rows if row["clock"] == clock and row["side"] != "-"]
            if not ports:
                item(f"{clock}_port_registers", False, "no port registers found")
                continue
            worst = max(ports, key=lambda row: abs(row["arrival"] - means[clock]))
            spread = abs(worst["arrival"] - means[clock])
            item(f"{clock}_port_registers", spread <= limits["port"],
                 f"{len(ports)} port registers within {spread:.1f} ps of the mean (worst {worst['pin']}), "
                 f"limit {limits['port']:.0f}")

        # BALANCE
        if len(means) == len(CLOCKS):
            difference = means["core_clk"] - means["cfg_clk"]
            item("clock_balance", abs(difference) <= limits["balance"],
                 f"core_clk mean {means['core_clk']:.1f} ps, cfg_clk mean {means['cfg_clk']:.1f} ps, "
                 f"difference {difference:+.1f}, limit {limits['balance']:.0f}")
        else:
            item("clock_balance", False, "a clock has no flops")
    except Exception as error:  # a check that cannot run fails
        item("run", False, f"{type(error).__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
