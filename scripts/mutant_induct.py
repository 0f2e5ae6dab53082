#!/usr/bin/env python3
"""Prove a surviving mutant equal to the original RTL by induction over both copies' registers."""

import argparse
import json
import re
import subprocess
import sys

import mutant_equiv
from mutant_equiv import MUTANTS, ROOT

# The clock gate stays a cell through the read, and each register behind it then takes the gate's
# enable on the ungated clock.
GATE_BOX = """
(* blackbox *)
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
endmodule
"""

# A cfg_clk edge comes with every other core_clk edge, in either phase at the start
CFG_EDGE = ["  reg cfg_edge;", "  always @(posedge \\core_clk ) cfg_edge <= !cfg_edge;", ""]


def escaped(side, name):
    return f"\\{side}.{name} "


def q_bits(module):
    bits = set()
    for cell in module["cells"].values():
        if "dff" in cell["type"]:
            bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    return bits


def drop_hidden_names(module):
    """Yosys reads a large design back from JSON in less memory without the names of its internal
    nets, which no later step uses."""
    module["netnames"] = {name: net for name, net in module["netnames"].items() if not net["hide_name"]}


def gates_to_enables(out, side):
    """Registers on a gated clock become registers with an enable on the gate's own clock, and
    registers on cfg_clk become registers on core_clk that take the cfg_clk port as their enable.

    The gate latches its enable while the clock is low, so at each rising edge it passes exactly
    the enable of that edge, as a register enable does. cfg_clk rises with every other core_clk
    edge, so the harness drives the cfg_clk port high in the steps that are also cfg_clk edges.
    """
    mutant_equiv.yosys([
        f"read_rtlil {out}/{side}.il",
        "dffunmap",
        f"write_json {out}/{side}_gated.json",
    ], out, f"{side}_gated")
    design = json.loads((out / f"{side}_gated.json").read_text())
    module = design["modules"][side]
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    core_clk = module["ports"]["core_clk"]["bits"]
    cfg_clk = module["ports"]["cfg_clk"]["bits"]

    def logic(name, kind, a, b):
        nonlocal next_bit
        cells[name] = {
            "hide_name": 1, "type": kind, "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1},
            "connections": {"A": [a], "B": [b], "Y": [next_bit]},
        }
        next_bit += 1
        return next_bit - 1

    enables = {}
    created = set()
    for name, cell in list(cells.items()):
        if cell["type"] != "ICGx1_ASAP7_75t_R":
            continue
        pins = {pin: bits[0] for pin, bits in cell["connections"].items()}
        enable = logic(f"{name}.enable", "$or", pins["ENA"], pins["SE"])
        created.add(f"{name}.enable")
        if pins["CLK"] in cfg_clk:
            enable = logic(f"{name}.cfg_edge", "$and", enable, cfg_clk[0])
            created.add(f"{name}.cfg_edge")
        elif pins["CLK"] not in core_clk:
            sys.exit(f"mutant_induct: clock gate {name} is on neither core_clk nor cfg_clk")
        enables[pins["GCLK"]] = enable
        del cells[name]

    for name, cell in cells.items():
        clock = cell["connections"].get("CLK")
        if cell["type"] == "$dff" and clock and (clock[0] in enables or clock[0] in cfg_clk):
            enable = enables.get(clock[0], cfg_clk[0])
            clock[0] = core_clk[0]
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = 1
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = [enable]
            created.add(name)
        elif any(bit in enables for bits in cell["connections"].values() for bit in bits):
            sys.exit(f"mutant_induct: gated clock drives {cell['type']} {name}")
    for name, cell in cells.items():
        if name not in created and any(bit in cfg_clk for bits in cell["connections"].values() for bit in bits):
            sys.exit(f"mutant_induct: cfg_clk reaches {cell['type']} {name} other than as a clock")
    gated = set(enables)
    for name, port in module["ports"].items():
        if gated & set(port["bits"]):
            sys.exit(f"mutant_induct: gated clock reaches port {name}")
    design["modules"] = {side: module}
    drop_hidden_names(module)

    # A read port register of a mapped memory can have no public name, so it takes its cell's name
    named = {bit for net in module["netnames"].values() for bit in net["bits"]}
    for name, cell in cells.items():
        unnamed = [bit for bit in cell["connections"].get("Q", []) if isinstance(bit, int) and bit not in named]
        if "dff" in cell["type"] and unnamed:
            module["netnames"][name.lstrip("$\\")] = {"hide_name": 0, "bits": cell["connections"]["Q"], "attributes": {}}
    (out / f"{side}_gated.json").write_text(json.dumps(design))
    mutant_equiv.yosys([
        f"read_json {out}/{side}_gated.json",
        "opt_clean",
        f"write_rtlil {out}/{side}.il",
        f"write_json {out}/{side}.json",
    ], out, f"{side}_enables")


def register_ports(out, side):
    """Every register of one side becomes an output, so that the harness can compare it."""
    mutant_equiv.yosys([
        f"read_rtlil {out}/{side}.il",
        "dffunmap",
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


def share_registers(out, side, guarded):
    """Cut every register that is not guarded out of one side: its output becomes a bit of the
    input state_q and its next value a bit of the output state_d. Both sides then run on one copy
    of these registers, and the harness requires their next values equal, which also makes the
    two sides' logic on them one and the same for the solver.
    """
    design = json.loads((out / f"{side}_exposed.json").read_text())
    module = design["modules"][side]
    cells = module["cells"]
    registers = q_bits(module)

    # each register bit is named by a guarded wire if it has one, else by the first wire in order
    names = {}
    for name in sorted(module["ports"], key=lambda name: (name not in guarded, name)):
        port = module["ports"][name]
        if port["direction"] != "output":
            continue
        for index, bit in enumerate(port["bits"]):
            if bit in registers and bit not in names:
                names[bit] = (name, index)

    shared = {}
    next_bit = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"].startswith(("$mem", "$ff", "$sr")) or "latch" in cell["type"]:
            sys.exit(f"mutant_induct: {cell['type']} {cell_name} of {side} holds state that is not a register")
        if "dff" not in cell["type"]:
            continue
        if cell["type"] != "$dff":
            sys.exit(f"mutant_induct: register {cell_name} of {side} is a {cell['type']}")
        del cells[cell_name]
        for index, (q, d) in enumerate(zip(cell["connections"]["Q"], cell["connections"]["D"])):
            if names[q][0] in guarded:
                cells[f"{cell_name}.{index}"] = {
                    "hide_name": 1, "type": "$dff", "attributes": {},
                    "parameters": {"CLK_POLARITY": 1, "WIDTH": 1},
                    "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
                    "connections": {"CLK": cell["connections"]["CLK"], "D": [d], "Q": [q]},
                }
            else:
                shared[names[q]] = q
                next_bit[names[q]] = d
    # A multiplier whose operands are register bits becomes a free input, its product, and an
    # output, its operands. The harness gives both sides one product where their operands agree.
    # This covers any multiplier, so the proof needs no bit-level reasoning about products.
    products = []
    for cell_name, cell in list(cells.items()):
        if cell["type"] != "$mul":
            continue
        operands = cell["connections"]["A"] + cell["connections"]["B"]
        if all(isinstance(bit, str) or bit in names for bit in operands):
            parameters = tuple(str(cell["parameters"][name]) for name in sorted(cell["parameters"]))
            key = parameters + tuple(bit if isinstance(bit, str) else "{}[{}]".format(*names[bit]) for bit in operands)
            products.append((key, cell))
            del cells[cell_name]
    products.sort(key=lambda product: product[0])
    if len({key for key, _ in products}) != len(products):
        sys.exit(f"mutant_induct: two multipliers of {side} have the same operands")
    module["ports"]["product_operands"] = {
        "direction": "output", "bits": [bit for _, cell in products for bit in cell["connections"]["A"] + cell["connections"]["B"]]}
    module["ports"]["product_value"] = {
        "direction": "input", "bits": [bit for _, cell in products for bit in cell["connections"]["Y"]]}

    order = sorted(shared)
    module["ports"]["state_q"] = {"direction": "input", "bits": [shared[key] for key in order]}
    module["ports"]["state_d"] = {"direction": "output", "bits": [next_bit[key] for key in order]}
    for name in ("state_q", "state_d", "product_operands", "product_value"):
        module["netnames"][name] = {"hide_name": 0, "bits": module["ports"][name]["bits"], "attributes": {}}
    drop_hidden_names(module)
    (out / f"{side}_shared.json").write_text(json.dumps(design))
    mutant_equiv.yosys([
        f"read_json {out}/{side}_shared.json",
        "opt_clean",
        f"write_rtlil {out}/{side}_shared.il",
    ], out, f"{side}_shared")
    positions = {q: position for position, q in enumerate(shared[key] for key in order)}
    widths = [(len(cell["connections"]["A"]) + len(cell["connections"]["B"]), len(cell["connections"]["Y"]))
              for _, cell in products]
    return order, names, positions, [key for key, _ in products], widths


def write_proof(out, ports, outputs, registers, guarded, invariants, reset, shared):
    """The proof: both sides on one copy of the shared registers, their next values and outputs
    compared, the guarded registers compared under their condition, and the helpers.
    """
    order, names, positions, _, widths = shared
    lines = ["module proof("]
    operand_width = sum(operand for operand, _ in widths)
    value_width = sum(value for _, value in widths)
    inputs = [f"  input [{value_width - 1}:0] \\{side}.product " for side in ("gold", "gate")] if widths else []
    connections = {"gold": [], "gate": []}
    for name, port in ports.items():
        width = len(port["bits"])
        if port["direction"] == "input":
            driver = {"scan_en": "1'b0", "cfg_clk": "cfg_edge"}.get(name, f"\\{name} ")
            if name not in ("scan_en", "cfg_clk"):
                inputs.append(f"  input [{width - 1}:0] \\{name} ")
            for side in connections:
                connections[side].append(f"    .\\{name} ({driver})")
    for side in connections:
        connections[side].append("    .state_q(state)")
        connections[side].append(f"    .state_d({escaped(side, 'state_d')})")
        if widths:
            connections[side].append(f"    .product_operands({escaped(side, 'product_operands')})")
            connections[side].append(f"    .product_value({escaped(side, 'product_value')})")
    compared = outputs + sorted(guarded)
    for name in compared:
        for side in connections:
            connections[side].append(f"    .\\{name} ({escaped(side, name)})")
    lines += [",\n".join(inputs), ");"]
    lines.append(f"  reg [{len(order) - 1}:0] state;")
    for side in connections:
        lines.append(f"  wire [{len(order) - 1}:0] {escaped(side, 'state_d')};")
    for name in compared:
        width = len(ports[name]["bits"])
        lines += [f"  wire [{width - 1}:0] {escaped(side, name)};" for side in connections]
    for side in connections:
        lines += [f"  {side} u_{side} (", ",\n".join(connections[side]), "  );"]
    lines += ["", f"  always @(posedge \\core_clk ) state <= {escaped('gold', 'state_d')};", ""]
    lines += CFG_EDGE

    # products: the gold side takes its own, the gate side the same where the operands agree
    if widths:
        for side in connections:
            lines.append(f"  wire [{operand_width - 1}:0] {escaped(side, 'product_operands')};")
            lines.append(f"  wire [{value_width - 1}:0] {escaped(side, 'product_value')};")
        lines.append(f"  assign {escaped('gold', 'product_value')} = {escaped('gold', 'product')};")
        operand = 0
        value = 0
        for operand_bits, value_bits in widths:
            same = (f"{escaped('gold', 'product_operands')}[{operand + operand_bits - 1}:{operand}] == "
                    f"{escaped('gate', 'product_operands')}[{operand + operand_bits - 1}:{operand}]")
            part = f"[{value + value_bits - 1}:{value}]"
            lines.append(f"  assign {escaped('gate', 'product_value')}{part} = {same} ? "
                         f"{escaped('gold', 'product')}{part} : {escaped('gate', 'product')}{part};")
            operand += operand_bits
            value += value_bits
        lines.append("")

    # Views of the registers that conditions read, bit by bit from the shared state or the guarded
    # registers of the gold side
    read = set()
    conditions = [condition for _, _, condition in guard_parts(guarded)]
    for expression in conditions + list(invariants.values()) + [reset or ""]:
        read.update(re.findall(r"\{([^{}\s,]+)\}", expression))
    for name in sorted(read - set(compared)):
        if name not in registers:
            sys.exit(f"mutant_induct: a condition reads {name}, which is no register")
        bits = ports[name]["bits"]
        terms = []
        for bit in reversed(bits):
            if bit in positions:
                terms.append(f"state[{positions[bit]}]")
            elif bit in names:
                guard_name, index = names[bit]
                terms.append(f"{escaped('gold', guard_name)}[{index}]")
            else:
                terms.append("1'b0")
        lines.append(f"  wire [{len(bits) - 1}:0] {escaped('gold', name)} = {{{', '.join(terms)}}};")

    labels = {}
    lines += ["", "  always @* begin", "    if ($initstate) begin"]
    for name in sorted(guarded):
        lines.append(f"      assume ({escaped('gold', name)} == {escaped('gate', name)});")
    if reset:
        # a register of the kept units, or an input where the unit that drives it is cut
        term = gold_terms(reset) if "{" in reset else f"\\{reset} "
        lines.append(f"      assume ({term});")
    lines += ["    end", "  end", ""]
    # The start is any state, so the helpers are required only from the next step on, once the
    # reset has acted. A register marks those steps, because the induction takes $initstate as
    # false in every step and would then require them of the start state too.
    if reset:
        lines += ["  reg started = 1'b0;", "  always @(posedge \\core_clk ) started <= 1'b1;", ""]

    lines.append("  always @* begin")
    for index, name in enumerate(outputs):
        labels[f"output_{index}"] = name
        lines.append(f"    output_{index}: assert ({escaped('gold', name)} == {escaped('gate', name)});")
    lines += ["  end", "", "  always @* begin"]
    first = 0
    for index in range(1, len(order) + 1):
        if index == len(order) or order[index][0] != order[first][0]:
            label = f"next_{first}"
            labels[label] = f"next value of {order[first][0]}"
            part = f"[{index - 1}:{first}]"
            lines.append(f"    {label}: assert ({escaped('gold', 'state_d')}{part} == {escaped('gate', 'state_d')}{part});")
            first = index
    for index, (name, part, condition) in enumerate(guard_parts(guarded)):
        labels[f"guarded_{index}"] = name + part
        lines.append(f"    if ({gold_terms(condition)}) guarded_{index}: assert "
                     f"({escaped('gold', name)}{part} == {escaped('gate', name)}{part});")
    for index, (name, expression) in enumerate(invariants.items()):
        labels[f"helper_{index}"] = name
        check = f"helper_{index}: assert ({gold_terms(expression)});"
        lines.append(f"    if (started) {check}" if reset else f"    {check}")
    lines += ["  end", "endmodule", ""]
    (out / "proof.sv").write_text("\n".join(lines))
    return labels


def guard_parts(guarded):
    """A guard is one condition for the whole register, or a condition for each of its bit ranges
    (such as "[1]"), where one register holds several entries of an array."""
    parts = []
    for name in sorted(guarded):
        if isinstance(guarded[name], str):
            parts.append((name, "", guarded[name]))
        else:
            parts += [(name, part, condition) for part, condition in guarded[name].items()]
    return parts


def gold_terms(expression):
    return re.sub(r"\{([^{}\s,]+)\}", lambda match: escaped("gold", match.group(1)), expression)


def write_search(out, ports, outputs):
    """Both full sides on shared inputs from a start of zeros, with only their outputs compared."""
    lines = ["module search("]
    inputs = []
    connections = {"gold": [], "gate": []}
    for name, port in ports.items():
        width = len(port["bits"])
        if port["direction"] == "input":
            driver = {"scan_en": "1'b0", "cfg_clk": "cfg_edge"}.get(name, f"\\{name} ")
            if name not in ("scan_en", "cfg_clk"):
                inputs.append(f"  input [{width - 1}:0] \\{name} ")
            for side in connections:
                connections[side].append(f"    .\\{name} ({driver})")
        elif name in outputs:
            for side in connections:
                connections[side].append(f"    .\\{name} ({escaped(side, name)})")
    lines += [",\n".join(inputs), ");"]
    for name in outputs:
        width = len(ports[name]["bits"])
        lines += [f"  wire [{width - 1}:0] {escaped(side, name)};" for side in connections]
    for side in connections:
        lines += [f"  {side} u_{side} (", ",\n".join(connections[side]), "  );"]
    lines += [""] + CFG_EDGE

    labels = {}
    lines += ["  always @* begin"]
    for index, name in enumerate(outputs):
        labels[f"output_{index}"] = name
        lines.append(f"    output_{index}: assert ({escaped('gold', name)} == {escaped('gate', name)});")
    lines += ["  end", "endmodule", ""]
    (out / "search.sv").write_text("\n".join(lines))
    return labels


def write_sby(out, seconds, depth, differ_depth, engine):
    # The prove task starts from any state in which the guarded registers agree and the reset acts,
    # and the differ task from zeros.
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
prove: read_rtlil gold_shared.il
prove: read_rtlil gate_shared.il
prove: read_verilog -formal proof.sv
differ: read_rtlil gold_exposed.il
differ: read_rtlil gate_exposed.il
differ: read_verilog -formal search.sv
prove: hierarchy -top proof
differ: hierarchy -top search
proc
flatten
async2sync
dffunmap
formalff -clk2ff
setundef -undriven -zero
setundef -zero
differ: setundef -init -zero
opt -fast

[files]
{out}/gold_exposed.il
{out}/gate_exposed.il
{out}/search.sv
{out}/gold_shared.il
{out}/gate_shared.il
{out}/proof.sv
"""
    (out / "proof.sby").write_text(text)


def run_task(out, task):
    log = out / f"{task}.log"
    with open(log, "w") as stream:
        subprocess.run(["sby", "-f", str(out / "proof.sby"), task], cwd=out, stdin=subprocess.DEVNULL,
                       stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    status = re.search(r"DONE \((\w+)", text)
    failed = []
    steps = {}
    for phase, step, label in re.findall(r"engine_\d+\.?(\w*): .*(?:Checking assertions in step (\d+)|Assert failed in \w+: (\w+))",
                                          text):
        if step:
            steps[phase] = step
        elif label:
            failed.append((label, "in the induction step" if phase == "induction" else f"at step {steps.get(phase)}"))
    return (status.group(1) if status else "ERROR"), failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", type=int, choices=sorted(MUTANTS))
    parser.add_argument("--out", default="build/mutant-induct")
    parser.add_argument("--design", default="design.json", help="design JSON whose RTL is copied, such as a patched copy's")
    parser.add_argument("--seconds", type=int, default=2400, help="time limit of each task")
    parser.add_argument("--engine", default="smtbmc yices", help="engine of the proof, such as 'abc pdr'")
    parser.add_argument("--depth", type=int, default=3, help="depth of the induction")
    parser.add_argument("--differ-depth", type=int, default=40, help="depth of the search for a difference")
    parser.add_argument("--change", help="another change OLD=>NEW in the same file, for a bad input")
    parser.add_argument("--unguarded", action="store_true", help="require every register equal, for a bad input")
    parser.add_argument("--both", help="a change OLD=>NEW to both sides, for a bad design")
    parser.add_argument("--both-file", help="file of that change, by default the mutant's")
    arguments = parser.parse_args()

    mutant = dict(MUTANTS[arguments.mutant])
    if arguments.change:
        mutant["old"], mutant["new"] = arguments.change.split("=>")
    guarded = {} if arguments.unguarded else mutant.get("guarded", {})
    out = (ROOT / arguments.out / str(arguments.mutant)).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "models.v").write_text(GATE_BOX + mutant_equiv.SRAM_BOX)
    mutant_equiv.make_copy(out / "gold", {"file": mutant["file"], "old": mutant["old"], "new": mutant["old"]},
                           arguments.design)
    mutant_equiv.make_copy(out / "gate", mutant, arguments.design)
    if arguments.both:
        old, new = arguments.both.split("=>")
        for side in ("gold", "gate"):
            path = out / side / (arguments.both_file or mutant["file"])
            text = path.read_text()
            if text.count(old) != 1:
                sys.exit(f"mutant_induct: the text to change occurs {text.count(old)} times in {side}")
            path.write_text(text.replace(old, new))
    for side in ("gold", "gate"):
        mutant_equiv.read_side(side, out / side, mutant["keep"], out, arguments.design)
        gates_to_enables(out, side)

    # Each step must be one core_clk edge
    gold = json.loads((out / "gold.json").read_text())["modules"]["gold"]
    core_clk = gold["ports"]["core_clk"]["bits"]
    if any(cell["type"] == "$dlatch" or ("CLK" in cell["connections"] and cell["connections"]["CLK"] != core_clk)
           for cell in gold["cells"].values()):
        sys.exit("mutant_induct: the kept units have a register on another clock or a latch")

    ports, registers = register_ports(out, "gold")
    gate_ports, gate_registers = register_ports(out, "gate")
    if ports.keys() != gate_ports.keys() or registers != gate_registers:
        sys.exit("mutant_induct: the two sides have different registers")
    missing = set(guarded) - set(registers)
    if missing:
        sys.exit(f"mutant_induct: no register {' '.join(sorted(missing))}")
    # A range beyond the register would read as undefined, which the proof sets to zero on both sides
    for name, part, _ in guard_parts(guarded):
        bounds = [int(bound) for bound in re.findall(r"\d+", part)]
        if part and (not re.fullmatch(r"\[\d+(:\d+)?\]", part) or max(bounds) >= len(ports[name]["bits"])):
            sys.exit(f"mutant_induct: {name}{part} is not a bit range of the register")
    outputs = [name for name, port in gold["ports"].items() if port["direction"] == "output"]
    labels = write_search(out, ports, outputs)
    gold_shared = share_registers(out, "gold", guarded)
    gate_shared = share_registers(out, "gate", guarded)
    if gold_shared[0] != gate_shared[0]:
        sys.exit("mutant_induct: the two sides share different registers")
    if gold_shared[3] != gate_shared[3]:
        sys.exit("mutant_induct: the two sides have different multipliers")
    proof_labels = write_proof(out, ports, outputs, registers, guarded, mutant.get("invariants", {}),
                               mutant.get("reset"), gold_shared)
    write_sby(out, arguments.seconds, arguments.depth, arguments.differ_depth, arguments.engine)

    # An auxiliary assertion that fails decides nothing, so then we search for a real difference
    status, failed = run_task(out, "prove")
    print(f"prove: {status}" + "".join(f", {proof_labels[label]} ({label}) fails {where}" for label, where in failed))
    if status == "PASS":
        verdict = "equivalent"
    elif status == "FAIL":
        status, failed = run_task(out, "differ")
        print(f"differ: {status}" + "".join(f", {labels[label]} differs {where}" for label, where in failed))
        verdict = "different" if status == "FAIL" else "undecided"
    else:
        verdict = "undecided"
    print(f"mutant {arguments.mutant}: {verdict} on {arguments.design}, kept {' '.join(mutant['keep'])} ({out})")
    return 0 if verdict == "equivalent" else 1


if __name__ == "__main__":
    sys.exit(main())
