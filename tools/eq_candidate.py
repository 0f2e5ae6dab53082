#!/usr/bin/env python3
"""Copy of a netlist for eqcheck: the scan outputs become inner wires, since the reference drops them."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("ports", nargs="*", help="outputs to turn into wires")
parser.add_argument("--change-gate", metavar="PORT",
                    help="swap AND2 and OR2 (or NAND2 and NOR2) in the first gate behind PORT, to see the check fail")
args = parser.parse_args()

text = open(args.source).read()
for port in args.ports:
    header = re.compile(r"(module\s+\w+\s*\()([^;]*);", re.S)
    if not header.search(text):
        sys.exit(f"{args.source}: no module header")
    text = header.sub(lambda m: m.group(1) + re.sub(rf",\s*{port}\b|\b{port}\s*,", "", m.group(2)) + ";", text, count=1)
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;",
                          lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{args.source}: no output {port}")

# Mutant for the self-test: walk back from the port through buffers to the first logic gate
if args.change_gate:
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    drivers = {}
    for match in instance.finditer(text):
        pins = {p: n.strip() for p, n in pin.findall(match.group(3))}
        if "Y" in pins:
            drivers[pins["Y"]] = (match, pins)
    net = args.change_gate
    while net in drivers and drivers[net][0].group(1).startswith("BUF"):
        net = drivers[net][1]["A"]
    if net not in drivers:
        sys.exit(f"{args.source}: no gate drives {args.change_gate}")
    match = drivers[net][0]
    swap = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2"}
    kind = re.match(r"(N?AND2|N?OR2)(x\w+)$", match.group(1))
    if not kind:
        sys.exit(f"{args.source}: {match.group(2)} ({match.group(1)}) behind {args.change_gate} is no two-input AND or OR")
    master = swap[kind.group(1)] + kind.group(2)
    text = text[:match.start(1)] + master + text[match.end(1):]
    print(f"changed {match.group(2)} from {match.group(1)} to {master}, in front of {args.change_gate}")

open(args.target, "w").write(text)
