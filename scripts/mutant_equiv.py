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

# Helpers of mutant 18, about the gold side. Ingest states are S_IDLE 0, S_COLLECT 1, S_FINISH 2,
# S_COMPUTE 3 and S_STOP 4, lane states L_IDLE 0, L_RUN 1, L_DRAIN 2 and L_WRITE 3. A register goes
# by the first name that the read gives it, so the core reset is u_seq.core_reset, the core copy of
# groups_minus1 is u_seq.cfg_groups and the reconstructor's write enable is u_stack.write_en.
def _sounding_helpers():
    def lanes(term, join=" && "):
        return "(" + join.join(term.format(j=j) for j in range(4)) + ")"

    def bits(width, term):
        return f"{{{width - 1}'d0, {term}}}"

    state = "{u_ingest.state}"
    pass_report = "({u_recon.pass_due} || {u_recon.pass_active})"
    lanes_idle = lanes("{{u_recon.g_lane[{j}].state}} == 2'd0")
    pipes_empty = lanes("!{{u_recon.g_lane[{j}].op_valid}} && !{{u_recon.g_lane[{j}].m1_valid}} "
                        "&& !{{u_recon.g_lane[{j}].m2_valid}}")
    quiet = (f"(!{{u_recon.fill_full}} && !{pass_report} && !{{u_recon.report_done}} && !{{u_ingest.field_valid}} "
             f"&& {{u_recon.pp_valid[0]}}[7:1] == 7'd0 && !{{u_stack.write_en}} && {lanes_idle} && {pipes_empty})")
    hold = "({u_seq.core_reset} || {u_csr.cfg_reset} || {u_csr.hold_tail} != 2'd0)"
    stations = "{u_ingest.stations}"

    # Reports of the sounding: each header taken sets a bit of received, and each report ends with a
    # report_done that scaled counts. In between a report is in the parser (parsing), in the group
    # buffer or the lanes, or in a pass. parsing_sent means the parser has sent every angle.
    parsing = "({u_ingest.parse} == 3'd1 || {u_ingest.parse} == 3'd3)"
    field_angle = "({u_ingest.field_kind} == 2'd1 || {u_ingest.field_kind} == 2'd2)"
    parsing_sent = f"({{u_ingest.phase}}[1] && !({{u_ingest.field_valid}} && {field_angle}))"
    field_last = "({u_recon.angle_group} == {u_seq.cfg_groups})"
    full = "{u_recon.fill_full}"
    last = "({u_recon.fill_group} == {u_seq.cfg_groups})"
    lanes_busy = lanes("{{u_recon.g_lane[{j}].state}} != 2'd0", " || ")
    in_flight = (f"({pass_report} ? 5'd1 + {bits(5, full)} + {bits(5, f'({parsing} && !{parsing_sent} && (!{full} || {last}))')}"
                 f" : ({full} || {lanes_busy}) ? 5'd1 + {bits(5, f'({parsing} && {full} && {last} && !{parsing_sent})')}"
                 f" : {bits(5, f'({parsing} && !{parsing_sent})')})")
    received = " + ".join(bits(5, f"{{u_ingest.received}}[{k}]") for k in range(8))
    counted = f"({{1'b0, {{u_ingest.scaled}}}} + {bits(5, '{u_recon.report_done}')} + {in_flight})"

    return {
        **{f"lane {j} idle in a pass": f"!{{u_recon.pass_active}} || {{u_recon.g_lane[{j}].state}} == 2'd0"
           for j in range(4)},
        **{f"lane {j} stages empty when idle": f"!({state} == 3'd1 || {state} == 3'd2 || {state} == 3'd3) "
           f"|| {{u_recon.pass_active}} || {{u_recon.g_lane[{j}].state}} != 2'd0 "
           f"|| (!{{u_recon.g_lane[{j}].op_valid}} && !{{u_recon.g_lane[{j}].m1_valid}} "
           f"&& !{{u_recon.g_lane[{j}].m2_valid}})" for j in range(4)},
        **{f"lane {j} stages empty in L_WRITE": f"{{u_recon.g_lane[{j}].state}} != 2'd3 || "
           f"(!{{u_recon.g_lane[{j}].s1_valid}} && !{{u_recon.g_lane[{j}].s2_valid}} && !{{u_recon.g_lane[{j}].op_valid}} "
           f"&& !{{u_recon.g_lane[{j}].m1_valid}} && !{{u_recon.g_lane[{j}].m2_valid}})" for j in range(4)},
        "pass stages only in a pass": "{u_recon.pp_valid[0]}[7:1] == 7'd0 || {u_recon.pass_active}",
        "pass due or active": "!({u_recon.pass_due} && {u_recon.pass_active})",
        "unpacker idle between reports": f"!({state} == 3'd1 || {state} == 3'd2) || {parsing} "
                                         "|| ({u_ingest.phase} == 2'd3 && !{u_ingest.field_valid})",
        "no state above S_STOP": f"{state} <= 3'd4",
        "quiet when not busy": f"{{u_ingest.busy}} || (({state} == 3'd0 || {state} == 3'd4) && {quiet})",
        "quiet in S_IDLE": f"{state} != 3'd0 || (!{{u_ingest.busy}} && {quiet})",
        "quiet in S_COMPUTE": f"{state} != 3'd3 || {quiet}",
        "lanes idle in S_STOP": f"{state} != 3'd4 || {{u_recon.stop}} || (!{full} && !{pass_report} "
                                f"&& !{{u_recon.report_done}} && !{{u_ingest.field_valid}} && {lanes_idle})",
        "arm request only when not busy": f"!(({{u_csr.arm_toggle}} != {{u_csr.arm_copy}}) && !{hold} && {{u_csr.arm_valid}}) "
                                          "|| (!{u_ingest.busy} && !{u_ingest.arm_command} "
                                          "&& {u_csr.sizes_q}[3:0] != 4'd0 && {u_csr.sizes_q}[3:0] <= 4'd8)",
        "stations 1 to 8": f"{stations} != 4'd0 && {stations} <= 4'd8",
        "all received in S_FINISH": f"{state} != 3'd2 || ({{1'b0, {{u_ingest.received}}}} == (9'd1 << {stations}) - 9'd1 "
                                    "&& {u_ingest.parse} == 3'd0)",
        "last angle of a report after its last group": f"!({state} == 3'd1 || {state} == 3'd2) "
            f"|| !({{u_ingest.field_valid}} && {field_angle}) || ({{u_ingest.phase}}[1] == ({{u_recon.angle_last}} && {field_last}) "
            f"&& (!{{u_ingest.phase}}[1] || {{u_ingest.field_kind}} == 2'd2))",
        "group buffer short of the last group only for the report in the parser":
            f"!({state} == 3'd1 || {state} == 3'd2) || !{full} || {last} || ({parsing} && !{parsing_sent})",
        "lanes outside a pass only for the report in the parser":
            f"!({state} == 3'd1 || {state} == 3'd2) || {pass_report} || {full} || !{lanes_busy} "
            f"|| ({parsing} && !{parsing_sent})",
        "reports counted": f"!({state} == 3'd1 || {state} == 3'd2) || {counted} == ({received})",
    }


SOUNDING_HELPERS = _sounding_helpers()


LANE_STAGES = ("pipe_a_re_q", "pipe_a_im_q", "pipe_b_re_q", "pipe_b_im_q", "pipe_op_conj_q", "pipe_op_sub_q",
               "pipe_op_first_q", "pipe_op_shift_q", "pipe_m1_rr_hi_q", "pipe_m1_rr_lo_q", "pipe_m1_ii_hi_q",
               "pipe_m1_ii_lo_q", "pipe_m1_ri_hi_q", "pipe_m1_ri_lo_q", "pipe_m1_ir_hi_q", "pipe_m1_ir_lo_q",
               "pipe_m1_conj_q", "pipe_m1_sub_q", "pipe_m1_first_q", "pipe_m1_shift_q", "pipe_m2_re_q",
               "pipe_m2_im_q", "pipe_m2_sub_q", "pipe_m2_first_q", "pipe_m2_shift_q", "pipe_pre_re_q",
               "pipe_pre_im_q", "pipe_acc_shift_q")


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
        "keep": ["u_csr", "u_ingest", "u_recon"],
        # No register differs. The lane terms that the mutant drops are read only when the pass ends,
        # with every lane idle, and by ingest in S_STOP once stop_wait is zero, where the lanes are
        # idle after a stop and in S_COMPUTE. S_COMPUTE needs SIZES and the arm as the CSR gives
        # them, so the CSR is kept, and the helpers count the reports of the sounding.
        "reset": "{u_seq.core_reset}",
        "invariants": SOUNDING_HELPERS,
    },
    93: {
        "file": "rtl/txbf_out.sv",
        "old": "        skid_last_q[e] <= 1'b0;\n",
        "new": "        skid_last_q[e] <= e == 1 ? skid_last_q[2] : 1'b0;\n",
        "keep": ["u_out"],
        # Entry e of skid_last_q is compared only while it holds a beat (e below count_q). The read
        # keeps skid_last_q as one 4-bit register, entry e in bit e.
        "guarded": {"u_out.skid_last_q[0]": {f"[{e}]": f"{{u_out.count_q}} > 3'd{e}" for e in range(4)}},
    },
    94: {
        "file": "rtl/txbf_opnd.sv",
        "old": "          default: begin\n"
               "            wb_write[lane] = column < k_streams;\n",
        "new": "          default: begin\n"
               "            wb_write[lane] = lane == 2 || column < k_streams;\n",
        "keep": ["u_csr", "u_ingest", "u_seq", "u_tri", "u_opnd", "g_lane?2?.u_lane"],
        # Coarse guards, which are sound but can't pass: the solve storage of columns 2 and 5 and the
        # stages of lane 2 are compared only while K is at least 6, where both columns are used. The read keeps each of v_re_q, v_im_q, bound_q,
        # norm_shift_q and norm_round_q as one register, and the core copy of K is u_out.k_streams.
        # The accumulator and result of lane 2 take the names of the ports that they drive.
        "guarded": {
            **{f"u_opnd.{name}[0]": "{u_out.k_streams} >= 4'd6"
               for name in ("v_re_q", "v_im_q", "bound_q", "norm_shift_q", "norm_round_q")},
            **{f"g_lane[2].u_lane.{name}": "{u_out.k_streams} >= 4'd6" for name in LANE_STAGES},
            **{name: "{u_out.k_streams} >= 4'd6"
               for name in ("u_opnd.res_raw_re", "u_opnd.res_raw_im", "u_tri.res_re", "u_tri.res_im", "u_opnd.res_sat")},
        },
        "reset": "{u_recon.reset}",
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


def design_files(design="design.json"):
    """The RTL files of a design, each with its name relative to the design's own folder, so that a
    patched copy (build/eco/1.1/design.json) gives the same names as design.json and a mutant's file
    is found in either."""
    folder = (ROOT / design).parent
    files = {}
    for name in json.loads((ROOT / design).read_text())["files"]:
        path = ROOT / name
        if folder not in path.parents:
            sys.exit(f"mutant_equiv: {name} lies outside the folder of {design}")
        files[path.relative_to(folder).as_posix()] = path
    return files


def make_copy(folder, change, design="design.json"):
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "rtl").mkdir(parents=True)
    for name, path in design_files(design).items():
        shutil.copy(path, folder / name)
    path = folder / change["file"]
    text = path.read_text()
    count = text.count(change["old"])
    if count != 1:
        sys.exit(f"mutant_equiv: the text to change occurs {count} times in {change['file']}")
    path.write_text(text.replace(change["old"], change["new"]))


def read_side(side, folder, keep, out, design="design.json"):
    """One side, read as signoff's mutant check reads the RTL, with the other instances cut out."""
    sources = " ".join(str(folder / name) for name in design_files(design))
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
