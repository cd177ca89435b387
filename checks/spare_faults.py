#!/usr/bin/env python3
"""Edits copies of a layout with spare islands so that each item of the spare check must fail, and runs it."""

import argparse
import functools
import os
import re
import shutil
import subprocess
import sys

from spares import read_used

HERE = os.path.dirname(os.path.abspath(__file__))
SPARE = re.compile(r"^\s*- (spare_([a-z]+\d*)_(\d+)_(\w+?)_(\d+)) (\S+) .*$", re.M)
SWAPS = [("NOR2x1", "NOR2x2"), ("NAND2x1", "NAND2x2"), ("INVx2", "INVx3"), ("BUFx4", "BUFx3")]


def run_check(layout, settings, used=None):
    result = subprocess.run([sys.executable, os.path.join(HERE, "spare_check.py"), "--def", layout,
                             "--settings", settings, *(["--used", used] if used else [])],
                            capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def verdicts(output):
    return {name: verdict for verdict, name in re.findall(r"^(PASS|FAIL) (\w+):", output, re.M)}


def line_of(output, name):
    return next((line for line in output.splitlines() if re.match(rf"^(PASS|FAIL) {name}:", line)), "no such item")


# DEF SECTIONS

def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, re.M)
    end = re.search(rf"^END {name}$", text, re.M)
    if not start or not end:
        raise RuntimeError(f"no {name} section")
    return start.end(), end.start()


def edit_section(text, name, edit):
    """The text with one section replaced by edit(section text), and its count set anew."""
    start, end = section(text, name)
    body = edit(text[start:end])
    count = len(re.findall(r"^\s*- ", body, re.M))
    head = re.sub(rf"^{name} \d+ ;$", f"{name} {count} ;", text[:start], count=1, flags=re.M)
    return head + body + text[end:]


def spares(text):
    start, end = section(text, "COMPONENTS")
    found = list(SPARE.finditer(text, start, end))
    if not found:
        raise RuntimeError("the layout has no spare cells")
    return found


# EDITS

def island_taken_out(text):
    """Island 0 of the first region goes, with its tie nets, so its region has a gap or no island."""
    first = spares(text)[0]
    prefix = re.escape(f"spare_{first.group(2)}_0_")
    text = edit_section(text, "COMPONENTS",
                        lambda body: re.sub(rf"^\s*- {prefix}\S+ [^\n]*\n", "", body, flags=re.M))
    text = edit_section(text, "NETS",
                        lambda body: re.sub(rf"^\s*- {prefix}\S+ .*?;[ \t]*\n", "", body, flags=re.M | re.S))
    return edit_section(text, "NETS", lambda body: re.sub(rf"\( {prefix}\S+ \S+ \) ?", "", body))


def unlisted_flop_clock(body, listed):
    """The first CLK pin of a spare flop that the used-spares list does not name."""
    return next((match for match in re.finditer(r"\( (spare_\S+_SDFHx1_\d+) CLK \) ?", body)
                 if match.group(1) not in listed), None)


def input_open(text, listed=()):
    """The spare flop's clock pin comes off its tie net."""
    def edit(body):
        spare = unlisted_flop_clock(body, listed)
        if not spare:
            raise RuntimeError("no spare flop CLK pin on a net")
        return body[:spare.start()] + body[spare.end():]
    return edit_section(text, "NETS", edit)


def flop_on_clock(text, listed=()):
    """The spare flop's clock pin moves from its tie net onto the clock net of a functional flop."""
    def edit(body):
        clock = re.search(r"\( _\d+_ CLK \)|\( u_\S+ CLK \)", body)
        spare = unlisted_flop_clock(body, listed)
        if not clock or not spare:
            raise RuntimeError("no functional or no spare CLK pin on a net")
        pin = spare.group(0).strip()
        body = body[:spare.start()] + body[spare.end():]
        clock = re.search(r"\( _\d+_ CLK \)|\( u_\S+ CLK \)", body)
        return body[:clock.end()] + f" {pin}" + body[clock.end():]
    return edit_section(text, "NETS", edit)


def output_loaded(text, listed=()):
    """A functional inverter input moves onto a new net driven by a spare inverter."""
    spare = next((match.group(1) for match in spares(text)
                  if match.group(4).startswith("INV") and match.group(1) not in listed), None)
    if spare is None:
        raise RuntimeError("no spare inverter")

    def edit(body):
        load = re.search(r"\( (_\d+_) A \) ?", body)
        if not load:
            raise RuntimeError("no functional A pin on a net")
        pin = f"( {load.group(1)} A )"
        body = body[:load.start()] + body[load.end():]
        driven = re.search(rf"\( {re.escape(spare)} Y \)", body)
        if driven:
            return body[:driven.end()] + f" {pin}" + body[driven.end():]
        return body + f"    - spare_fault_load ( {spare} Y ) {pin} + USE SIGNAL ;\n"
    return edit_section(text, "NETS", edit)


def resized(text):
    for match in spares(text):
        for old, new in SWAPS:
            if match.group(6) == f"{old}_ASAP7_75t_L":
                line = match.group(0)
                return text.replace(line, line.replace(f" {old}_ASAP7_75t_L ", f" {new}_ASAP7_75t_L ", 1), 1)
    raise RuntimeError(f"no spare of {', '.join(old for old, _new in SWAPS)}")


def not_fixed(text):
    match = next((match for match in spares(text) if match.group(4).startswith("SDF")), spares(text)[0])
    line = match.group(0)
    if "+ FIXED (" not in line:
        raise RuntimeError(f"{match.group(1)} is not FIXED in the input")
    return text.replace(line, line.replace("+ FIXED (", "+ PLACED (", 1), 1)


def cell_in_no_region(text):
    """A functional cell moves onto the first memory, where no region reaches."""
    start, end = section(text, "COMPONENTS")
    memory = re.compile(r"^\s*- \S+ fakeram\S* .*?\( (-?\d+) (-?\d+) \)", re.M).search(text, start, end)
    cell = re.compile(r"^\s*- _\d+_ \S+ .*?PLACED \( (-?\d+) (-?\d+) \) \S+ ;$", re.M).search(text, start, end)
    if not memory or not cell:
        raise RuntimeError("no memory or no placed functional cell")
    x, y = int(memory.group(1)) + 5000, int(memory.group(2)) + 20000
    line = cell.group(0)
    moved = line[:cell.start(1) - cell.start()] + f"{x} {y}" + line[cell.end(2) - cell.start():]
    return text.replace(line, moved, 1)


def name_unparsed(text):
    """One spare gate's name loses its index, in its component and on its nets."""
    match = next(match for match in spares(text) if match.group(4) != "tie")
    old, new = match.group(1), match.group(1).rsplit("_", 1)[0]
    return re.sub(rf"(?<=[ (]){re.escape(old)}(?= )", new, text)


def truncated(text):
    return text[:len(text) // 2]


# USED SPARES

def output_off(name):
    """The listed spare's output pin comes off its net, so it drives nothing."""
    def edit(text):
        def cut(body):
            changed, count = re.subn(rf"\( {re.escape(name)} (Y|QN) \) ?", "", body, count=1)
            if not count:
                raise RuntimeError(f"{name} has no output on a net")
            return changed
        return edit_section(text, "NETS", cut)
    return edit


def functional_instance(text):
    start, end = section(text, "COMPONENTS")
    match = re.compile(r"^\s*- (_\d+_) ", re.M).search(text, start, end)
    if not match:
        raise RuntimeError("no functional instance")
    return match.group(1)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF with spare islands")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--work", required=True)
    parser.add_argument("--used", metavar="FILE", help="the ECO's list of used spares")
    args = parser.parse_args(argv)
    folder = os.path.join(args.work, "faults_spares")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    passed = failed = 0

    def item(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        passed += ok
        failed += not ok

    # A fault counts when its item passes on the good input and fails on the edited one.
    try:
        good_code, good_output = run_check(args.layout, args.settings, args.used)
        good = verdicts(good_output)
        last = good_output.strip().splitlines()[-1] if good_output.strip() else "no output"
        item("good_input", good_code == 0 and "run" not in good, f"{last} (exit {good_code})")
        with open(args.layout) as handle:
            text = handle.read()

        share = re.search(r"^PASS area: .*?, ([\d.]+)%, limit", good_output, re.M)
        settings_copies = {}
        if share:
            settings_copies["share_exceeded"] = \
                f"source {{{os.path.abspath(args.settings)}}}\nset spare_area_share {float(share.group(1)) / 200:.6f}\n"
        settings_copies["reach_unset"] = f"source {{{os.path.abspath(args.settings)}}}\nunset spare_reach\n"
        for label, body in settings_copies.items():
            with open(os.path.join(folder, f"{label}.tcl"), "w") as handle:
                handle.write(body)

        # The edits that need an unused spare pass over the listed ones.
        listed = read_used(args.used) if args.used else set()
        faults = [("island_taken_out", "islands", island_taken_out, None),
                  ("input_open", "ties", functools.partial(input_open, listed=listed), None),
                  ("flop_on_clock", "ties", functools.partial(flop_on_clock, listed=listed), None),
                  ("output_loaded", "outputs", functools.partial(output_loaded, listed=listed), None),
                  ("resized", "islands", resized, None),
                  ("not_fixed", "islands", not_fixed, None),
                  ("share_exceeded", "area", None, "share_exceeded"),
                  ("cell_in_no_region", "reach", cell_in_no_region, None),
                  ("name_unparsed", "islands", name_unparsed, None),
                  ("truncated_def", "run", truncated, None),
                  ("reach_unset", "run", None, "reach_unset"),
                  ("missing_def", "run", None, None)]

        # LIST COPIES
        # Each fault of the used-spares list runs the check with an edited copy of the list, or with the
        # list and an edited layout, and must fail for the reason given.
        lists, reasons = {}, {}
        if args.used:
            names = sorted(listed)
            if not names:
                raise RuntimeError(f"{args.used} names no spare, so its faults cannot be made")
            dropped = names[0]
            foreign = functional_instance(text)
            lists["used_unlisted"] = [name for name in names if name != dropped]
            lists["listed_not_spare"] = names + [foreign]
            lists["list_unreadable"] = names + [f"{foreign} {dropped}"]
            reasons.update(used_unlisted=rf"{re.escape(dropped)}/\w+ is on (?!spare_\w+_tied_)",
                           listed_output_open=rf"{re.escape(dropped)} drives no functional pin",
                           listed_not_spare=rf"{re.escape(foreign)} is not a spare instance",
                           list_unreadable=r"not one instance name", list_missing=r"No such file")
            faults += [("used_unlisted", "ties", None, None),
                       ("listed_output_open", "used", output_off(dropped), None),
                       ("listed_not_spare", "used", None, None),
                       ("list_unreadable", "run", None, None),
                       ("list_missing", "run", None, None)]
            for label, body in lists.items():
                with open(os.path.join(folder, f"{label}.txt"), "w") as handle:
                    handle.write("".join(f"{name}\n" for name in body))
        else:
            print("INFO no used-spares list given (--used), so its faults are not made")

        for label, target, edit, settings_copy in faults:
            try:
                layout, settings, used = args.layout, args.settings, args.used
                if label in lists:
                    used = os.path.join(folder, f"{label}.txt")
                elif label == "list_missing":
                    used = os.path.join(folder, "missing.txt")
                if settings_copy:
                    settings = os.path.join(folder, f"{settings_copy}.tcl")
                    if not os.path.exists(settings):
                        raise RuntimeError(f"no settings copy for {label}: the good input has no passing area line")
                if edit:
                    layout = os.path.join(folder, f"{label}.def")
                    with open(layout, "w") as handle:
                        handle.write(edit(text))
                elif label == "missing_def":
                    layout = os.path.join(folder, "missing.def")
                code, output = run_check(layout, settings, used)
                if edit:
                    os.remove(layout)
                clean = good.get(target) == "PASS" if target != "run" else "run" not in good
                caught = code == 1 and verdicts(output).get(target) == "FAIL"
                # Where a reason is given, the item must fail for it and not for a side effect of the edit.
                if caught and label in reasons and not re.search(reasons[label], line_of(output, target)):
                    item(f"fault_spares_{label}", False, f"fails for another reason: {line_of(output, target)}")
                    continue
                others = sorted(name for name, verdict in verdicts(output).items() if verdict == "FAIL" and name != target)
                also = f" (also failing: {', '.join(others)})" if others else ""
                item(f"fault_spares_{label}", clean and caught,
                     f"{line_of(output, target)}{also}" if clean and caught else
                     f"good input {'passes' if clean else 'fails'} {target}, edited input exit {code} with "
                     f"{target} {verdicts(output).get(target, 'not reported')}")
            except Exception as error:  # a fault that cannot be made fails
                item(f"fault_spares_{label}", False, f"{type(error).__name__}: {error}")
    except Exception as error:
        item("run", False, f"{type(error).__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
