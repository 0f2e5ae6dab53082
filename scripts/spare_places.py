#!/usr/bin/env python3
"""Centres of the spare cell groups, chosen on the globally placed design.

Every logic cell, and every 2 um of the core outside the banks, must have a group centre within
--cover um (Manhattan), and every cell of the control units within --control-cover. Centres are taken greedily from a grid of candidates, each
time the one that reaches the most cells still uncovered, the emptier one on a tie. Candidates near
a bank's keep-out or a slice site are never taken; those in crowded windows only where nothing
else reaches a cell.
"""

import argparse
import heapq
import sys
from collections import defaultdict


def read_rows(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="name master llx lly urx ury (um), one cell a line")
    parser.add_argument("--macros", required=True, help="llx lly urx ury of each bank's keep-out (um)")
    parser.add_argument("--core", required=True, nargs=4, type=float, metavar=("LLX", "LLY", "URX", "URY"))
    parser.add_argument("--blockages", help="llx lly urx ury of each placement blockage (um)")
    parser.add_argument("--sites", help="slice sites table: instance x_um y_um ...")
    parser.add_argument("--cover", type=float, required=True)
    parser.add_argument("--control-cover", type=float, required=True)
    parser.add_argument("--control-units", nargs="*", default=[])
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--clearance", type=float, required=True)
    parser.add_argument("--max-density", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Cells that global placement left over a bank are legalized out of it later, and are not counted
    keepouts = [tuple(map(float, row[:4])) for row in read_rows(args.macros)]
    skip = ("TAPCELL", "FILLER", "DECAP")
    cells = []
    over_banks = 0
    for name, master, llx, lly, urx, ury, *_ in read_rows(args.cells):
        if master.startswith(skip):
            continue
        llx, lly, urx, ury = map(float, (llx, lly, urx, ury))
        x, y = (llx + urx) / 2, (lly + ury) / 2
        if any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in keepouts):
            over_banks += 1
            continue
        control = any(name.startswith(unit + ".") for unit in args.control_units)
        cells.append(((llx + urx) / 2, (lly + ury) / 2, (urx - llx) * (ury - lly), control))
    if not cells:
        sys.exit("spare_places: no logic cells in the dump")
    sites = []
    if args.sites:
        sites = [(float(row[1]), float(row[2])) for row in read_rows(args.sites)]

    blockages = [tuple(map(float, row[:4])) for row in read_rows(args.blockages)] if args.blockages else []

    def in_blockage(x, y):
        return any(llx <= x <= urx and lly <= y <= ury for llx, lly, urx, ury in blockages)

    # Cell area in 10 um windows, from 2 um bins
    area = defaultdict(float)
    for x, y, cell_area, _ in cells:
        area[int(x // 2), int(y // 2)] += cell_area

    def density(x, y):
        bx, by = int(x // 2), int(y // 2)
        total = sum(area.get((i, j), 0.0) for i in range(bx - 2, bx + 3) for j in range(by - 2, by + 3))
        return total / 100.0

    # Slice sites in 2 um bins, for the clearance test
    site_bins = defaultdict(list)
    for x, y in sites:
        site_bins[int(x // 2), int(y // 2)].append((x, y))
    reach_bins = int(args.clearance // 2) + 1

    def near_site(x, y):
        bx, by = int(x // 2), int(y // 2)
        for i in range(bx - reach_bins, bx + reach_bins + 1):
            for j in range(by - reach_bins, by + reach_bins + 1):
                for sx, sy in site_bins.get((i, j), ()):
                    if abs(sx - x) <= args.clearance and abs(sy - y) <= args.clearance:
                        return True
        return False

    def in_keepout(x, y):
        margin = args.clearance
        return any(llx - margin <= x <= urx + margin and lly - margin <= y <= ury + margin
                   for llx, lly, urx, ury in keepouts)

    # Candidates on the grid, with the margin of a group's own size from the core's edge
    core_llx, core_lly, core_urx, core_ury = args.core
    edge = 3.0
    candidates = []
    crowded = []
    x = core_llx + edge
    while x <= core_urx - edge:
        y = core_lly + edge
        while y <= core_ury - edge:
            if not in_keepout(x, y) and not near_site(x, y):
                load = density(x, y)
                candidates.append((x, y, load))
                crowded.append(load > args.max_density)
            y += args.pitch
        x += args.pitch

    # Cells in 1 um bins: a bin is covered once its centre is within reach, less the bin's half size
    bins = {}
    for x, y, _, control in cells:
        key = (int(x), int(y))
        radius = args.control_cover if control else args.cover
        count, need = bins.get(key, (0, radius))
        bins[key] = (count + 1, min(need, radius))

    # Every 2 um of the core outside the banks' keep-outs counts as a cell too, since repair,
    # the port buffers and the tree put cells after this stage where none stood
    x = core_llx + 1.0
    while x < core_urx:
        y = core_lly + 1.0
        while y < core_ury:
            if not any(llx <= x <= urx and lly <= y <= ury for llx, lly, urx, ury in keepouts):
                key = (int(x), int(y))
                count, need = bins.get(key, (0, args.cover))
                bins[key] = (count + 1, need)
            y += 2.0
        x += 2.0
    bin_keys = list(bins)
    bin_index = {key: index for index, key in enumerate(bin_keys)}

    reach = int(args.cover) + 2
    reached = []
    for cx, cy, _ in candidates:
        members = []
        for i in range(int(cx) - reach, int(cx) + reach + 1):
            for j in range(int(cy) - reach, int(cy) + reach + 1):
                index = bin_index.get((i, j))
                if index is None:
                    continue
                count, need = bins[(i, j)]
                if abs(i + 0.5 - cx) + abs(j + 0.5 - cy) + 1.0 <= need:
                    members.append(index)
        reached.append(members)

    # Greedy cover, uncrowded candidates first; crowded ones only for what is left
    covered = [False] * len(bin_keys)
    chosen = []

    def cover_with(allowed):
        heap = []
        for number, members in enumerate(reached):
            if allowed(number):
                gain = sum(bins[bin_keys[index]][0] for index in members if not covered[index])
                if gain:
                    heapq.heappush(heap, (-gain, candidates[number][2], number))
        while heap:
            gain, load, number = heapq.heappop(heap)
            fresh = sum(bins[bin_keys[index]][0] for index in reached[number] if not covered[index])
            if not fresh:
                continue
            if fresh < -gain:
                heapq.heappush(heap, (-fresh, load, number))
                continue
            chosen.append(number)
            for index in reached[number]:
                covered[index] = True

    cover_with(lambda number: not crowded[number])
    before_crowded = len(chosen)
    cover_with(lambda number: crowded[number])

    missing = [bin_keys[index] for index, done in enumerate(covered) if not done]
    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/spare_places.py: spare group centres (um), window density, in a blockage\n")
        for number in sorted(chosen, key=lambda n: (candidates[n][0], candidates[n][1])):
            x, y, load = candidates[number]
            handle.write(f"{x:.3f} {y:.3f} {load:.2f} {int(in_blockage(x, y))}\n")
    control = sum(1 for cell in cells if cell[3])
    print(f"spare_places: {len(chosen)} groups ({len(chosen) - before_crowded} in crowded windows) "
          f"for {len(cells)} cells, {control} of them in control units; {len(candidates)} candidates; "
          f"{over_banks} cells over the banks not counted")
    if missing:
        sys.exit(f"spare_places: {len(missing)} cell bins out of reach of any candidate, first {missing[:5]}")


if __name__ == "__main__":
    main()
