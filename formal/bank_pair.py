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

BANK_PARAMETERS = {"BANKS": 6, "QUEUE_DEPTH": 4}

# Each mutant is one edit of the bank's text and the set-up of the pair that it is proved or run in.
# A swap exchanges the two assignments of one register in the reset branch and the run branch, which
# is the sign-off's inverted reset condition for that register alone. A replace changes one piece of
# text that must occur exactly once. The bank index is that of the drawn instance.
MUTANTS = {
    "clear_bypass": {"bank": 5, "setup": "bypass", "swap": ("w_clear_bypass", "'0", "next_clear")},
    "set_bypass": {"bank": 5, "setup": "bypass", "swap": ("w_set_bypass", "'0", "next_set")},
    "c_op_test_enable": {
        "bank": 3, "setup": "c_op_gate",
        "replace": ("    .enable     (m_record | m_age | rst),\n    .test_enable(scan_en),",
                    "    .enable     (m_record | m_age | rst),\n    .test_enable(!scan_en),"),
    },
    "age_row_test_enable": {
        "bank": 3, "setup": "c_op_gate",
        "replace": ("    .test_enable(scan_en),\n    .gated_clk  (age_row_clk)",
                    "    .test_enable(!scan_en),\n    .gated_clk  (age_row_clk)"),
    },
    "window_reset_inverted": {
        "bank": 5, "setup": "window_gate",
        "replace": ("    .enable     ((window != window_value) | rst),",
                    "    .enable     ((window != window_value) | !rst),"),
    },
    "window_reset_only": {
        "bank": 5, "setup": "window_gate",
        "replace": ("    .enable     ((window != window_value) | rst),",
                    "    .enable     (rst),"),
    },
    "read_every_cycle": {
        "bank": 0, "setup": "read_enable",
        "replace": ("assign issue_read = issue_age | (issue_record & head_in_sequence);",
                    "assign issue_read = issue_age | 1'b1;"),
    },
    "write_both_ways": {
        "bank": 0, "setup": "read_enable",
        "replace": ("(w_write ? (w_set[w] | w_clear[w]) : issue_read)",
                    "(w_write ? 1'b1 : issue_read)"),
    },
}

# What each copy's bypass registers hold while W holds an op. In the bank both follow w_set and
# w_clear; a mutant's register is cleared outside reset instead.
BYPASS_STATE = {
    "clear_bypass": {"w_set_bypass": "gate.w_set", "w_clear_bypass": "'0"},
    "set_bypass": {"w_set_bypass": "'0", "w_clear_bypass": "gate.w_clear"},
}
BYPASS_UNCHANGED = {"w_set_bypass": "gate.w_set", "w_clear_bypass": "gate.w_clear"}

# Registers that may differ between the copies while no port shows it. They are equal only at the
# start, and the invariants of the pair say where they must agree.
DATA_REGISTERS = {"w_old", "p_data", "w_set_bypass", "w_clear_bypass", "u_results.age_entry"}
DATA_AT_START = ["w_old", "p_data", "w_set_bypass", "w_clear_bypass", "u_results.age_entry[0]", "u_results.age_entry[1]"]

# C registers that read data or the M flags load for every op that reads.
C_READ = ["c_read", "c_present", "c_read_hit", "c_older"]
C_OP = ["c_row"] + C_READ + ["c_one_hit", "c_two_hit", "c_use_one", "c_use_two"]

SETUPS = {
    "bypass": {"data": [], "invariants": []},

    # The gate copy's C registers load on every edge, so they agree only while C holds an op. A reset
    # edge also loads W's row and origin flags from them, and P's origin flags follow W's.
    "c_op_gate": {
        "data": C_OP + ["w_row", "w_origin", "p_origin", "u_gate_c_op.u_cell.enable_latched"],
        "invariants": [
            "if (gold.c_record | gold.c_age) begin",
        ] + [f"  assert (gold.{name} == gate.{name});" for name in C_OP] + [
            "  assert (!gold.c_use_one || gold.w_record || gold.w_age);",
            "  assert (!gold.c_use_two || gold.p_write);",
            "end",
            "if (gold.w_record | gold.w_age) begin",
            "  assert (gold.w_row == gate.w_row);",
            "  assert (gold.w_origin == gate.w_origin);",
            "end",
            "if (gold.p_write) begin",
            "  assert (gold.p_origin == gate.p_origin);",
            "end",
            "assert (gate.u_gate_c_op.u_cell.enable_latched);",
        ],
    },

    # The gate copy's window copy loads at every edge out of reset, and at a reset edge only when
    # WINDOW differs from it. Only window_plus_one can then differ, until the first edge out of reset,
    # and its reader, an age op, needs ready.
    "window_gate": {
        "data": ["window_plus_one", "m_age_high", "u_gate_window.u_cell.enable_latched"],
        "invariants": [
            "assert (gold.window_plus_one == {1'b0, gold.window_value} + 21'd1);",
            "if (gold.ready) begin",
            "  assert (gate.window_plus_one == gold.window_plus_one);",
            "end",
            "if (gold.m_age) begin",
            "  assert (gate.m_age_high == gold.m_age_high);",
            "end",
        ],
    },

    # The gate copy also reads in idle cycles. A reset edge loads the C registers below from read
    # data that neither copy read, so they agree only while C holds an op, which both copies read for.
    "read_enable": {
        "data": C_READ,
        "extra_reads": True,
        "invariants": [
            "assert (gold.ready == !gold.clearing);",
            "if (gold.m_record | gold.m_age) begin",
            "  assert (both_read == 2'b11);",
            "end",
            "if (gold.c_record | gold.c_age) begin",
        ] + [f"  assert (gold.{name} == gate.{name});" for name in C_READ] + [
            "end",
        ],
    },
}

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$sdff", "$sdffe", "$aldff", "$dlatch"}


def parameters(mutant):
    return {"BANK_INDEX": MUTANTS[mutant]["bank"], **BANK_PARAMETERS}


def write_mutant(mutant, target):
    text = (ROOT / "rtl/frc_bank.sv").read_text()
    header = "module frc_bank #("
    if "swap" in MUTANTS[mutant]:
        register, reset_value, run_value = MUTANTS[mutant]["swap"]
        reset_line = f"      {register} <= {reset_value};\n"
        run_line = f"      {register} <= {run_value};\n"
        pieces = [reset_line, run_line, header]
    else:
        old, new = MUTANTS[mutant]["replace"]
        pieces = [old, header]
    for piece in pieces:
        if text.count(piece) != 1:
            sys.exit(f"bank_pair: expected exactly one '{piece.strip()}' in rtl/frc_bank.sv")
    if "swap" in MUTANTS[mutant]:
        text = text.replace(reset_line, "\0").replace(run_line, reset_line).replace("\0", run_line)
    else:
        text = text.replace(old, new)
    text = text.replace(header, "module frc_bank_mutant #(")
    target.write_text(text)


def bank_netlist(out, mutant, sram_cut):
    values = " ".join(f"-G {name}={value}" for name, value in parameters(mutant).items())
    files = " ".join(str(ROOT / name) for name in BANK_FILES)
    netlist = out / "gold.json"
    script = (f"read_slang {files} {sram_cut} --top frc_bank {values}; "
              f"hierarchy -top frc_bank; proc; flatten; opt_clean; write_json {netlist}")
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"bank_pair: reading the bank failed\n{run.stdout}{run.stderr}")
    return json.loads(netlist.read_text())["modules"]["frc_bank"]


def register_names(module, setup):
    flop_bits = set()
    for cell in module["cells"].values():
        if cell["type"] in FLOP_TYPES:
            flop_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))

    for name in SETUPS[setup]["data"]:
        if name not in module["netnames"]:
            sys.exit(f"bank_pair: no register {name} in the bank")

    data_bits = set()
    for name in DATA_REGISTERS | set(SETUPS[setup]["data"]):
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
    setup = SETUPS[MUTANTS[mutant]["setup"]]
    ports = module["ports"]
    inputs = [name for name, port in ports.items() if port["direction"] == "input" and name != "clk"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]

    def width(name):
        bits = len(ports[name]["bits"])
        return f"[{bits - 1}:0] " if bits > 1 else ""

    values = ", ".join(f".{name}({value})" for name, value in parameters(mutant).items())
    lines = ["module frc_bank_pair (", "  input logic clk", ");", ""]

    lines.append("  // FREE INPUTS")
    for name in inputs:
        lines.append(f"  logic {width(name)}{name};")
    lines.append("")

    lines.append("  // COPIES")
    for copy, module_name in (("gold", "frc_bank"), ("gate", "frc_bank_mutant")):
        for name in outputs:
            lines.append(f"  logic {width(name)}{copy}_{name};")
        lines.append(f"  {module_name} #({values}) {copy} (")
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
    for name in registers + DATA_AT_START + setup["data"]:
        lines.append(f"      assume (gold.{name} == gate.{name});")
    lines += [
        "    end",
        "  end",
        "",
        "  // ENVIRONMENT",
    ]
    if setup.get("extra_reads"):
        lines += [
            "  // The gate copy reads where the bank does not, so a way's read data is taken as equal only",
            "  // after an edge at which both copies read it. Their writes are proved equal, so both",
            "  // memories hold the same rows.",
            "  logic [1:0] both_read;",
            "",
            "  always_ff @(posedge clk) begin",
            "    both_read <= gold.sram_enable & gate.sram_enable & ~gold.sram_write & ~gate.sram_write;",
            "  end",
            "",
            "  always_comb begin",
            "    assume (scan_en == 1'b0);",
            "    for (int w = 0; w < 2; w++) begin",
            "      if (both_read[w]) begin",
            "        assume (gold.read_data[w] == gate.read_data[w]);",
            "      end",
            "    end",
            "  end",
        ]
    else:
        lines += [
            "  // Both copies read the same SRAM data, which is sound because their SRAM pins are proved equal.",
            "  always_comb begin",
            "    assume (scan_en == 1'b0);",
            "    assume (gold.read_data == gate.read_data);",
            "  end",
        ]
    lines += [
        "",
        "  // PORTS AND SRAM PINS",
        "  always_comb begin",
        "    if (started) begin",
    ]
    for name in outputs:
        lines.append(f"      assert (gold_{name} == gate_{name});")
    if setup.get("extra_reads"):
        for name in ("sram_address", "sram_write", "sram_write_data"):
            lines.append(f"      assert (gold.{name} == gate.{name});")
        lines += [
            "      assert ((gold.sram_enable & ~gate.sram_enable) == 2'b00);",
            "      assert (((gold.sram_enable ^ gate.sram_enable) & gold.sram_write) == 2'b00);",
        ]
    else:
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
    for name, value in BYPASS_STATE.get(mutant, BYPASS_UNCHANGED).items():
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
    ]
    lines += [f"      {line}" for line in setup["invariants"]]
    lines += [
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    target.write_text("\n".join(lines) + "\n")


def write_job(out, mode, depth, skip, solver):
    files = [str(ROOT / name) for name in BANK_FILES]
    files += [str(out / "frc_bank_mutant.sv"), str(out / "frc_bank_pair.sv"), str(ROOT / "formal/sram_cut.sv")]
    job = [
        "[options]",
        f"mode {mode}",
        f"depth {depth}",
    ]
    if skip:
        job.append(f"skip {skip}")
    job += [
        "multiclock on",
        "",
        "[engines]",
        f"smtbmc {solver}",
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
    parser.add_argument("--skip", type=int, default=0, help="leave the claims of the first SKIP steps unchecked (bmc)")
    parser.add_argument("--solver", choices=["z3", "yices"], default="z3")
    args = parser.parse_args()
    if args.skip and args.mode != "bmc":
        parser.error("--skip needs --mode bmc")

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    write_mutant(args.mutant, out / "frc_bank_mutant.sv")
    module = bank_netlist(out, args.mutant, ROOT / "formal/sram_cut.sv")
    registers = register_names(module, MUTANTS[args.mutant]["setup"])
    write_pair(module, registers, args.mutant, args.ports_only, args.any_start, out / "frc_bank_pair.sv")
    write_job(out, args.mode, args.depth, args.skip, args.solver)
    print(f"bank_pair: {args.mutant}, {len(registers)} registers held equal, job {out / 'bank.sby'}")


if __name__ == "__main__":
    main()
