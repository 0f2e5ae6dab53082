#!/usr/bin/env python3
"""Sign-off's power on the workload by kind of cell, by threshold voltage and at the clock pins."""

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

KINDS = ["banks", "clock tree", "clock gates", "flops", "hold buffers", "repair buffers",
         "port buffers", "scan buffers", "other logic", "fill and taps"]
LOADS = ["wire", "flop", "gate", "bank", "buffer", "other"]


def kind_of(name, cell):
    leaf = name.rsplit(".", 1)[-1]
    if cell.startswith("fakeram"):
        return "banks"
    if re.match(r"clkbuf|cfg_clk_delay", leaf):
        return "clock tree"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "flops"
    if leaf.startswith("hold"):
        return "hold buffers"
    if re.match(r"rebuffer|load_slew|remap", leaf):
        return "repair buffers"
    if re.match(r"input\d|output\d", leaf):
        return "port buffers"
    if re.match(r"scan_(en_tree|in_buffer|out_buffer)", leaf):
        return "scan buffers"
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
        return "fill and taps"
    return "other logic"


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else "-"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append(" ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="instances.tsv of sign-off's power check")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--activity", required=True, help="activity.tcl of sign-off's activity check")
    parser.add_argument("--sram-lib", required=True, help="Liberty of the SRAM")
    parser.add_argument("--clock-loads", help="table of scripts/clock_loads.tcl")
    parser.add_argument("--report", help="sign-off's report.json, for its total")
    args = parser.parse_args()

    # Per-instance figures
    power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    leakage = collections.defaultdict(lambda: [0, 0.0, 0.0])
    switching = {}
    banks = []
    above, below = [0, 0.0], [0, 0.0]
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            internal, switch, leak = (float(row[k]) for k in ("internal_w", "switching_w", "leakage_w"))
            kind = kind_of(row["instance"], row["cell"])
            entry = power[kind]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switch
            entry[3] += leak
            if kind != "fill and taps":
                vt = leakage[vt_of(row["cell"]) if kind != "banks" else "bank"]
                vt[0] += 1
                vt[1] += leak
                vt[2] += internal + switch + leak
            switching[row["instance"]] = switch
            if kind == "clock tree":
                side = above if re.search(r"_(core|cfg)_clk$|^cfg_clk_delay", row["instance"]) else below
                side[0] += 1
                side[1] += internal
            if kind == "banks":
                banks.append(row["instance"])

    # Power that sign-off adds to each SRAM beyond its Liberty
    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle)["power"]["macro_mw"]
    added = sum(macro_mw.get("fakeram_256x128", 0.0) for _ in banks) * 1e-3

    cell_sum = sum(sum(v[1:]) for v in power.values())
    total = cell_sum + added
    rows = []
    for kind in KINDS:
        count, internal, switch, leak = power.get(kind, [0, 0.0, 0.0, 0.0])
        if kind == "fill and taps" and internal + switch + leak == 0:
            continue
        share = (internal + switch + leak) / total * 100
        rows.append([kind, f"{count:,}", mw(internal), mw(switch), mw(leak),
                     mw(internal + switch + leak), f"{share:.1f}"])
    rows.append([f"banks, {len(banks)} x power.macro_mw", "", "", "", "", mw(added),
                 f"{added / total * 100:.1f}"])
    sums = [sum(v[i] for v in power.values()) for i in (1, 2, 3)]
    rows.append(["total", f"{sum(v[0] for v in power.values()) - power['fill and taps'][0]:,}",
                 *(mw(s) for s in sums), mw(total), "100.0"])
    print(table(["Kind", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "%"], rows))
    print()
    if args.report:
        with open(args.report) as handle:
            reported = json.load(handle)["figures"]["power_mw"]
        print(f"sign-off total {reported:.2f} mW, this table {total * 1e3:.2f} mW, "
              f"difference {reported - total * 1e3:+.3f} mW")
        print()

    rows = []
    for vt in ("L", "SL", "R", "bank"):
        count, leak, all_power = leakage.get(vt, [0, 0.0, 0.0])
        rows.append([vt, f"{count:,}", mw(leak), mw(all_power)])
    print(table(["Vt", "Cells", "Leakage mW", "Total mW"], rows))
    print()

    # Banks: the clock pin's energy against the rest of the Liberty power
    with open(args.sram_lib) as handle:
        text = handle.read()
    clock_block = re.search(r"pin\(clk\)\s*\{(.*?)\n    \}", text, re.S).group(1)
    energies = [float(v) for v in re.findall(r'values \("([\d.]+),', clock_block)]
    rates = {}
    with open(args.activity) as handle:
        for line in handle:
            match = re.match(r'set "::so::activity\((.*?)\.u_ram\.(clk|ce_in)\)" \{(\S+) (\S+)\}', line)
            if match:
                rates[(match.group(1).replace("\\", ""), match.group(2))] = (float(match.group(3)),
                                                                            float(match.group(4)))
    bank_clock = 0.0
    duty = []
    for bank in banks:
        base = bank.rsplit(".u_ram", 1)[0]
        bank_clock += sum(energies) / len(energies) * 1e-12 * rates[(base, "clk")][0]
        duty.append(rates[(base, "ce_in")][1])
    count, internal, switch, leak = power["banks"]
    rows = [
        ["clock pin, every cycle", f"{bank_clock * 1e3:.3f}"],
        ["other pins (access)", f"{(internal - bank_clock) * 1e3:.3f}"],
        ["read data nets", f"{switch * 1e3:.3f}"],
        ["leakage", f"{leak * 1e3:.3f}"],
        ["power.macro_mw, flat", f"{added * 1e3:.3f}"],
        ["total", f"{(internal + switch + leak + added) * 1e3:.3f}"],
    ]
    print(table([f"Bank power ({len(banks)} banks)", "mW"], rows))
    print(f"clock energy {sum(energies) / len(energies):.3f} pJ per edge, ce_in high in "
          f"{min(duty) * 100:.2f} to {max(duty) * 100:.2f}% of the time")
    print()

    # Clock tree switching by what the nets drive
    if args.clock_loads:
        split = dict.fromkeys(LOADS, 0.0)
        ungated = dict.fromkeys(LOADS, 0.0)
        caps = dict.fromkeys(LOADS, 0.0)
        with open(args.clock_loads) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                loads = {load: float(row[f"{load}_ff"]) for load in LOADS}
                net_cap = sum(loads.values())
                if net_cap == 0:
                    continue
                # The tree above the clock gates is named after its root
                root = re.search(r"_(core|cfg)_clk$|^cfg_clk_delay", row["driver"])
                for load in LOADS:
                    caps[load] += loads[load]
                    split[load] += switching[row["driver"]] * loads[load] / net_cap
                    if root:
                        ungated[load] += switching[row["driver"]] * loads[load] / net_cap
        names = {"wire": "wire", "flop": "flop clock pins", "gate": "clock gate pins",
                 "bank": "bank clock pins", "buffer": "clock buffer inputs", "other": "other pins"}
        rows = [[names[load], f"{caps[load] / 1e3:.2f}", mw(split[load]), mw(ungated[load])]
                for load in LOADS if caps[load] > 0]
        rows.append(["total", f"{sum(caps.values()) / 1e3:.2f}", mw(sum(split.values())),
                     mw(sum(ungated.values()))])
        print(table(["Clock net load", "pF", "Switching mW", "Above the gates mW"], rows))
        print(f"clock buffers above the gates {above[0]:,}, internal {mw(above[1])} mW; "
              f"below them {below[0]:,}, internal {mw(below[1])} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
