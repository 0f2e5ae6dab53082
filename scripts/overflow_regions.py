#!/usr/bin/env python3
"""Global-route overflow by layer and by region of the floorplan, with a map of where it lies."""

import argparse
import csv
import re
import sys
from collections import defaultdict

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
COLOURS = {"M2": "rgb(0,110,220)", "M3": "rgb(0,170,80)", "M4": "rgb(150,0,200)",
           "M5": "rgb(230,140,0)", "M6": "rgb(220,0,0)", "M7": "rgb(120,80,0)"}
SCALE = 3.0
ROW = 0.27


def read_usage(path):
    edges, banks, die = [], {}, None
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            box = tuple(float(row[k]) for k in ("x1", "y1", "x2", "y2"))
            match = re.search(r"g_bank\[(\d+)\]", row["object"])
            if row["object"] in LAYERS:
                edges.append((row["object"], box, int(row["usage"]) - int(row["capacity"])))
            elif match:
                banks[int(match.group(1))] = box
            elif row["object"] == "die":
                die = box
    return edges, banks, die


def read_slices(path):
    slices = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            _, x, y, name, _ = line.split()
            box = slices.setdefault(name, [1e9, 1e9, -1e9, -1e9])
            box[0], box[1] = min(box[0], float(x)), min(box[1], float(y))
            box[2], box[3] = max(box[2], float(x)), max(box[3], float(y) + ROW)
    return slices


def regions(banks, slices, die, flop_width):
    # West to east: banks, the channels between them and the hub pieces between slices
    edges = [(box[0], box[2], f"B{index}") for index, box in banks.items()]
    for name, box in slices.items():
        edges.append((box[0], box[2] + flop_width, f"slice {name}"))
    edges.sort()
    cuts = []
    position = die[0]
    for x1, x2, name in edges:
        if x1 - position > 0.1:
            cuts.append((position, x1, None))
        cuts.append((x1, x2, name))
        position = x2
    cuts.append((position, die[2], None))
    named = []
    for index, (x1, x2, name) in enumerate(cuts):
        if name is None:
            west = cuts[index - 1][2] if index else None
            east = cuts[index + 1][2] if index + 1 < len(cuts) else None
            if west and east and west.startswith("B") and east.startswith("B"):
                name = f"channel {west}/{east}" if x2 - x1 > 2 else f"{west}/{east}"
            elif west is None:
                name = "west strip"
            elif east is None:
                name = "east strip"
            else:
                name = f"hub, {west or 'edge'} to {east or 'edge'}"
        named.append((x1, x2, name))
    return named


def svg_map(path, edges, banks, slices, die):
    width, height = die[2] * SCALE, die[3] * SCALE

    def rect(x1, y1, x2, y2, style):
        return (f'<rect x="{x1 * SCALE:.1f}" y="{(die[3] - y2) * SCALE + 24:.1f}" '
                f'width="{(x2 - x1) * SCALE:.1f}" height="{(y2 - y1) * SCALE:.1f}" {style}/>')

    shapes = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 30:.0f}">',
              '<rect width="100%" height="100%" fill="white"/>',
              rect(*die, 'fill="none" stroke="black"')]
    for index, box in sorted(banks.items()):
        shapes.append(rect(*box, 'fill="rgb(210,215,255)" stroke="blue"'))
        shapes.append(f'<text x="{(box[0] + 5) * SCALE:.0f}" y="{(die[3] - 10) * SCALE + 24:.0f}" '
                      f'font-family="DejaVu Sans" font-size="14">B{index}</text>')
    for name, box in slices.items():
        shapes.append(rect(*box, 'fill="rgb(235,235,235)" stroke="gray"'))
    for layer, box, over in edges:
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        shapes.append(f'<circle cx="{x * SCALE:.1f}" cy="{(die[3] - y) * SCALE + 24:.1f}" '
                      f'r="{3 + over}" fill="{COLOURS[layer]}"/>')
    for index, layer in enumerate(LAYERS):
        shapes.append(f'<circle cx="{10 + index * 70}" cy="12" r="5" fill="{COLOURS[layer]}"/>')
        shapes.append(f'<text x="{18 + index * 70}" y="17" font-family="DejaVu Sans" font-size="14">{layer}</text>')
    shapes.append(f'<text x="{10 + 6 * 70}" y="17" font-family="DejaVu Sans" font-size="14">overflowed gcell edges; banks blue, '
                  'slices gray</text>')
    shapes.append("</svg>")
    with open(path, "w") as handle:
        handle.write("\n".join(shapes) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("usage", help="table of scripts/gcell_usage.tcl")
    parser.add_argument("--slices", required=True, help="slice site table")
    parser.add_argument("--flop-width", type=float, default=1.458)
    parser.add_argument("--svg", help="map to write")
    args = parser.parse_args()

    edges, banks, die = read_usage(args.usage)
    slices = read_slices(args.slices)
    if not banks or die is None:
        print("no banks or die in the usage table", file=sys.stderr)
        return 1
    cuts = regions(banks, slices, die, args.flop_width)
    band = (min(b[1] for b in slices.values()), max(b[3] for b in slices.values()))

    table = defaultdict(lambda: defaultdict(int))
    in_band = defaultdict(int)
    for layer, box, over in edges:
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        name = next(c for c in cuts if c[0] <= x < c[1])
        table[name][layer] += over
        if band[0] <= y < band[1]:
            in_band[name] += over

    header = ["Region", "x um", *LAYERS, "Total", "In slice rows"]
    rows = []
    for cut in cuts:
        if cut not in table:
            continue
        counts = table[cut]
        rows.append([cut[2], f"{cut[0]:.1f} to {cut[1]:.1f}", *(str(counts[l] or "") for l in LAYERS),
                     str(sum(counts.values())), str(in_band[cut])])
    totals = [sum(table[c][l] for c in table) for l in LAYERS]
    rows.append(["total", "", *(str(t) for t in totals), str(sum(totals)), str(sum(in_band.values()))])
    widths = [max(len(r[i]) for r in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    print(rule)
    print(" ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in rows:
        print(" ".join(c.ljust(w) for c, w in zip(row, widths)))
    print(rule)
    print(f"slice rows y = {band[0]:.2f} to {band[1]:.2f} um")
    if args.svg:
        svg_map(args.svg, edges, banks, slices, die)
    return 0


if __name__ == "__main__":
    sys.exit(main())
