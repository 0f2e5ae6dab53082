#!/usr/bin/env python3
"""Gives every lane pipeline register and triangular-array flop of txbf a bit-ordered site.

Slice members are found by register name in the synthesized netlist:

    lane pipeline registers   g_lane[L].u_lane.<word>[<bit>]   every flop of lane L
    triangular-array flops    u_tri.<word>[<bit>]              every flop of the array

The last index of a register name is its bit, and the rest names its word; a register without an
index is bit 0 of its own word. Each slice splits the rows of the slice area into as many bands
as its widest word has bits, and bit i of every word sits in band i, counted from the south. The
slices stand side by side from west to east: the first half of the lanes, the triangular array,
the other lanes. Within a band, a slice's words fill its columns one row after another, in word
order.

The script writes the placement commands (a Tcl file of the flow) and the site table that the
floorplan check compares with the placed design.
"""

import argparse
import re
import sys
from collections import defaultdict

LANE = re.compile(r"^g_lane\[(?P<lane>\d+)\]\.u_lane\.(?P<register>.+)$")
TRI = re.compile(r"^u_tri\.(?P<register>.+)$")
BIT = re.compile(r"^(?P<word>.*)\[(?P<bit>\d+)\]$")
FLOP = re.compile(r"^DFFHQNx(?P<size>\d)_(?P<flavor>ASAP7_75t_\w+)$")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def read_lef_widths(paths):
    widths, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                widths[name] = float(words[1])
    return widths


def slice_flops(netlist):
    """{slice: {bit: [(word, instance, scan master)]}} from the flops of a flat netlist."""
    cell = re.compile(r"^\s*(DFFHQNx\d_ASAP7_75t_\w+)\s+\\?(\S+)\s*\(")
    slices = defaultdict(lambda: defaultdict(list))
    for line in open(netlist):
        match = cell.match(line)
        if not match:
            continue
        master, instance = match.groups()
        register = instance.split("$")[0]
        lane, tri = LANE.match(register), TRI.match(register)
        if lane:
            key, inner = f"lane{int(lane.group('lane')):02d}", lane.group("register")
        elif tri:
            key, inner = "tri", tri.group("register")
        else:
            continue
        bit_match = BIT.match(inner)
        word, bit = (bit_match.group("word"), int(bit_match.group("bit"))) if bit_match else (inner, 0)
        flop = FLOP.match(master)
        scan_master = f"SDFHx{flop.group('size')}_{flop.group('flavor')}"
        slices[key][bit].append((word, instance, scan_master))
    return slices


def read_floorplan(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+)", text, re.M):
        site, x, y, orient, count, step = match.groups()
        rows.append((int(y) / dbu, int(x) / dbu, (int(x) + int(count) * int(step)) / dbu, orient, int(step) / dbu))
    blocked = defaultdict(list)
    banks = []
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", body):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu
        if master.startswith("fakeram"):
            banks.append(x)
        elif master.startswith("TAPCELL"):
            blocked[round(y, 3)].append((x, x + 0.108))
    return rows, blocked, sorted(banks)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan DEF with rows, banks and taps")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bank-width", type=float, default=16.72)
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--band-floor", type=float, default=0.30, help="south end of the slice area, share of the core height")
    parser.add_argument("--band-ceiling", type=float, default=0.70, help="north end of the slice area")
    parser.add_argument("--density", type=float, default=0.5, help="share of a slice column taken by its flops")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    widths = read_lef_widths(args.lef)
    slices = slice_flops(args.netlist)
    if not slices:
        print("no lane or triangular-array registers in the netlist", file=sys.stderr)
        return 1
    rows, blocked, banks = read_floorplan(args.floorplan)
    if len(banks) != 8:
        print(f"expected eight banks in the floorplan, found {len(banks)}", file=sys.stderr)
        return 1

    # Slice area: the hub between the second and third bank pair, middle rows
    hub_x1 = banks[3] + args.bank_width + args.halo
    hub_x2 = banks[4] - args.halo
    core_y1 = min(row[0] for row in rows)
    core_y2 = max(row[0] for row in rows) + 0.27
    floor = core_y1 + args.band_floor * (core_y2 - core_y1)
    ceiling = core_y1 + args.band_ceiling * (core_y2 - core_y1)
    middle = (hub_x1 + hub_x2) / 2
    hub_rows = {}
    for y, x1, x2, orient, step in rows:
        if floor <= y < ceiling and x1 <= middle <= x2:
            hub_rows[y] = (orient, step, x1)
            hub_x1, hub_x2 = max(hub_x1, x1), min(hub_x2, x2)
    band_ys = sorted(hub_rows)
    bits = {key: 1 + max(bits_of) for key, bits_of in slices.items()}
    rows_per_band = {key: len(band_ys) // count for key, count in bits.items()}
    if min(rows_per_band.values()) < 1:
        print(f"{max(bits.values())} bit bands do not fit in {len(band_ys)} rows", file=sys.stderr)
        return 1

    # West to east: half the lanes, the triangular array, the other lanes
    lanes = sorted(key for key in slices if key.startswith("lane"))
    order = lanes[:len(lanes) // 2] + (["tri"] if "tri" in slices else []) + lanes[len(lanes) // 2:]
    pitch = max(widths[master] for bits_of in slices.values() for flops in bits_of.values()
                for _, _, master in flops) / args.density
    columns = {key: max(-(-len(flops) // rows_per_band[key]) for flops in slices[key].values()) for key in order}
    needed = sum(columns.values()) * pitch
    if needed > hub_x2 - hub_x1:
        print(f"slices need {needed:.1f} um of the hub's {hub_x2 - hub_x1:.1f} um", file=sys.stderr)
        return 1
    gap = (hub_x2 - hub_x1 - needed) / len(order)

    taken = defaultdict(list)
    for y, spans in blocked.items():
        taken[y].extend(spans)

    def free_site(x, y, width, step, origin):
        x = origin + round((x - origin) / step) * step
        while any(x < end and x + width > start for start, end in taken[round(y, 3)]):
            x += step
        taken[round(y, 3)].append((x, x + width))
        return x

    sites = []
    x = hub_x1 + gap / 2
    for key in order:
        height = rows_per_band[key]
        for bit in range(bits[key]):
            flops = sorted(slices[key].get(bit, []), key=lambda flop: natural(flop[0]))
            band = band_ys[bit * height:(bit + 1) * height]
            for index, (word, instance, master) in enumerate(flops):
                y = band[index % height]
                orient, step, origin = hub_rows[y]
                column_x = x + (index // height) * pitch
                site_x = free_site(column_x, y, widths[master], step, origin)
                sites.append((instance, site_x, y, "R0" if orient == "N" else "MX", key, bit))
        x += columns[key] * pitch + gap

    def db_name(instance):
        return instance.replace("[", "\\[").replace("]", "\\]")

    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by scripts/gen_slice_sites.py from the synthesized register names; do not edit.\n")
        for instance, site_x, y, orient, key, bit in sites:
            tcl.write(f"place_inst -name {{{db_name(instance)}}} -location {{{site_x:.3f} {y:.3f}}} "
                      f"-orientation {orient} -status FIRM\n")
    with open(args.table, "w") as table:
        table.write("# Generated by scripts/gen_slice_sites.py from the synthesized register names; do not edit.\n")
        table.write("# instance x_um y_um slice bit\n")
        for instance, site_x, y, orient, key, bit in sites:
            table.write(f"{db_name(instance)} {site_x:.3f} {y:.3f} {key} {bit}\n")
    print(f"{len(sites)} slice flops in {len(order)} slices, bands of {min(rows_per_band.values())} to "
          f"{max(rows_per_band.values())} rows, "
          f"column pitch {pitch:.3f} um, {needed:.1f} of {hub_x2 - hub_x1:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
