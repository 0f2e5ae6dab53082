#!/usr/bin/env python3
"""Puts scan_en on the SE pin of every clock gate in a flat netlist, in place of a tie."""
import re
import sys

netlist, enable = sys.argv[1:]
text = open(netlist).read()

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ties = {}
loads = {}
gates = []
for match in instance.finditer(text):
    master, name, body = match.groups()
    pins = {p: n.strip() for p, n in pin.findall(body)}
    if master.startswith("TIELO"):
        ties[pins["L"]] = match
        continue
    for p, net in pins.items():
        loads.setdefault(net, []).append((master, p))
    if master.startswith("ICG"):
        gates.append((match, pins))

if f"input {enable};" not in text and not re.search(rf"\binput\s+{enable}\s*;", text):
    sys.exit(f"{netlist}: no input port {enable}")

# Reconnect gates whose SE sits on a tie; a tie left without loads goes
edits = []
moved = 0
freed = set()
for match, pins in gates:
    net = pins.get("SE")
    if net == enable:
        continue
    if net not in ties:
        sys.exit(f"{netlist}: clock gate {match.group(2)} has SE on {net}, neither tie nor {enable}")
    body = re.sub(r"\.SE\s*\([^()]*\)", f".SE({enable})", match.group(0))
    edits.append((match.start(), match.end(), body))
    moved += 1
    freed.add(net)
for net in freed:
    if all(master.startswith("ICG") and p == "SE" for master, p in loads[net]):
        match = ties[net]
        edits.append((match.start(), match.end(), ""))

parts = []
last = 0
for start, end, body in sorted(edits):
    parts += [text[last:start], body]
    last = end
text = "".join(parts) + text[last:]
open(netlist, "w").write(text)

left = [m.group(2) for m in instance.finditer(text)
        if m.group(1).startswith("ICG") and dict((p, n.strip()) for p, n in pin.findall(m.group(3))).get("SE") != enable]
if left:
    sys.exit(f"{netlist}: clock gates without {enable} on SE: {left[:5]}")
print(f"clock gates: {moved} moved from a tie to {enable}, {len(freed)} tie nets left")
