#!/usr/bin/env python3
import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

BANK_FILES = [
    "rtl/frc_sram.sv",
    "rtl/frc_clock_gate.sv",
    "rtl/frc_bank_queue.sv",
    "rtl/frc_bank_horizon.sv",
    "rtl/frc_bank_results.sv",
    "rtl/frc_bank.sv",
    "sim/icg_cells.sv",
]

BANK_PARAMETERS = {"BANK_INDEX": 5, "BANKS": 6, "QUEUE_DEPTH": 4}

# Each mutant swaps the two assignments of one register in the reset branch and the run branch,
# which is the sign-off's inverted reset condition for that register alone.
MUTANTS = {
    "clear_bypass": ("w_clear_bypass", "'0", "next_clear"),
    "set_bypass": ("w_set_bypass", "'0", "next_set"),
}

# What each copy's bypass registers hold while W holds an op. In the bank both follow w_set and
# w_clear; a mutant's register is cleared outside reset instead.
BYPASS_STATE = {
    "clear_bypass": {"w_set_bypass": "gate.w_set", "w_clear_bypass": "'0"},
    "set_bypass": {"w_set_bypass": "'0", "w_clear_bypass": "gate.w_clear"},
}

# Registers that may differ between the copies while no port shows it. They are equal only at the
# start, and the invariants of the pair say where they must agree.
DATA_REGISTERS = {"w_old", "p_data", "w_set_bypass", "w_clear_bypass", "u_results.age_entry"}
DATA_AT_START = ["w_old", "p_data", "w_set_bypass", "w_clear_bypass", "u_results.age_entry[0]", "u_results.age_entry[1]"]

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$sdff", "$sdffe", "$aldff", "$dlatch"}


def write_mutant(mutant, target):
    register, reset_value, run_value = MUTANTS[mutant]
    text = (ROOT / "rtl/frc_bank.sv").read_text()
    reset_line = f"      {register} <= {reset_value};\n"
    run_line = f"      {register} <= {run_value};\n"
    header = "module frc_bank #("
    for line in (reset_line, run_line, header):
        if text.count(line) != 1:
            sys.exit(f"bank_pair: expected exactly one '{line.strip()}' in rtl/frc_bank.sv")
    text = text.replace(reset_line, "\0").replace(run_line, reset_line).replace("\0", run_line)
    text = text.replace(header, "module frc_bank_mutant #(")
    target.write_text(text)


def bank_netlist(out, sram_cut):
    parameters = " ".join(f"-G {name}={value}" for name, value in BANK_PARAMETERS.items())
    files = " ".join(str(ROOT / name) for name in BANK_FILES)
    netlist = out / "gold.json"
    script = (f"read_slang {files} {sram_cut} --top frc_bank {parameters}; "
              f"hierarchy -top frc_bank; proc; flatten; opt_clean; write_json {netlist}")
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"bank_pair: reading the bank failed\n{run.stdout}{run.stderr}")
    return json.loads(netlist.read_text())["modules"]["frc_bank"]


def register_names(module):
    flop_bits = set()
    for cell in module["cells"].values():
        if cell["type"] in FLOP_TYPES:
            flop_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))

    data_bits = set()
    for name in DATA_REGISTERS:
        if name in module["netnames"]:
            data_bits.update(module["netnames"][name]["bits"])

    # Every net made of register bits alone, except those that carry a data register's bits and the
    # submodule nets that only rename a register or an array.
    registers = []
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = [bit for bit in net["bits"] if isinstance(bit, int)]
        if not bits or not set(bits) <= flop_bits or set(bits) & data_bits:
            continue
        if "." in name and name.rsplit(".", 1)[1] in ("entry", "entry_time", "record_entry", "queued_count", "restart"):
            continue
        registers.append(name)
    return sorted(registers)


def write_pair(module, registers, mutant, ports_only, any_start, target):
    ports = module["ports"]
    inputs = [name for name, port in ports.items() if port["direction"] == "input" and name != "clk"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]

    def width(name):
        bits = len(ports[name]["bits"])
        return f"[{bits - 1}:0] " if bits > 1 else ""

    parameters = ", ".join(f".{name}({value})" for name, value in BANK_PARAMETERS.items())
    lines = ["module frc_bank_pair (", "  input logic clk", ");", ""]

    lines.append("  // FREE INPUTS")
    for name in inputs:
        lines.append(f"  logic {width(name)}{name};")
    lines.append("")

    lines.append("  // COPIES")
    for copy, module_name in (("gold", "frc_bank"), ("gate", "frc_bank_mutant")):
        for name in outputs:
            lines.append(f"  logic {width(name)}{copy}_{name};")
        lines.append(f"  {module_name} #({parameters}) {copy} (")
        connections = ["    .clk(clk)"]
        connections += [f"    .{name}({name})" for name in inputs]
        connections += [f"    .{name}({copy}_{name})" for name in outputs]
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    lines += [
        "  // COMMON START",
        "  // Both copies start from one arbitrary state, as one design powered up would. Everything",
        "  // below is claimed from the first clock edge on.",
        "  logic started = 1'b0;",
        "",
        "  always_ff @(posedge clk) begin",
        "    started <= 1'b1;",
        "  end",
        "",
        "  always_comb begin",
        "    if (!started) begin",
    ]
    if not any_start:
        lines.append("      assume (rst);   // the first edge is a reset")
    for name in registers + DATA_AT_START:
        lines.append(f"      assume (gold.{name} == gate.{name});")
    lines += [
        "    end",
        "  end",
        "",
        "  // ENVIRONMENT",
        "  // Both copies read the same SRAM data, which is sound because their SRAM pins are proved equal.",
        "  always_comb begin",
        "    assume (scan_en == 1'b0);",
        "    assume (gold.read_data == gate.read_data);",
        "  end",
        "",
        "  // PORTS AND SRAM PINS",
        "  always_comb begin",
        "    if (started) begin",
    ]
    for name in outputs:
        lines.append(f"      assert (gold_{name} == gate_{name});")
    for name in ("sram_address", "sram_enable", "sram_write", "sram_write_data"):
        lines.append(f"      assert (gold.{name} == gate.{name});")
    lines += ["    end", "  end", ""]

    if ports_only:
        lines.append("endmodule")
        target.write_text("\n".join(lines) + "\n")
        return

    lines += [
        "  // INVARIANTS",
        "  // Control state is equal in both copies. The way data at C is equal for a real op wherever",
        "  // its origin is not an empty way, and an age beat is equal wherever the buffer can show it.",
        "  always_comb begin",
        "    if (started) begin",
    ]
    for name in registers:
        lines.append(f"      assert (gold.{name} == gate.{name});")
    lines += [
        "      assert (!(gold.m_record && gold.m_age) && !(gold.m_skip && (gold.m_record || gold.m_age)));",
        "      assert (!(gold.c_record && gold.c_age) && !(gold.c_skip && (gold.c_record || gold.c_age)));",
        "      assert (!(gold.w_record && gold.w_age) && !(gold.w_skip && (gold.w_record || gold.w_age)));",
        "      assert (!gold.w_match || ((gold.w_set == 2'b00) && ((gold.w_clear == 2'b01) || (gold.w_clear == 2'b10))));",
        "      assert (!gold.w_evict || ((gold.w_clear == 2'b00) && ((gold.w_set == 2'b01) || (gold.w_set == 2'b10))));",
        "      assert (!gold.w_write || gold.w_record || gold.w_age);",
        "      assert ((gold.u_results.age_count <= 2'd2) && ((gold.u_results.age_count != 2'd2) || !gold.u_results.age_head));",
        "      assert (!(gold.w_match || gold.w_evict) || gold.w_record);",
        "      assert (gold.w_set_bypass == gold.w_set);",
        "      assert (gold.w_clear_bypass == gold.w_clear);",
        "      if (gold.w_record || gold.w_age) begin",
    ]
    for name, value in BYPASS_STATE[mutant].items():
        lines.append(f"        assert (gate.{name} == {value});")
    lines += [
        "      end",
        "      for (int w = 0; w < 2; w++) begin",
        "        if ((gold.c_record | gold.c_age) && (gold.origin[w] != 2'd3)) begin",
        "          assert (gold.current[w] == gate.current[w]);",
        "        end",
        "        if ((gold.w_record | gold.w_age) && (gold.w_origin[w] != 2'd3) && !gold.w_set[w]) begin",
        "          assert (gold.w_old[w] == gate.w_old[w]);",
        "        end",
        "        if ((gold.w_record | gold.w_age) && (gold.w_clear[w] || (gold.w_evict && gold.w_set[w]))) begin",
        "          assert (gold.w_old[w] == gate.w_old[w]);",
        "        end",
        "        if (gold.p_write && (gold.p_origin[w] != 2'd3)) begin",
        "          assert (gold.p_data[w] == gate.p_data[w]);",
        "        end",
        "      end",
        "      if (gold.u_results.age_count != 2'd0) begin",
        "        assert (gold.u_results.age_entry[gold.u_results.age_head] == gate.u_results.age_entry[gold.u_results.age_head]);",
        "      end",
        "      if (gold.u_results.age_count == 2'd2) begin",
        "        assert (gold.u_results.age_entry[1] == gate.u_results.age_entry[1]);",
        "      end",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    target.write_text("\n".join(lines) + "\n")


def write_job(out, mode, depth):
    files = [str(ROOT / name) for name in BANK_FILES]
    files += [str(out / "frc_bank_mutant.sv"), str(out / "frc_bank_pair.sv"), str(ROOT / "formal/sram_cut.sv")]
    job = [
        "[options]",
        f"mode {mode}",
        f"depth {depth}",
        "multiclock on",
        "",
        "[engines]",
        "smtbmc z3",
        "",
        "[script]",
        "read_slang " + " ".join(files) + " --top frc_bank_pair",
        "chformal -remove t:$check */gold.* */gate.* %u %i",
        "read_verilog -formal " + str(ROOT / "formal/clock.v"),
        "hierarchy -top frc_bank_formal",
        "proc",
        "flatten",
        "setundef -undriven -anyseq",
        "",
    ]
    (out / "bank.sby").write_text("\n".join(job))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", choices=sorted(MUTANTS), required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--mode", choices=["prove", "bmc"], default="prove")
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--ports-only", action="store_true", help="claim the ports alone, without the invariants")
    parser.add_argument("--any-start", action="store_true", help="let the first clock edge find the copies in traffic")
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    write_mutant(args.mutant, out / "frc_bank_mutant.sv")
    module = bank_netlist(out, ROOT / "formal/sram_cut.sv")
    registers = register_names(module)
    write_pair(module, registers, args.mutant, args.ports_only, args.any_start, out / "frc_bank_pair.sv")
    write_job(out, args.mode, args.depth)
    print(f"bank_pair: {args.mutant}, {len(registers)} registers held equal, job {out / 'bank.sby'}")


if __name__ == "__main__":
    main()
