#!/usr/bin/env python3
"""Prove a surviving mutant of the mutant check equal to the original RTL, or show it is not."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Each mutant as a change to one RTL file (the text occurs exactly once), and the instances of txbf
# that the proof keeps. Every other instance is cut out: its outputs become free inputs, shared by
# both sides, and its inputs are compared like the outputs of txbf. So no assumption about the rest
# of the design enters the proof.
MUTANTS = {
    15: {
        "file": "rtl/txbf_seq.sv",
        "old": "        if (qr_start) begin\n"
               "          row_state_q[a] <= ROW_ROT;\n"
               "          row_j_q[a] <= '0;\n"
               "          row_n_q[a] <= '0;\n",
        "new": "        if (qr_start) begin\n"
               "          row_state_q[a] <= ROW_ROT;\n"
               "          row_j_q[a] <= '0;\n"
               "          row_n_q[a] <= a == 6 ? 2'd2 : 2'd0;\n",
        "keep": ["u_seq"],
        # For the induction of mutant_induct.py: row_n_q of row 6 needs to match only in ROW_PAIR.
        # The read keeps row_state_q as one 16-bit register, row a in bits 2a+1:2a.
        "guarded": {"u_seq.row_n_q[6]": "{u_seq.row_state_q[0]}[13:12] == 2'd2"},
    },
    18: {
        "file": "rtl/txbf_recon.sv",
        "old": "assign lane_busy[j] = state != L_IDLE || s1_valid || s2_valid || op_valid",
        "new": "assign lane_busy[j] = 1'b0 || op_valid",
        "keep": ["u_ingest", "u_recon"],
        # No register differs. The lane terms that the mutant drops are read only when the pass
        # ends, with every lane idle, and by the ingest in S_STOP once stop_wait is zero. The
        # proof stays open at S_COMPUTE, which ingest can reach with a lane still at work while
        # the cut leaves SIZES and the arm free.
        "reset": "u_csr.core_reset",
        "invariants": {
            **{f"lane {j} idle in a pass": f"!{{u_recon.pass_active}} || {{u_recon.g_lane[{j}].state}} == 2'd0"
               for j in range(4)},
            **{f"lane {j} issue stage only in a column": f"!{{u_recon.g_lane[{j}].s1_valid}} "
               f"|| {{u_recon.g_lane[{j}].state}} == 2'd1 || {{u_recon.g_lane[{j}].state}} == 2'd2"
               for j in range(4)},
            **{f"lane {j} fetch stage only in a column": f"!{{u_recon.g_lane[{j}].s2_valid}} "
               f"|| {{u_recon.g_lane[{j}].state}} != 2'd0" for j in range(4)},
            "stop only into S_STOP": "!{u_recon.stop} || {u_ingest.state} == 3'd4",
            **{f"lanes idle in {name}": f"{{u_ingest.state}} != 3'd{code}{stopping} || "
               "(!{u_recon.fill_full} && !{u_ingest.field_valid} && "
               + " && ".join(f"{{u_recon.g_lane[{j}].state}} == 2'd0" for j in range(4)) + ")"
               for name, code, stopping in (("S_STOP", 4, " || {u_recon.stop}"), ("S_COMPUTE", 3, ""))},
        },
    },
    97: {
        "file": "rtl/txbf_recon.sv",
        "old": "assign row_write = m2_valid && !m2_scale && m2_dest == 3'(r);",
        "new": "assign row_write = m2_valid && (j == 0 && r == 0 ? 1'b1 : !m2_scale) && m2_dest == 3'(r);",
        "keep": ["u_ingest", "u_recon"],
        # Lane 0 rows are compared only while the lane works on a column, and its multiplier stages
        # only while they hold a valid operation, since a reset cycle loads them from the rows.
        "guarded": {
            **{f"u_recon.g_lane[0].{name}": "{u_recon.g_lane[0].state} != 2'd0" for name in ("row_re", "row_im")},
            **{f"u_recon.g_lane[0].{name}": "{u_recon.g_lane[0].op_valid}"
               for name in ("x_re1", "x_re2", "x_im1", "x_im2")},
            **{f"u_recon.g_lane[0].{name}": "{u_recon.g_lane[0].m1_valid}"
               for name in ("hi_re", "lo_re", "hi_im", "lo_im")},
            **{f"u_recon.g_lane[0].{name}": "{u_recon.g_lane[0].m2_valid}"
               for name in ("q_re", "q_im", "zero_re", "zero_im")},
        },
        # A scaled result in lane 0 never meets a column of that lane. The pass runs with every lane
        # idle, and a stop leaves at most three stages of it, during which ingest sends no angle.
        # pp_valid[k] is bit k of the register that the read names pp_valid[0]. The core reset,
        # an output of the cut CSR, is held for the first step of the proof.
        "reset": "u_csr.core_reset",
        "invariants": {
            "pass stages only in a pass": "!(|{u_recon.pp_valid[0]}[7:1]) || {u_recon.pass_active}",
            "lane 0 idle in a pass": "!{u_recon.pass_active} || {u_recon.g_lane[0].state} == 2'd0",
            "stage 5 meets lane 0 operands": "!{u_recon.pp_valid[0]}[5] || "
                                             "({u_recon.g_lane[0].op_valid} && {u_recon.g_lane[0].op_scale})",
            "stage 6 meets lane 0 first products": "!{u_recon.pp_valid[0]}[6] || "
                                                   "({u_recon.g_lane[0].m1_valid} && {u_recon.g_lane[0].m1_scale})",
            "stage 7 meets lane 0 result": "!{u_recon.pp_valid[0]}[7] || "
                                           "({u_recon.g_lane[0].m2_valid} && {u_recon.g_lane[0].m2_scale})",
            "scaled operand after a stop": "!({u_recon.g_lane[0].op_valid} && {u_recon.g_lane[0].op_scale} "
                                           "&& !{u_recon.pass_active}) || (!{u_recon.fill_full} "
                                           "&& !{u_ingest.field_valid} && {u_recon.g_lane[0].state} == 2'd0)",
            "scaled product after a stop": "!({u_recon.g_lane[0].m1_valid} && {u_recon.g_lane[0].m1_scale} "
                                           "&& !{u_recon.pass_active}) || (!{u_recon.fill_full} "
                                           "&& {u_recon.g_lane[0].state} == 2'd0)",
            "scaled result with lane 0 idle": "!({u_recon.g_lane[0].m2_valid} && {u_recon.g_lane[0].m2_scale}) "
                                              "|| {u_recon.g_lane[0].state} == 2'd0",
            "stop only into S_STOP": "!{u_recon.stop} || {u_ingest.state} == 3'd4",
            "issue stage only in a column": "!{u_recon.g_lane[0].s1_valid} || {u_recon.g_lane[0].state} == 2'd1 "
                                            "|| {u_recon.g_lane[0].state} == 2'd2",
            "fetch stage only in a column": "!{u_recon.g_lane[0].s2_valid} || {u_recon.g_lane[0].state} != 2'd0",
        },
    },
}

# Ideal clock gate: the enable is latched while the clock is low
GATE_MODEL = """
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

SRAM_BOX = """
(* blackbox *)
module fakeram_256x128(rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;
endmodule
"""

def run(command, log, cwd):
    with open(log, "w") as stream:
        return subprocess.run(command, cwd=cwd, stdin=subprocess.DEVNULL, stdout=stream,
                              stderr=subprocess.STDOUT).returncode


def yosys(script_lines, out, name):
    script = out / f"{name}.ys"
    script.write_text("\n".join(script_lines) + "\n")
    if run(["yosys", "-q", "-l", str(out / f"{name}.log"), "-s", str(script)], out / f"{name}.out", out):
        sys.exit(f"mutant_equiv: yosys failed on {name}, see {out}/{name}.log")


def design_files():
    return json.loads((ROOT / "design.json").read_text())["files"]


def make_copy(folder, change):
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "rtl").mkdir(parents=True)
    for name in design_files():
        shutil.copy(ROOT / name, folder / name)
    path = folder / change["file"]
    text = path.read_text()
    count = text.count(change["old"])
    if count != 1:
        sys.exit(f"mutant_equiv: the text to change occurs {count} times in {change['file']}")
    path.write_text(text.replace(change["old"], change["new"]))


def read_side(side, folder, keep, out):
    """One side, read as signoff's mutant check reads the RTL, with the other instances cut out."""
    sources = " ".join(str(folder / name) for name in design_files())
    kept = " ".join(f"txbf/c:{instance}" for instance in keep) + " %u" * (len(keep) - 1)
    yosys([
        f"read_verilog -sv {out}/models.v",
        "read_slang --top txbf --keep-hierarchy --compat vcs --ignore-timing --ignore-assertions "
        f"--unroll-limit 100000 -I{folder}/rtl {sources}",
        "hierarchy -top txbf",
        f"select -set cut txbf/c:* txbf/t:$* %d {kept} %d",
        "expose -evert @cut",
        "hierarchy -top txbf",
        "proc",
        "flatten",
        "expose -evert t:fakeram_256x128",
        "chformal -remove",
        "delete t:$print t:$scopeinfo",
        "opt_clean",
        "memory -nomap",
        "memory_map",
        "opt -fast",
        f"rename txbf {side}",
        f"write_rtlil {out}/{side}.il",
        f"write_json {out}/{side}.json",
    ], out, side)


def write_harness(out):
    """Clocks for the miter: core_clk toggles every step, cfg_clk every other step, rising together."""
    ports = json.loads((out / "gold.json").read_text())["modules"]["gold"]["ports"]
    header = ["module harness("]
    body = ["  reg [1:0] phase = 2'd0;",
            "  always @($global_clock) phase <= phase + 2'd1;"]
    connections = []
    inputs = []
    for name, port in ports.items():
        if port["direction"] != "input":
            continue
        width = len(port["bits"])
        pin = "\\in_" + name + " "
        if name == "core_clk":
            connections.append(f"    .{pin}(phase[0])")
        elif name == "cfg_clk":
            connections.append(f"    .{pin}(phase[1])")
        elif name == "scan_en":
            connections.append(f"    .{pin}(1'b0)")
        else:
            free = "\\" + name + " "
            inputs.append(f"  input [{width - 1}:0] {free}")
            connections.append(f"    .{pin}({free})")
    connections.append("    .trigger(trigger)")
    text = header + [",\n".join(inputs + ["  output trigger"]), ");"] + body
    text += ["  miter u_miter (", ",\n".join(connections), "  );", "endmodule", ""]
    (out / "harness.sv").write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", type=int, choices=sorted(MUTANTS))
    parser.add_argument("--out", default="build/mutants")
    parser.add_argument("--seconds", type=int, default=1800, help="time limit of the proof")
    parser.add_argument("--change", help="another change OLD=>NEW in the same file, for a bad input")
    arguments = parser.parse_args()

    mutant = dict(MUTANTS[arguments.mutant])
    if arguments.change:
        mutant["old"], mutant["new"] = arguments.change.split("=>")
    out = (ROOT / arguments.out / str(arguments.mutant)).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "models.v").write_text(GATE_MODEL + SRAM_BOX)
    make_copy(out / "gold", {"file": mutant["file"], "old": mutant["old"], "new": mutant["old"]})
    make_copy(out / "gate", mutant)
    for side in ("gold", "gate"):
        read_side(side, out / side, mutant["keep"], out)
    write_harness(out)

    # With one clock and no clock gate every register takes the step as its clock edge. Otherwise
    # each clock becomes a signal, and the gates are modelled with their latch.
    gold = json.loads((out / "gold.json").read_text())["modules"]["gold"]
    cfg_clk = set(gold["ports"]["cfg_clk"]["bits"])
    clocked = [cell for cell in gold["cells"].values()
               if cell["type"] == "$dlatch"
               or any(set(bits) & cfg_clk for bits in cell["connections"].values())]
    clocks = ["clk2fflogic"] if clocked else ["async2sync", "dffunmap", "formalff -clk2ff"]

    # Miter of the two sides, every register zero at the start
    yosys([
        f"read_rtlil {out}/gold.il",
        f"read_rtlil {out}/gate.il",
        "miter -equiv -flatten -ignore_gold_x gold gate miter",
        f"read_verilog -formal {out}/harness.sv",
        "hierarchy -top harness",
        "proc",
        "flatten",
        "opt_clean",
        *clocks,
        "opt -fast",
        "setundef -undriven -zero",
        "setundef -init -zero",
        "delete t:$scopeinfo",
        "techmap",
        "aigmap",
        "opt -fast",
        "stat",
        f"write_aiger -zinit -map {out}/miter.map {out}/miter.aig",
    ], out, "miter")

    # Register correspondence, then property directed reachability, within the time limit
    # The registers that it proves equal are merged; where none is left, one SAT call decides.
    abc = f"read_aiger {out}/miter.aig; strash; scorr; print_stats; write_aiger {out}/reduced.aig"
    run(["yosys-abc", "-c", abc], out / "reduce.log", out)
    reduced = (out / "reduce.log").read_text()
    engine = "sat" if re.search(r"lat =\s+0\b", reduced) else f"pdr -T {arguments.seconds}"
    run(["yosys-abc", "-c", f"read_aiger {out}/reduced.aig; {engine}"], out / "proof.log", out)
    text = reduced + (out / "proof.log").read_text()
    if "Property proved" in text or "UNSATISFIABLE" in text:
        verdict = "equivalent"
    elif "was asserted" in text or "SATISFIABLE" in text:
        verdict = "different"
    else:
        verdict = "undecided"
    print(f"mutant {arguments.mutant}: {verdict}, kept {' '.join(mutant['keep'])} ({out}/proof.log)")
    return 0 if verdict == "equivalent" else 1


if __name__ == "__main__":
    sys.exit(main())
