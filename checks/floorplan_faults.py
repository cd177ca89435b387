#!/usr/bin/env python3
"""Edits copies of a placed layout so that each floorplan check must fail, and runs the checks on them."""

import argparse
import functools
import os
import re
import subprocess
import sys
import tempfile

from defread import unescape
from spares import PREFIX, USED_VARIABLE, has_prefix, unspared, used, write_used

HERE = os.path.dirname(os.path.abspath(__file__))
NET_PINS = re.compile(r"^ *- (\S+)((?:\s+\( \S+ \S+ \))*)", re.M)
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
TIE = re.compile(r"^TIE(LO|HI)x")


def component_line(text, pattern):
    match = re.search(rf"^\s*- ({pattern}) (\S+) \+ (?:SOURCE \S+ \+ )?(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$",
                      text, re.M)
    if not match:
        raise RuntimeError(f"no component matching {pattern}")
    return match


def fewer_cells(text):
    """Drops every second standard cell, so the cells take far less of the core."""
    lines = text.splitlines(keepends=True)
    kept, inside, count = [], False, 0
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and line.lstrip().startswith("- ") and "fakeram" not in line and "TAPCELL" not in line:
            count += 1
            if count % 2:
                continue
        kept.append(line)
    return "".join(kept)


def shorter_core(text):
    """Drops the rows of the upper fifth of the core."""
    heights = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)})
    cut = heights[int(len(heights) * 0.8)]
    return "".join(line for line in text.splitlines(keepends=True)
                   if not (line.startswith("ROW ") and int(line.split()[4]) >= cut))


def unmirrored_way0(text):
    match = component_line(text, r"\S*way0\S*")
    line = match.group(0)
    return text.replace(line, line.replace(f") {match.group(6)} ;", ") N ;"), 1)


def cell_at_macro(text):
    macro = component_line(text, r"\S*way1\S*")
    cell = component_line(text, r"_\d+_")
    x, y = int(macro.group(4)) - 300, int(macro.group(5)) + 20000
    line = cell.group(0)
    return text.replace(line, re.sub(r"\( -?\d+ -?\d+ \)", f"( {x} {y} )", line), 1)


def short_row(text):
    """Adds a row piece of ten sites, too short to hold a tap."""
    row = re.search(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO \d+ BY 1 STEP (\d+) 0 ;$", text, re.M)
    line = f"ROW ROW_SHORT {row.group(2)} {row.group(3)} {row.group(4)} {row.group(5)} DO 10 BY 1 STEP {row.group(6)} 0 ;"
    return text.replace(row.group(0), row.group(0) + "\n" + line, 1)


def pin_on_east(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    block = re.search(r"(- direct_tdata\[0\] .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\S+)", text, re.S)
    if not block:
        raise RuntimeError("no placed pin direct_tdata[0]")
    replacement = f"{block.group(1)}{die.group(3)} {block.group(3)}{block.group(4)}W"
    return text[:block.start()] + replacement + text[block.end():]


def broken_chain(text):
    match = re.search(r"^(\s*- \S+ .*?)\( (\S+) SI \) ", text, re.M)
    if not match:
        raise RuntimeError("no net with an SI pin")
    return text[:match.start(2) - 2] + text[match.end():]


def tied_enable(text):
    """Ties one scan flop's SE straight to the scan_in port's net instead of scan_en."""
    match = re.search(r"\( (\S+) SE \) ", text)
    if not match:
        raise RuntimeError("no SE pin")
    text = text[:match.start()] + text[match.end():]
    return re.sub(r"^(\s*- scan_in\[0\] \( PIN scan_in\[0\] \) )", rf"\1( {match.group(1)} SE ) ", text,
                  count=1, flags=re.M)


# SPARE TREATMENT
# Names stay as the DEF spells them, escapes included, so that the text can be edited with them.

def section_span(text, section):
    head = re.search(rf"^{section} (\d+) ;$", text, re.M)
    if not head:
        raise RuntimeError(f"no {section} section")
    return head, text.index(f"\nEND {section}", head.end()) + 1


def add_statements(text, section, statements):
    """Appends statements to a section and counts them in its head."""
    head, end = section_span(text, section)
    body = "".join(f"    {statement}\n" for statement in statements)
    return (text[:head.start()] + f"{section} {int(head.group(1)) + len(statements)} ;" + text[head.end():end]
            + body + text[end:])


def components(text):
    """{name: (master, x, y)} of the placed components."""
    head, end = section_span(text, "COMPONENTS")
    found = re.finditer(r"^ *- (\S+) (\S+) \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                        text[head.end():end], re.M)
    return {match.group(1): (match.group(2), int(match.group(3)), int(match.group(4))) for match in found}


def net_pins(text):
    head, end = section_span(text, "NETS")
    return {match.group(1): re.findall(r"\( (\S+) (\S+) \)", match.group(2))
            for match in NET_PINS.finditer(text, head.end(), end)}


def move_pins(text, moves):
    """Takes each (component, pin) off its net, and puts it on the named net unless that is None."""
    head, end = section_span(text, "NETS")
    body = text[head.end():end]
    for component, pin, net in moves:
        body, count = re.subn(rf" \( {re.escape(component)} {pin} \)", "", body)
        if count != 1:
            raise RuntimeError(f"{component} {pin} is on {count} nets")
        if net is None:
            continue
        connection = f" ( {component} {pin} )"
        body, count = re.subn(rf"^( *- {re.escape(net)})(?= |$)", lambda match: match.group(1) + connection, body,
                              count=1, flags=re.M)
        if not count:
            raise RuntimeError(f"no net {net}")
    return text[:head.end()] + body + text[end:]


def chain_link(text):
    """A functional scan flop between two others of its chain, its name holding the spare prefix where one does.

    Returns the flop, the next flop, the net into the flop's SI and the flop's place."""
    placed = components(text)
    nets = net_pins(text)
    pin_net = {(component, pin): net for net, pins in nets.items() for component, pin in pins}

    def scan_flop(name):
        return name in placed and SCAN_FLOP.match(placed[name][0]) and not has_prefix(name)

    found = []
    for name, (master, x, y) in placed.items():
        if not master.startswith("SDFHx1_") or has_prefix(name):
            continue
        output, scan_input = pin_net.get((name, "QN")), pin_net.get((name, "SI"))
        if output is None or scan_input is None:
            continue
        following = [component for component, pin in nets[output] if pin == "SI" and scan_flop(component)]
        feeding = [component for component, pin in nets[scan_input] if pin == "QN" and scan_flop(component)]
        if len(following) == 1 and len(feeding) == 1:
            found.append((PREFIX not in name, name, following[0], scan_input, x, y))
    if not found:
        raise RuntimeError("no scan flop between two others of its chain")
    _, name, following, scan_input, x, y = min(found)
    return name, following, scan_input, (x, y)


@functools.lru_cache(maxsize=1)
def functional_flop_as_spare(text):
    """A functional flop is taken out of its chain with SI and SE on a tie, as a spare flop is."""
    flop, following, scan_input, (x, y) = chain_link(text)
    text = move_pins(text, [(following, "SI", scan_input), (flop, "SI", None), (flop, "SE", None)])
    text = add_statements(text, "COMPONENTS", [f"- fault_tie TIELOx1_ASAP7_75t_L + PLACED ( {x} {y} ) N ;"])
    text = add_statements(text, "NETS",
                          [f"- fault_tie_net ( fault_tie L ) ( {flop} SI ) ( {flop} SE ) + USE SIGNAL ;"])
    return text, f"{unescape(flop)} out of its chain, SI and SE on fault_tie"


def functional_flop_without_scan(text):
    """A functional scan flop becomes its plain twin and leaves its chain."""
    flop, following, scan_input, _ = chain_link(text)
    text = move_pins(text, [(following, "SI", scan_input), (flop, "SI", None), (flop, "SE", None)])
    text, count = re.subn(rf"^( *- {re.escape(flop)} )SDFHx1_", r"\1DFFHQNx1_", text, count=1, flags=re.M)
    if not count:
        raise RuntimeError(f"no component {flop}")
    return text, f"{unescape(flop)} made a DFFHQNx1 out of its chain"


@functools.lru_cache(maxsize=1)
def renamed_spare(text):
    """A spare flop under a name without the spare prefix, or one added so where the layout has none.

    A spare that the used-spares list names is functional and is not taken."""
    spare = next((name for name, (master, _, _) in components(text).items()
                  if has_prefix(name) and SCAN_FLOP.match(master) and unescape(name) not in used()), None)
    if spare:
        text = re.sub(rf"(?<=[-(] ){re.escape(spare)}(?= )", unspared(spare), text)
        return text, f"{spare} renamed {unspared(spare)}"
    x, y = next((x, y) for master, x, y in components(text).values() if SCAN_FLOP.match(master))
    text = add_statements(text, "COMPONENTS", [f"- west_0_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( {x} {y} ) N ;",
                                               f"- west_0_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( {x} {y} ) N ;"])
    pins = " ".join(f"( west_0_SDFHx1_0 {pin} )" for pin in ("CLK", "D", "SE", "SI"))
    text = add_statements(text, "NETS", [f"- west_0_tie_0 ( west_0_tie_0 L ) {pins} + USE SIGNAL ;"])
    return text, "no spare flop in the layout, west_0_SDFHx1_0 added with its inputs on a tie"


@functools.lru_cache(maxsize=2)
def listed_flop_on_ties(text, listed=None):
    """The listed spare flop goes back on a tie: the chain steps over it, and its SI and SE are tied.

    The list is $SPARES_USED unless another is given."""
    listed = used() if listed is None else listed
    placed = components(text)
    flops = sorted(name for name, (master, _, _) in placed.items()
                   if SCAN_FLOP.match(master) and unescape(name) in listed)
    if not flops:
        raise RuntimeError(f"the used-spares list names no scan flop of the layout ({len(listed)} names)")
    flop = flops[0]
    nets = net_pins(text)
    pin_net = {(component, pin): net for net, pins in nets.items() for component, pin in pins}
    scan_input, output = pin_net.get((flop, "SI")), pin_net.get((flop, "QN"))
    if scan_input is None or output is None:
        raise RuntimeError(f"{flop} has no SI or no QN net")
    following = [(component, pin) for component, pin in nets[output] if component in placed and
                 (pin == "SI" and SCAN_FLOP.match(placed[component][0]) or
                  pin == "D" and LATCH.match(placed[component][0]))]
    if not following:
        raise RuntimeError(f"the QN of {flop} feeds no SI or latch directly")
    text = move_pins(text, [(component, pin, scan_input) for component, pin in following]
                     + [(flop, "SI", None), (flop, "SE", None)])
    _master, x, y = placed[flop]
    text = add_statements(text, "COMPONENTS", [f"- fault_tie TIELOx1_ASAP7_75t_L + PLACED ( {x} {y} ) N ;"])
    text = add_statements(text, "NETS",
                          [f"- fault_tie_net ( fault_tie L ) ( {flop} SI ) ( {flop} SE ) + USE SIGNAL ;"])
    return text, f"{unescape(flop)} out of its chain, SI and SE on fault_tie, still listed"


# MADE USED SPARE
# Without an ECO's list, a functional flop is renamed with the spare prefix and listed, so that the
# listed faults have a used spare to work on.

def rename_component(text, old, new):
    """The component renamed in COMPONENTS and on every net pin, with the DEF's escapes kept."""
    head, end = section_span(text, "COMPONENTS")
    body, count = re.subn(rf"^( *- ){re.escape(old)}(?= )", lambda match: match.group(1) + new,
                          text[head.end():end], flags=re.M)
    if count != 1:
        raise RuntimeError(f"{count} components named {old}")
    text = text[:head.end()] + body + text[end:]
    text, pins = re.subn(rf"(?<=\( ){re.escape(old)}(?= )", lambda _match: new, text)
    if not pins:
        raise RuntimeError(f"{old} is on no net")
    return text


def clock_source(text, flop):
    """What drives the flop's CLK net: a port, a clock gate or a buffer, never a tie."""
    placed = components(text)
    net, pins = next(((net, pins) for net, pins in net_pins(text).items() if (flop, "CLK") in pins), (None, []))
    sources = [f"port {pin}" if component == "PIN" else component for component, pin in pins
               if component == "PIN" or pin in ("Y", "GCLK") and component in placed
               and not TIE.match(placed[component][0])]
    if not sources:
        raise RuntimeError(f"{unescape(flop)} is not clocked (CLK on {net or 'no net'})")
    return sources[0]


@functools.lru_cache(maxsize=1)
def made_used_spare(text):
    """A copy in which a functional flop, stitched between two others of its chain and clocked, takes the spare
    prefix. Returns the copy, the new name as the DEF spells it and a note."""
    flop, _following, _scan_input, _place = chain_link(text)
    source = clock_source(text, flop)
    name = PREFIX + flop
    return rename_component(text, flop, name), name, f"{unescape(flop)} renamed {unescape(name)}, clocked from " \
        f"{unescape(source)}"


def tied_spare_flop(text):
    """The first spare scan flop in name order whose SI and SE are on a net that a tie cell drives."""
    placed = components(text)
    tied = set()
    for _net, pins in net_pins(text).items():
        if any(component in placed and TIE.match(placed[component][0]) for component, _pin in pins):
            tied.update(pins)
    found = sorted(name for name, (master, _, _) in placed.items()
                   if has_prefix(name) and SCAN_FLOP.match(master) and {(name, "SI"), (name, "SE")} <= tied)
    if not found:
        raise RuntimeError("no spare scan flop with SI and SE on a tie")
    return found[0]


def track_on_m8(text):
    return re.sub(r"^(TRACKS X .*LAYER M7 ;)$", r"\1\nTRACKS X 116 DO 100 STEP 80 LAYER M8 ;", text, count=1,
                  flags=re.M)


def wide_straps(layer):
    def edit(text):
        def widen(match):
            return f"{match.group(1)} {layer} 5000"
        return re.sub(rf"(ROUTED|NEW) {layer} \d+", widen, text)
    edit.__name__ = f"wide_{layer.lower()}_straps"
    return edit


MUTANTS = [
    ("utilization", "floorplan", fewer_cells),
    ("aspect", "floorplan", shorter_core),
    ("macros", "placed", unmirrored_way0),
    ("keepouts", "placed", cell_at_macro),
    ("keepouts", "placed", short_row),
    ("pins", "placed", pin_on_east),
    ("chains", "placed", broken_chain),
    ("chains", "placed", functional_flop_as_spare, r"scan flops in no chain, such as (?!spare_)"),
    ("chains", "placed", functional_flop_without_scan, r"flops without scan, such as (?!spare_)"),
    ("chains", "placed", renamed_spare, r"scan flops in no chain, such as (?!spare_)"),
    ("scan_enable", "placed", tied_enable),
    ("scan_enable", "placed", functional_flop_as_spare, r"SE comes from fault_tie "),
    ("scan_enable", "placed", renamed_spare, r"such as (?!spare_)\S+/SE comes from "),
    ("layers", "placed", track_on_m8),
    ("strap_share_M6", "placed", wide_straps("M6")),
    ("strap_share_M7", "placed", wide_straps("M7")),
]

# The listed spare flop is functional, so the checks must fail when it is back on its ties. With an
# ECO's list they edit its flop, and without one the flop that the fault set renamed and listed.
LISTED_MUTANTS = [
    ("chains", "placed", listed_flop_on_ties, r"scan flops in no chain, such as spare_"),
    ("scan_enable", "placed", listed_flop_on_ties, r"such as spare_\S+/SE comes from fault_tie "),
]


def run_check(placed, floorplan, settings, listing=None):
    environment = dict(os.environ, **({USED_VARIABLE: listing} if listing else {}))
    result = subprocess.run([sys.executable, os.path.join(HERE, "floorplan_check.py"), "--placed", placed,
                             "--floorplan", floorplan, "--settings", settings],
                            capture_output=True, text=True, check=False, env=environment)
    return result.returncode, result.stdout + result.stderr


def last_line(output):
    return output.strip().splitlines()[-1] if output.strip() else "no output"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args(argv)
    with open(args.placed) as handle:
        placed_text = handle.read()
    with open(args.floorplan) as handle:
        floorplan_text = handle.read()
    passed = failed = 0

    def item(name, ok, detail):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        passed += ok
        failed += not ok

    with tempfile.TemporaryDirectory() as folder:
        def mutant(check, target, edit, reason=None, base=placed_text, listing=None, label=None):
            label = label or f"{check}_{edit.__name__}"
            placed, floorplan = args.placed, args.floorplan
            try:
                path = os.path.join(folder, f"{label}.def")
                edited = edit(base if target == "placed" else floorplan_text)
                edited, note = edited if isinstance(edited, tuple) else (edited, "")
                with open(path, "w") as handle:
                    handle.write(edited)
                placed, floorplan = (path, floorplan) if target == "placed" else (placed, path)
                code, output = run_check(placed, floorplan, args.settings, listing)
                failed_line = re.search(rf"^FAIL {check}:.*$", output, re.M)
                # Where a reason is given, the item must fail for it and not for a side effect of the edit.
                caught = code == 1 and failed_line is not None and \
                    (not reason or re.search(reason, failed_line.group(0)) is not None)
                detail = failed_line.group(0) if failed_line else last_line(output)
                detail += f" ({note})" if note else ""
                os.remove(path)
            except Exception as error:
                caught, detail = False, f"{type(error).__name__}: {error}"
            item(f"mutant_{label}", caught, detail)

        for check, target, edit, *reason in MUTANTS:
            mutant(check, target, edit, *reason)

        if used():
            for check, target, edit, reason in LISTED_MUTANTS:
                mutant(check, target, edit, reason)
        else:
            print("INFO no used-spares list ($SPARES_USED unset), so a functional flop is made a used spare "
                  "in a copy, with a list of its own")
            made = None
            try:
                made_text, made_name, note = made_used_spare(placed_text)
                listed = frozenset({unescape(made_name)})
                made_list = write_used(os.path.join(folder, "made_used.txt"), listed, note)
                made_path = os.path.join(folder, "made_used_spare.def")
                with open(made_path, "w") as handle:
                    handle.write(made_text)
                code, output = run_check(made_path, args.floorplan, args.settings, made_list)
                os.remove(made_path)
                taken = re.search(r"^PASS chains: .*, 1 of 1 listed spares taken as functional cells$", output, re.M)
                item("mutant_made_used_spare_passes", code == 0 and taken is not None,
                     f"{last_line(output)} with its list ({note})" if code == 0 and taken else
                     f"the copy with its list exits {code}: "
                     f"{re.search(r'^FAIL .*$', output, re.M).group(0) if 'FAIL ' in output else last_line(output)}")
                made = made_text, listed, made_list
            except Exception as error:
                item("mutant_made_used_spare_passes", False, f"{type(error).__name__}: {error}")
            for check, target, edit, reason in LISTED_MUTANTS:
                label = f"{check}_{edit.__name__}"
                if made is None:
                    item(f"mutant_{label}", False, "not made, since the used spare could not be made")
                    continue
                made_text, listed, made_list = made
                mutant(check, target, functools.partial(edit, listed=listed), reason, made_text, made_list, label)

            # A real spare flop, still on its tie, named in a list must fail both items.
            try:
                spare = unescape(tied_spare_flop(placed_text))
                tied_list = write_used(os.path.join(folder, "tied_spare.txt"), [spare], f"{spare} still on its tie")
                code, output = run_check(args.placed, args.floorplan, args.settings, tied_list)
                for check, reason in (("chains", rf"scan flops in no chain, such as {re.escape(spare)}(;|$)"),
                                      ("scan_enable", rf"such as {re.escape(spare)}/SE comes from ")):
                    failed_line = re.search(rf"^FAIL {check}:.*$", output, re.M)
                    caught = code == 1 and failed_line is not None and re.search(reason, failed_line.group(0))
                    item(f"mutant_{check}_tied_spare_listed", bool(caught),
                         f"{failed_line.group(0) if failed_line else last_line(output)} ({spare} listed)")
            except Exception as error:
                item("mutant_tied_spare_listed", False, f"{type(error).__name__}: {error}")

        # The strap measure on its own, from the edited M7 layout.
        wide = os.path.join(folder, "strap_share_M7_wide_m7_straps.def")
        with open(wide, "w") as handle:
            handle.write(wide_straps("M7")(placed_text))
        lef = [line.split("\t", 1)[1] for line in subprocess.run(
            ["tclsh"], input=f"source {{{args.settings}}}\nputs \"tech_lef\\t$tech_lef\"\n",
            capture_output=True, text=True, check=True).stdout.splitlines() if line.startswith("tech_lef")][0]
        result = subprocess.run([sys.executable, os.path.join(HERE, "strap_share.py"), wide, "--lef", lef,
                                 "--layer", "M7"], capture_output=True, text=True, check=False)
        caught = result.returncode == 1 and "FAIL strap_share_M7" in result.stdout
        item("mutant_strap_share_script", caught, result.stdout.strip())
        code, output = run_check(os.path.join(folder, "missing.def"), args.floorplan, args.settings)
        item("mutant_missing_file", code == 1 and "FAIL run:" in output, f"exit {code}")
        code, output = run_check(args.placed, args.floorplan, args.settings, os.path.join(folder, "missing.txt"))
        failed_line = re.search(r"^FAIL run: .*No such file.*$", output, re.M)
        item("mutant_list_missing", code == 1 and failed_line is not None,
             failed_line.group(0) if failed_line else f"exit {code}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
