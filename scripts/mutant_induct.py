#!/usr/bin/env python3
"""Prove a surviving mutant equal to the original RTL by induction over both copies' registers."""

import argparse
import json
import re
import subprocess
import sys

import mutant_equiv
from mutant_equiv import MUTANTS, ROOT


def escaped(side, name):
    return f"\\{side}.{name} "


def bits(side, name, parts=None):
    if not parts:
        return escaped(side, name)
    return "{" + ", ".join(escaped(side, name) + part for part in parts) + "}"


def q_bits(module):
    bits = set()
    for cell in module["cells"].values():
        if "dff" in cell["type"]:
            bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    return bits


def register_ports(out, side):
    """Every register of one side becomes an output, so that the harness can compare it."""
    mutant_equiv.yosys([
        f"read_rtlil {out}/{side}.il",
        "expose -dff w:* w:$* %d",
        f"write_rtlil {out}/{side}_exposed.il",
        f"write_json {out}/{side}_exposed.json",
    ], out, f"{side}_exposed")
    module = json.loads((out / f"{side}_exposed.json").read_text())["modules"][side]
    # A wire can hold a register in some of its bits only, so the harness compares those slices
    registers = q_bits(module)
    slices = {}
    covered = set()
    for name, port in module["ports"].items():
        indices = [index for index, bit in enumerate(port["bits"]) if bit in registers]
        if port["direction"] == "output" and indices:
            runs = []
            for index in indices:
                if runs and runs[-1][0] == index - 1:
                    runs[-1][0] = index
                else:
                    runs.append([index, index])
            slices[name] = [f"[{high}:{low}]" for high, low in reversed(runs)]
            covered.update(port["bits"][index] for index in indices)
    if registers - covered:
        sys.exit(f"mutant_induct: {len(registers - covered)} register bits of {side} have no name")
    return module["ports"], slices


def write_harness(out, ports, outputs, registers, guarded):
    """Both sides on shared inputs, every register equal at the start, outputs and registers compared."""
    lines = ["module proof("]
    inputs = []
    connections = {"gold": [], "gate": []}
    for name, port in ports.items():
        width = len(port["bits"])
        if port["direction"] == "input":
            driver = "1'b0" if name == "scan_en" else f"\\{name} "
            if name != "scan_en":
                inputs.append(f"  input [{width - 1}:0] \\{name} ")
            for side in connections:
                connections[side].append(f"    .\\{name} ({driver})")
        else:
            for side in connections:
                connections[side].append(f"    .\\{name} ({escaped(side, name)})")
    lines += [",\n".join(inputs), ");"]
    for name, port in ports.items():
        if port["direction"] == "output":
            width = len(port["bits"])
            lines += [f"  wire [{width - 1}:0] {escaped(side, name)};" for side in connections]
    for side in connections:
        lines += [f"  {side} u_{side} (", ",\n".join(connections[side]), "  );"]

    labels = {}
    lines += ["", "  always @* begin", "    if ($initstate) begin"]
    for name, parts in registers.items():
        lines.append(f"      assume ({bits('gold', name, parts)} == {bits('gate', name, parts)});")
    lines += ["    end", "  end", ""]

    # outputs always, registers and guarded registers only with INVARIANTS
    def compare(label, name, parts=None, guard=None):
        labels[label] = name
        check = f"{label}: assert ({bits('gold', name, parts)} == {bits('gate', name, parts)});"
        lines.append(f"    if ({guard}) {check}" if guard else f"    {check}")

    lines.append("  always @* begin")
    for index, name in enumerate(outputs):
        compare(f"output_{index}", name)
    lines += ["  end", "", "`ifdef INVARIANTS", "  always @* begin"]
    for index, name in enumerate(registers):
        if name in outputs:
            continue
        if name in guarded:
            guard = re.sub(r"\{([^}]+)\}", lambda match: escaped("gold", match.group(1)), guarded[name])
            compare(f"guarded_{index}", name, registers[name], guard)
        else:
            compare(f"register_{index}", name, registers[name])
    lines += ["  end", "`endif", "endmodule", ""]
    (out / "harness.sv").write_text("\n".join(lines))
    return labels


def write_sby(out, seconds, depth, differ_depth, engine):
    # The prove task starts from any state in which both sides agree, and the differ task from zeros
    text = f"""[tasks]
prove
differ

[options]
prove: mode prove
prove: depth {depth}
differ: mode bmc
differ: depth {differ_depth}
timeout {seconds}

[engines]
prove: {engine}
differ: smtbmc yices

[script]
read_rtlil gold_exposed.il
read_rtlil gate_exposed.il
prove: read_verilog -formal -DINVARIANTS harness.sv
differ: read_verilog -formal harness.sv
hierarchy -top proof
proc
flatten
async2sync
dffunmap
formalff -clk2ff
setundef -undriven -zero
setundef -zero
differ: setundef -init -zero
opt_clean

[files]
{out}/gold_exposed.il
{out}/gate_exposed.il
{out}/harness.sv
"""
    (out / "proof.sby").write_text(text)


def run_task(out, task):
    log = out / f"{task}.log"
    with open(log, "w") as stream:
        subprocess.run(["sby", "-f", str(out / "proof.sby"), task], cwd=out, stdin=subprocess.DEVNULL,
                       stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    status = re.search(r"DONE \((\w+)", text)
    failed = re.findall(r"failed assertion proof\.(\w+) .* step (\d+)", text)
    return (status.group(1) if status else "ERROR"), failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", type=int, choices=sorted(MUTANTS))
    parser.add_argument("--out", default="build/mutant-induct")
    parser.add_argument("--seconds", type=int, default=2400, help="time limit of each task")
    parser.add_argument("--engine", default="smtbmc yices", help="engine of the proof, such as 'abc pdr'")
    parser.add_argument("--depth", type=int, default=3, help="depth of the induction")
    parser.add_argument("--differ-depth", type=int, default=40, help="depth of the search for a difference")
    parser.add_argument("--change", help="another change OLD=>NEW in the same file, for a bad input")
    parser.add_argument("--unguarded", action="store_true", help="require every register equal, for a bad input")
    arguments = parser.parse_args()

    mutant = dict(MUTANTS[arguments.mutant])
    if arguments.change:
        mutant["old"], mutant["new"] = arguments.change.split("=>")
    guarded = {} if arguments.unguarded else mutant.get("guarded", {})
    out = (ROOT / arguments.out / str(arguments.mutant)).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "models.v").write_text(mutant_equiv.GATE_MODEL + mutant_equiv.SRAM_BOX)
    mutant_equiv.make_copy(out / "gold", {"file": mutant["file"], "old": mutant["old"], "new": mutant["old"]})
    mutant_equiv.make_copy(out / "gate", mutant)
    for side in ("gold", "gate"):
        mutant_equiv.read_side(side, out / side, mutant["keep"], out)

    # Each step must be one core_clk edge
    gold = json.loads((out / "gold.json").read_text())["modules"]["gold"]
    cfg_clk = set(gold["ports"]["cfg_clk"]["bits"])
    if any(cell["type"] == "$dlatch" or any(set(wires) & cfg_clk for wires in cell["connections"].values())
           for cell in gold["cells"].values()):
        sys.exit("mutant_induct: the kept units need more than one clock")

    ports, registers = register_ports(out, "gold")
    gate_ports, gate_registers = register_ports(out, "gate")
    if ports.keys() != gate_ports.keys() or registers != gate_registers:
        sys.exit("mutant_induct: the two sides have different registers")
    missing = set(guarded) - set(registers)
    if missing:
        sys.exit(f"mutant_induct: no register {' '.join(sorted(missing))}")
    outputs = [name for name, port in gold["ports"].items() if port["direction"] == "output"]
    labels = write_harness(out, ports, outputs, registers, guarded)
    write_sby(out, arguments.seconds, arguments.depth, arguments.differ_depth, arguments.engine)

    # An auxiliary assertion that fails decides nothing, so then we search for a real difference
    status, failed = run_task(out, "prove")
    print(f"prove: {status}" + "".join(f", {labels[label]} fails at step {step}" for label, step in failed))
    if status == "PASS":
        verdict = "equivalent"
    elif status == "FAIL":
        status, failed = run_task(out, "differ")
        print(f"differ: {status}" + "".join(f", {labels[label]} differs at step {step}" for label, step in failed))
        verdict = "different" if status == "FAIL" else "undecided"
    else:
        verdict = "undecided"
    print(f"mutant {arguments.mutant}: {verdict}, kept {' '.join(mutant['keep'])} ({out})")
    return 0 if verdict == "equivalent" else 1


if __name__ == "__main__":
    sys.exit(main())
