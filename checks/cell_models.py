"""Simulation models of the cells that a netlist uses, made from the kit's Verilog at run time."""

import glob
import os
import re

SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^`ifdef\s+_udp_def_\w+.*?^primitive\b.*?^endprimitive\s*\n`endif", re.M | re.S)
OUTPUT_BUFFER = re.compile(r"^(\s*)buf\s*\((\s*\w+\s*,\s*int_fwire_IQN?\s*)\)\s*;", re.M)


def own_modules(paths):
    names = {}
    for path in paths:
        with open(path) as handle:
            for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M):
                names[name] = path
    return names


def kit_modules(kit_dir):
    """{module: text} and the primitives of the kit's behavioural cell models."""
    files = sorted(glob.glob(os.path.join(kit_dir, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    files.append(os.path.join(kit_dir, "verilog", "stdcell", "empty.v"))
    modules, primitives = {}, []
    for path in files:
        if not os.path.exists(path):
            raise FileNotFoundError(f"{path}: no cell models")
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
        primitives.extend(match.group(0) for match in PRIMITIVE.finditer(text))
    if not modules:
        raise ValueError(f"{kit_dir}: no cell models found")
    return modules, primitives


def write_models(masters, kit_dir, own_paths, out_path, clock_to_q_ns):
    """Writes a model for every master that no own model covers; returns the module names written.

    The kit only has models for its RVT cells, so each LVT or SLVT master gets
    the RVT module under its own name. Flops and latches get a clock-to-output
    delay: the simulation runs without delays, and a flop behind more buffers
    or a clock gate would otherwise see its neighbour's new value on the same
    edge.
    """
    own = own_modules(own_paths)
    modules, primitives = kit_modules(kit_dir)
    written, missing = [], []
    parts = ["`timescale 1ns/10ps", ""]
    parts.extend(primitives)
    for master in sorted(masters):
        if master in own:
            continue
        match = SUFFIX.match(master)
        source = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if source not in modules:
            missing.append(master)
            continue
        text = re.sub(rf"^module\s+{source}\b", f"module {master}", modules[source], count=1, flags=re.M)
        if re.search(r"\baltos_(dff|latch)", text) and not master.startswith("ICG"):
            text, count = OUTPUT_BUFFER.subn(rf"\1buf #({clock_to_q_ns}) (\2);", text)
            if count != 1:
                raise ValueError(f"{master}: no single output buffer to delay in the kit's model")
        parts.extend(["`celldefine", text, "`endcelldefine", ""])
        written.append(master)
    if missing:
        raise ValueError(f"no model for {len(missing)} masters, such as {', '.join(missing[:5])}")
    os.makedirs(os.path.dirname(out_path) or ".", exist_ok=True)
    with open(out_path, "w") as handle:
        handle.write("\n".join(parts))
    return written
