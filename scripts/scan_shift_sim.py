#!/usr/bin/env python3
"""Traces the scan chains of a layout netlist of txbf and shifts a pattern through them in the simulator."""

import argparse
import fnmatch
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
MODULE = re.compile(r"^module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", re.S | re.M)
PRIMITIVE = re.compile(r"^`ifdef\s+(_udp_def_\w+)\s*$.*?^endprimitive\s*$\s*^`endif", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
GATE = re.compile(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", re.M)
SEQUENTIAL = re.compile(r"^\s*altos_(dff|latch)\w*\s*\(", re.M)
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_$][\w$]*)|(\d+)|(.)",
                   re.S)


class ScanError(Exception):
    pass


# Cell models

class Cell:
    def __init__(self, name, inputs, outputs, body, text):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.text = text
        gates = GATE.findall(body)
        self.kind = "logic"
        if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1:
            gate, output, source = gates[0]
            if output == outputs[0] and source == inputs[0]:
                self.kind = "buffer" if gate == "buf" else "inverter"
        elif name.startswith("ICG"):
            self.kind = "clock_gate"
        elif SEQUENTIAL.search(body):
            self.kind = "sequential"


def declared_names(text):
    names = []
    for part in text.split(","):
        part = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic|signed)\b", " ", part).split()
        names += part[-1:]
    return names


def read_models(paths):
    cells = {}
    primitives = {}
    for path in paths:
        text = Path(path).read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            name, _, body = match.groups()
            inputs, outputs = [], []
            for direction, names in DECLARATION.findall(body):
                (outputs if direction == "output" else inputs).extend(declared_names(names))
            cells.setdefault(name, Cell(name, inputs, outputs, body, match.group(0)))
    return cells, primitives


def model_of(cells, master):
    if master in cells:
        return cells[master]
    twin = SUFFIX.sub("_ASAP7_75t_R", master)
    if twin != master and twin in cells:
        return cells[twin]
    return None


# Netlist

class Netlist:
    def __init__(self, path, top, cells):
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.vectors = {}
        self.alias = {}
        self.masters = set()
        statements = self.statements(Path(path).read_text())
        modules = [s for s in statements if s and s[0] == "module"]
        if len(modules) != 1 or modules[0][1] != top:
            raise ScanError(f"{path}: expected exactly one module, {top}, found {[m[1] for m in modules]}")
        for words in statements:
            self.statement(words, cells, path)
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, nets in pins.items():
                for net in nets:
                    net = self.resolve(net)
                    if pin in cell.outputs:
                        if net in self.drivers:
                            raise ScanError(f"net {net} has two drivers: {self.drivers[net]} and {(name, pin)}")
                        self.drivers[net] = (name, pin)
                    elif pin in cell.inputs:
                        self.loads[net].append((name, pin))
                    else:
                        raise ScanError(f"{name}: {master} has no pin {pin}")
        for net, direction in self.ports.items():
            if direction == "input":
                self.drivers[self.resolve(net)] = ("", net)
            else:
                self.loads[self.resolve(net)].append(("", net))

    @staticmethod
    def statements(text):
        statements = []
        words = []
        for match in TOKEN.finditer(text):
            escaped, constant, word, number, mark = match.groups()
            token = escaped or constant or word or number or mark
            if token is None:
                continue
            if token == "endmodule":
                if words:
                    raise ScanError(f"module ends inside a statement: {' '.join(words[:12])}")
                statements.append([token])
            elif token == ";":
                statements.append(words)
                words = []
            else:
                words.append(token)
        if words:
            raise ScanError(f"netlist ends inside a statement: {' '.join(words[:12])}")
        return statements

    def expand(self, words):
        """Splits a connection into single-bit net names."""
        nets = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in "{},":
                index += 1
                continue
            if index + 3 < len(words) and words[index + 1] == "[" and words[index + 3] == "]":
                nets.append(f"{word}[{words[index + 2]}]")
                index += 4
                continue
            if word in self.vectors:
                high, low = self.vectors[word]
                step = -1 if high >= low else 1
                nets += [f"{word}[{bit}]" for bit in range(high, low + step, step)]
            else:
                nets.append(word)
            index += 1
        return nets

    def declare(self, words):
        if len(words) > 5 and words[1] == "[" and words[3] == ":" and words[5] == "]":
            names = [w for w in words[6:] if w != ","]
            for name in names:
                self.vectors[name] = (int(words[2]), int(words[4]))
            return names
        return [w for w in words[1:] if w != ","]

    def statement(self, words, cells, path):
        if not words:
            return
        head = words[0]
        if head in ("module", "endmodule"):
            return
        if head in ("input", "output", "inout"):
            for name in self.declare(words):
                for net in self.expand([name]):
                    self.ports[net] = head
            return
        if head == "wire":
            self.declare(words)
            return
        if head == "assign" and "=" in words:
            split = words.index("=")
            left, right = self.expand(words[1:split]), self.expand(words[split + 1:])
            if len(left) != len(right):
                raise ScanError(f"{path}: unparsed assign: {' '.join(words)}")
            for target, source in zip(left, right):
                self.alias[target] = source
            return
        if len(words) >= 4 and words[2] == "(" and words[-1] == ")":
            master, name = head, words[1]
            cell = model_of(cells, master)
            if cell is None:
                raise ScanError(f"{path}: no cell model for {master} ({name})")
            cells.setdefault(master, cell)
            self.masters.add(master)
            pins = {}
            body = words[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    raise ScanError(f"{path}: unparsed connection of {name}: {' '.join(body[index:index + 6])}")
                pin = body[index + 1]
                depth = 0
                end = index + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(body[end], 0)
                    if depth == 0:
                        break
                    end += 1
                pins[pin] = self.expand(body[index + 3:end])
                index = end + 1
            self.instances[name] = (master, pins)
            return
        raise ScanError(f"{path}: unparsed statement: {' '.join(words[:12])}")

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        if not nets:
            return None
        return self.resolve(nets[0])


# Chain tracing

def kind_of(netlist, cells, instance):
    master = netlist.instances[instance][0]
    cell = cells[master]
    if master.startswith("SDFH"):
        return "flop"
    if master.startswith("DLL"):
        return "latch"
    return cell.kind


def source_port(netlist, cells, net, through):
    """Follows a net back through buffers, inverters and clock gates to a port: (port, inversions)."""
    inversions = 0
    for _ in range(256):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, inversions
        instance, pin = driver
        if not instance:
            return pin, inversions
        kind = kind_of(netlist, cells, instance)
        if kind == "inverter":
            inversions += 1
        elif kind == "clock_gate" and through == "clock":
            pass
        elif kind != "buffer":
            return f"{netlist.instances[instance][0]} {instance}", inversions
        cell = cells[netlist.instances[instance][0]]
        net = netlist.net(instance, "CLK" if kind == "clock_gate" else cell.inputs[0])
    return None, inversions


def scan_sinks(netlist, cells, net):
    """Scan inputs, lockup latch inputs and output ports that a net reaches through buffers and inverters."""
    sinks = []
    stack = [(net, 0, 0)]
    visited = set()
    while stack:
        net, inversions, stages = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if not instance:
                if pin.startswith("scan_out["):
                    sinks.append(("port", pin, inversions, stages))
                continue
            kind = kind_of(netlist, cells, instance)
            if kind == "flop" and pin == "SI":
                sinks.append(("flop", instance, inversions, stages))
            elif kind == "latch" and pin == "D":
                sinks.append(("latch", instance, inversions, stages))
            elif kind in ("buffer", "inverter"):
                output = cells[netlist.instances[instance][0]].outputs[0]
                stack.append((netlist.net(instance, output), inversions + (kind == "inverter"), stages + 1))
    return sinks


def clock_of(netlist, cells, instance, clocks):
    net = netlist.net(instance, "CLK")
    if net not in clocks:
        port, inversions = source_port(netlist, cells, net, "clock")
        clocks[net] = f"{port}{'~' if inversions % 2 else ''}" if port else "untraced"
    return clocks[net]


def trace_chain(netlist, cells, chain, clocks):
    start = f"scan_in[{chain}]"
    if start not in netlist.ports:
        raise ScanError(f"no port {start}")
    net = netlist.resolve(start)
    flops = []
    latches = []
    inversions = 0
    repeaters = 0
    pending_latch = None
    last_flop = None
    seen = set()
    where = start
    while True:
        sinks = scan_sinks(netlist, cells, net)
        if len(sinks) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in sinks[:4]) or "nothing"
            raise ScanError(f"chain {chain} is broken after {where} ({len(flops)} flops so far): "
                            f"its net {net} reaches {len(sinks)} scan inputs ({names})")
        kind, name, path_inversions, stages = sinks[0]
        inversions += path_inversions
        repeaters += stages
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ScanError(f"chain {chain} ends at {name}, after {len(flops)} flops")
            break
        if name in seen:
            raise ScanError(f"chain {chain} loops back to {name} after {len(flops)} flops")
        seen.add(name)
        clock = clock_of(netlist, cells, name, clocks)
        if kind == "latch":
            latches.append((name, clock))
            pending_latch = clock
            net = netlist.net(name, "Q")
        else:
            flops.append(name)
            inversions += 1
            if last_flop is not None:
                launch = clock_of(netlist, cells, last_flop, clocks)
                if launch != clock and pending_latch != launch:
                    raise ScanError(f"chain {chain} passes from {launch} ({last_flop}) to {clock} ({name}) "
                                    f"without a lockup latch on {launch}")
            last_flop = name
            pending_latch = None
            net = netlist.net(name, "QN")
        where = f"{kind} {name}"
        if net is None:
            raise ScanError(f"chain {chain}: {name} has no output net")
    return {"flops": flops, "latches": latches, "inversions": inversions, "repeaters": repeaters}


def check_enables(netlist, cells):
    """Every scan flop and clock gate must take scan_en on SE, through buffers and inverter pairs."""
    wrong = []
    for name, (master, pins) in netlist.instances.items():
        kind = kind_of(netlist, cells, name)
        if kind not in ("flop", "clock_gate"):
            continue
        net = netlist.net(name, "SE")
        port, inversions = source_port(netlist, cells, net, "enable") if net else (None, 0)
        if port != "scan_en" or inversions % 2:
            wrong.append(f"{name} (SE from {port or net})")
    return wrong


def trace(netlist, cells, chains, unscanned=None):
    clocks = {}
    traced = [trace_chain(netlist, cells, chain, clocks) for chain in range(chains)]
    problems = []

    on_chain = set()
    for result in traced:
        on_chain.update(result["flops"])
        on_chain.update(name for name, _ in result["latches"])
    sequential = ("flop", "latch", "sequential")
    off_chain = sorted(name for name in netlist.instances
                       if kind_of(netlist, cells, name) in sequential and name not in on_chain)
    # Spare flops stand off the chains by design; their number must be the one given
    spares = [name for name in off_chain if unscanned and fnmatch.fnmatchcase(name, unscanned[0])]
    if unscanned:
        off_chain = [name for name in off_chain if name not in spares]
        if len(spares) != unscanned[1]:
            problems.append(f"{len(spares)} unscanned cells match {unscanned[0]}, expected {unscanned[1]}")
    if off_chain:
        problems.append(f"{len(off_chain)} sequential cells on no chain: {', '.join(off_chain[:5])}")

    lengths = [len(result["flops"]) for result in traced]
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths differ by {max(lengths) - min(lengths)} flops: {lengths}")

    wrong = check_enables(netlist, cells)
    if wrong:
        problems.append(f"{len(wrong)} scan flops or clock gates without scan_en on SE: {', '.join(wrong[:5])}")

    untraced = sorted(net for net, clock in clocks.items() if clock == "untraced" or " " in clock)
    if untraced:
        problems.append(f"{len(untraced)} clock nets of chain elements lead to no clock port: "
                        f"{', '.join(untraced[:5])}")
    return traced, problems, clocks


def report(traced, clocks, netlist, cells):
    lines = ["chain  flops  repeaters  inversions  parity  lockup latches  clocks"]
    for chain, result in enumerate(traced):
        domains = defaultdict(int)
        for flop in result["flops"]:
            domains[clock_of(netlist, cells, flop, clocks)] += 1
        parity = "inverted" if result["inversions"] % 2 else "true"
        counts = ", ".join(f"{clock} {count}" for clock, count in sorted(domains.items()))
        lines.append(f"{chain:>5}  {len(result['flops']):>5}  {result['repeaters']:>9}  {result['inversions']:>10}  "
                     f"{parity:>6}  {len(result['latches']):>14}  {counts}")
        if result["latches"]:
            latches = " ".join(f"{name} ({clock})" for name, clock in result["latches"])
            lines.append(f"       lockup latches: {latches}")
    flops = sum(len(result["flops"]) for result in traced)
    gates = sum(1 for name in netlist.instances if kind_of(netlist, cells, name) == "clock_gate")
    lines.append(f"total  {flops} scan flops, {sum(len(r['latches']) for r in traced)} lockup latches, "
                 f"{gates} clock gates on scan_en")
    return "\n".join(lines)


# Simulation inputs

def write_models(path, cells, primitives, masters):
    parts = ["`timescale 1ns/10ps"]
    parts += primitives.values()
    for master in sorted(masters):
        cell = cells[master]
        text = cell.text
        if cell.name != master:
            text = re.sub(rf"^module\s+{cell.name}\b", f"module {master}", text, count=1, flags=re.M)
        parts.append(f"`celldefine\n{text}\n`endcelldefine")
    Path(path).write_text("\n\n".join(parts) + "\n")


def write_parameters(path, traced, cycles, seed, flip):
    lengths = ", ".join(str(len(result["flops"])) for result in traced)
    inverted = "".join("1" if result["inversions"] % 2 else "0" for result in reversed(traced))
    flip_chain, flip_cycle = flip if flip else (-1, -1)
    Path(path).write_text(
        f"localparam int SCAN_CHAINS = {len(traced)};\n"
        f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n"
        f"localparam logic [SCAN_CHAINS-1:0] SCAN_INVERTED = {len(traced)}'b{inverted};\n"
        f"localparam int SCAN_CYCLES = {cycles};\n"
        f"localparam logic [31:0] SCAN_SEED = 32'd{seed};\n"
        f"localparam int SCAN_FLIP_CHAIN = {flip_chain};\n"
        f"localparam int SCAN_FLIP_CYCLE = {flip_cycle};\n")


def check_log(text, traced, cycles):
    problems = []
    for chain, result in enumerate(traced):
        length = len(result["flops"])
        pattern = rf"^scan chain {chain}: (\d+) flops, (\d+) bits compared, (\d+) mismatches"
        match = re.search(pattern, text, re.M)
        if not match:
            problems.append(f"chain {chain}: no result in the simulation log")
            continue
        seen, compared, mismatches = (int(v) for v in match.groups())
        if seen != length or compared != cycles - length + 1 or mismatches:
            problems.append(f"chain {chain}: {seen} flops, {compared} bits compared, {mismatches} mismatches")
    if not re.search(r"^scan shift passed", text, re.M):
        problems.append("the testbench did not pass")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="txbf")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra-cycles", type=int, default=512)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flip", metavar="CHAIN,CYCLE", help="expect one bit inverted, to see the check fail")
    parser.add_argument("--simulator", default="", help="simulator command with {files}, {top} and {seed}")
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--unscanned", nargs=2, metavar=("PATTERN", "COUNT"),
                        help="sequential cells left off the chains on purpose (spare flops), and their number")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    if not args.simulator and not args.trace_only:
        sys.exit("scan: FAIL: no simulator command")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        cells, primitives = read_models(args.models + args.macro_model)
        netlist = Netlist(args.netlist, args.top, cells)
        traced, problems, clocks = trace(netlist, cells, args.chains,
                                           (args.unscanned[0], int(args.unscanned[1])) if args.unscanned else None)
    except (ScanError, OSError) as error:
        sys.exit(f"scan: FAIL: {error}")

    summary = report(traced, clocks, netlist, cells)
    (out / "chains.txt").write_text(f"{args.netlist}\n{summary}\n" + "".join(f"{p}\n" for p in problems))
    with open(out / "chain_order.tsv", "w") as order:
        for chain, result in enumerate(traced):
            for position, flop in enumerate(result["flops"]):
                order.write(f"{chain}\t{position}\t{flop}\t{clocks[netlist.net(flop, 'CLK')]}\n")
    print(summary)
    print(f"scan: traced in {time.time() - started:.0f} s")
    if problems:
        for problem in problems:
            print(f"scan: {problem}")
        sys.exit("scan: FAIL")
    if args.trace_only:
        print("scan: chains PASS (not simulated)")
        return

    cycles = max(len(result["flops"]) for result in traced) + args.extra_cycles
    flip = tuple(int(v) for v in args.flip.split(",")) if args.flip else None
    macros = {Path(p).stem for p in args.macro_model}
    write_models(out / "cells.v", cells, primitives, {m for m in netlist.masters if m not in macros})
    write_parameters(out / "scan_chains.svh", traced, cycles, args.seed, flip)
    files = [f"+incdir+{out.resolve()}", str((out / "cells.v").resolve())]
    files += [str(Path(p).resolve()) for p in args.macro_model]
    files += [str(Path(args.netlist).resolve()), str(Path(args.testbench).resolve())]
    (out / "scan_sim.f").write_text("\n".join(files) + "\n")

    command = args.simulator.format(files=(out / "scan_sim.f").resolve(), top=Path(args.testbench).stem,
                                    seed=args.seed)
    print(f"scan: {cycles} shift cycles, log {out / 'sim.log'}")
    started = time.time()
    try:
        with open(out / "sim.log", "w") as log:
            status = subprocess.run(shlex.split(command), cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"scan: FAIL: the simulation did not run to its end: {error}")
    text = (out / "sim.log").read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith(("scan ", "scan:")) or "mismatch" in line:
            print(line)
    print(f"scan: simulated in {time.time() - started:.0f} s, exit status {status}")
    problems = check_log(text, traced, cycles)
    if status != 0:
        problems.append(f"the simulator exited with status {status}")
    if problems:
        for problem in problems:
            print(f"scan: {problem}")
        sys.exit("scan: FAIL")
    print("scan: PASS")


if __name__ == "__main__":
    main()
