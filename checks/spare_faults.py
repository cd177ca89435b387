#!/usr/bin/env python3
"""Edits copies of a layout with spare islands so that each item of the spare check must fail, and runs it."""

import argparse
import functools
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

from defread import unescape
from floorplan_faults import chain_link, clock_source, net_pins, tied_spare_flop
from spares import read_used, write_used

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


def island_of(name):
    match = re.match(r"^spare_([a-z]+\d*)_(\d+)_", name)
    return (match.group(1), int(match.group(2))) if match else None


def tie_emptied(text, listed=(), unconnected=False):
    """Every spare input on one tie net moves onto another tie net of the same island, so that tie drives no
    spare input while every input stays tied. The island is the first with two tie nets and no listed
    spare. With unconnected the emptied net goes as well, and the tie is left on no net."""
    used_islands = {island_of(name) for name in listed}
    ties = defaultdict(list)
    for net, pins in net_pins(text).items():
        for component, pin in pins:
            if re.match(r"^spare_\S+_tie_\d+$", component):
                ties[island_of(component)].append((component, pin, net, [entry for entry in pins
                                                                        if entry[0] != component]))
    island = next((island for island in sorted(ties) if island not in used_islands and len(ties[island]) > 1), None)
    if island is None:
        raise RuntimeError("no island without listed spares has two tie nets")
    (tie, tie_pin, emptied, moved), (_other, _other_pin, kept, _loads) = sorted(ties[island])[:2]
    if not moved:
        raise RuntimeError(f"tie net {emptied} already reaches no spare input")

    def edit(body):
        found = {}
        for net in (emptied, kept):
            found[net] = re.compile(rf"^( *- {re.escape(net)})((?:\s+\( \S+ \S+ \))*)", re.M).search(body)
            if not found[net]:
                raise RuntimeError(f"no net {net}")
        pieces = {kept: (found[kept].start(2), found[kept].end(2),
                         found[kept].group(2) + "".join(f" ( {component} {pin} )" for component, pin in moved))}
        if unconnected:
            end = body.index(";", found[emptied].end()) + 1
            pieces[emptied] = (found[emptied].start(), end + (body[end:end + 1] == "\n"), "")
        else:
            pieces[emptied] = (found[emptied].start(2), found[emptied].end(2), f" ( {tie} {tie_pin} )")
        for start, end, replacement in sorted(pieces.values(), reverse=True):
            body = body[:start] + replacement + body[end:]
        return body
    note = f"{len(moved)} spare inputs of {emptied} moved onto {kept}" + \
        (f", {emptied} removed" if unconnected else f", {tie} left alone on {emptied}")
    return edit_section(text, "NETS", edit), tie, note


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


def flop_into_spare(text):
    """A functional scan flop, stitched between two others of its chain and clocked, takes the place of the first
    spare flop: the spare leaves its tie and takes every net of the flop, whose own component goes. This is
    the edit of a metal-only ECO that uses a spare flop. Returns the copy, the spare and a note."""
    flop, _following, _scan_input, _place = chain_link(text)
    source = clock_source(text, flop)
    spare = next((match.group(1) for match in spares(text) if match.group(4) == "SDFHx1"), None)
    if spare is None:
        raise RuntimeError("no spare SDFHx1")

    def nets(body):
        body, count = re.subn(rf" ?\( {re.escape(spare)} \w+ \)", "", body)
        if not count:
            raise RuntimeError(f"{spare} is on no net")
        body, count = re.subn(rf"(?<=\( ){re.escape(flop)}(?= \w+ \))", spare, body)
        if not count:
            raise RuntimeError(f"{flop} is on no net")
        return body

    def components(body):
        body, count = re.subn(rf"^ *- {re.escape(flop)} [^\n]*\n", "", body, flags=re.M)
        if count != 1:
            raise RuntimeError(f"{count} components named {flop}")
        return body

    text = edit_section(edit_section(text, "NETS", nets), "COMPONENTS", components)
    return text, spare, f"{unescape(flop)} moved onto {spare}, clocked from {unescape(source)}"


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

        # The edits that need an unused spare pass over the listed ones. The tie is emptied in an island
        # without listed spares, where every tie must reach a spare input.
        listed = read_used(args.used) if args.used else set()
        faults = [("island_taken_out", "islands", island_taken_out, None),
                  ("input_open", "ties", functools.partial(input_open, listed=listed), None),
                  ("flop_on_clock", "ties", functools.partial(flop_on_clock, listed=listed), None),
                  ("tie_net_emptied", "ties", functools.partial(tie_emptied, listed=listed), None),
                  ("tie_unconnected", "ties", functools.partial(tie_emptied, listed=listed, unconnected=True), None),
                  ("output_loaded", "outputs", functools.partial(output_loaded, listed=listed), None),
                  ("resized", "islands", resized, None),
                  ("not_fixed", "islands", not_fixed, None),
                  ("share_exceeded", "area", None, "share_exceeded"),
                  ("cell_in_no_region", "reach", cell_in_no_region, None),
                  ("name_unparsed", "islands", name_unparsed, None),
                  ("truncated_def", "run", truncated, None),
                  ("reach_unset", "run", None, "reach_unset"),
                  ("missing_def", "run", None, None)]
        reasons = {"tie_net_emptied": r"spare_\S+_tie_\d+ drives no spare input \(on spare_\S+\)",
                   "tie_unconnected": r"spare_\S+_tie_\d+ drives no spare input \(on no net\)"}

        # USED SPARE
        # The faults of the list start from the ECO's layout and list. Without one, a functional flop takes
        # a spare flop's place in a copy, which must pass with a list of its own, and they start there.
        base_layout, base_text, base_used, base_good = args.layout, text, args.used, good
        lists = {}
        if not args.used:
            print("INFO no used-spares list given (--used), so a functional flop takes a spare flop's place in a copy, "
                  "with a list of its own", flush=True)
            base_text, spare, made_note = flop_into_spare(text)
            base_layout = os.path.join(folder, "made_used_spare.def")
            with open(base_layout, "w") as handle:
                handle.write(base_text)
            base_used = write_used(os.path.join(folder, "made_used.txt"), [spare], made_note)
            code, output = run_check(base_layout, args.settings, base_used)
            base_good = verdicts(output)
            failing = sorted(name for name, verdict in base_good.items() if verdict == "FAIL")
            made_ok = code == 0 and not failing and base_good.get("used") == "PASS"
            item("fault_spares_made_used_spare_passes", made_ok,
                 f"{line_of(output, 'used')} ({made_note})" if made_ok
                 else f"exit {code}, failing {', '.join(failing) or 'nothing'} ({made_note})")
            tied = unescape(tied_spare_flop(text))
            lists["tied_spare_listed"] = [tied]
            reasons["tied_spare_listed"] = rf"{re.escape(tied)} has every input on its tie"
            faults.append(("tied_spare_listed", "used", None, None))
        names = sorted(read_used(base_used))
        if not names:
            raise RuntimeError(f"{base_used} names no spare, so its faults cannot be made")
        dropped = names[0]
        foreign = functional_instance(base_text)
        lists["used_unlisted"] = [name for name in names if name != dropped]
        lists["listed_not_spare"] = names + [foreign]
        lists["list_unreadable"] = names + [f"{foreign} {dropped}"]
        reasons.update(used_unlisted=rf"{re.escape(dropped)}/\w+ is on (?!spare_\w+_tied_)",
                       listed_output_open=rf"{re.escape(dropped)} drives no functional pin",
                       listed_not_spare=rf"{re.escape(foreign)} is not a spare instance",
                       list_unreadable=r"not one instance name", list_missing=r"No such file")
        on_list = ["used_unlisted", "listed_output_open", "listed_not_spare", "list_unreadable", "list_missing"]
        faults += [("used_unlisted", "ties", None, None),
                   ("listed_output_open", "used", output_off(dropped), None),
                   ("listed_not_spare", "used", None, None),
                   ("list_unreadable", "run", None, None),
                   ("list_missing", "run", None, None)]
        for label, body in lists.items():
            with open(os.path.join(folder, f"{label}.txt"), "w") as handle:
                handle.write("".join(f"{name}\n" for name in body))

        for label, target, edit, settings_copy in faults:
            try:
                layout, settings, used, source, reference = args.layout, args.settings, args.used, text, good
                if label in on_list:
                    layout, used, source, reference = base_layout, base_used, base_text, base_good
                elif label == "tied_spare_listed":
                    reference = base_good
                if label in lists:
                    used = os.path.join(folder, f"{label}.txt")
                elif label == "list_missing":
                    used = os.path.join(folder, "missing.txt")
                if settings_copy:
                    settings = os.path.join(folder, f"{settings_copy}.tcl")
                    if not os.path.exists(settings):
                        raise RuntimeError(f"no settings copy for {label}: the good input has no passing area line")
                note = ""
                if edit:
                    layout = os.path.join(folder, f"{label}.def")
                    edited = edit(source)
                    edited, _, note = edited if isinstance(edited, tuple) else (edited, None, "")
                    with open(layout, "w") as handle:
                        handle.write(edited)
                elif label == "missing_def":
                    layout = os.path.join(folder, "missing.def")
                code, output = run_check(layout, settings, used)
                if edit:
                    os.remove(layout)
                note = f" ({note})" if note else ""
                clean = reference.get(target) == "PASS" if target != "run" else "run" not in reference
                caught = code == 1 and verdicts(output).get(target) == "FAIL"
                # Where a reason is given, the item must fail for it and not for a side effect of the edit.
                if caught and label in reasons and not re.search(reasons[label], line_of(output, target)):
                    item(f"fault_spares_{label}", False, f"fails for another reason: {line_of(output, target)}{note}")
                    continue
                others = sorted(name for name, verdict in verdicts(output).items() if verdict == "FAIL" and name != target)
                also = f" (also failing: {', '.join(others)})" if others else ""
                item(f"fault_spares_{label}", clean and caught,
                     f"{line_of(output, target)}{also}{note}" if clean and caught else
                     f"good input {'passes' if clean else 'fails'} {target}, edited input exit {code} with "
                     f"{target} {verdicts(output).get(target, 'not reported')}{note}")
            except Exception as error:  # a fault that cannot be made fails
                item(f"fault_spares_{label}", False, f"{type(error).__name__}: {error}")
        if base_layout != args.layout:
            os.remove(base_layout)
    except Exception as error:
        item("run", False, f"{type(error).__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
