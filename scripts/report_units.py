#!/usr/bin/env python3
"""Cell count and area of txbf by unit, from a flat netlist or a placed DEF."""

import argparse
import re
import sys
from collections import defaultdict

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def netlist_cells(path):
    cell = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    for line in open(path):
        match = cell.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            yield match.group(2).lstrip("\\"), match.group(1)


def def_cells(path):
    text = open(path).read()
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for line in body.splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "-":
            yield words[1].replace("\\", ""), words[2]


def unit_of(name):
    parts = name.split(".")
    if len(parts) > 2 and parts[0].startswith("g_"):
        return ".".join(parts[:2])
    if len(parts) > 1 and parts[0].startswith("u_"):
        return parts[0]
    return "(top and layout)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat netlist (.v) or DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    cells = def_cells(args.design) if args.design.endswith(".def") else netlist_cells(args.design)
    units = defaultdict(lambda: [0, 0.0, 0, 0, 0])
    unknown = set()
    for name, master in cells:
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        unit = units[unit_of(name)]
        unit[0] += 1
        unit[1] += sizes[master]
        unit[2] += bool(FLOP.match(master))
        unit[3] += master.endswith("_ASAP7_75t_SL")
        unit[4] += master.startswith("fakeram")
    if unknown:
        print(f"cells without a LEF size: {sorted(unknown)[:5]}", file=sys.stderr)
        return 1

    total = [sum(unit[i] for unit in units.values()) for i in range(5)]
    print(f"{'Unit':24} {'Cells':>8} {'Area um2':>10} {'Flops':>7} {'SLVT':>7}")
    for name in sorted(units):
        cells_, area, flops, slvt, _ = units[name]
        print(f"{name:24} {cells_:8d} {area:10.1f} {flops:7d} {slvt:7d}")
    logic = total[0] - total[4]
    print(f"{'total':24} {total[0]:8d} {total[1]:10.1f} {total[2]:7d} {total[3]:7d}")
    print(f"standard cells {logic}, SLVT share {100.0 * total[3] / max(logic, 1):.1f}%, macros {total[4]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
