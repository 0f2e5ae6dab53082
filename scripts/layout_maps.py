#!/usr/bin/env python3
"""Density and congestion maps of a layout as SVG: cell density in bins from a DEF, and the global
router's congestion report drawn over the outline and the banks."""

import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import PHYSICAL_ONLY, Def, read_lef_sizes

SCALE = 3.0


def header(design, title):
    width, height = design.die[2] * SCALE, design.die[3] * SCALE
    return [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 24:.0f}">',
            f'<rect width="100%" height="100%" fill="white"/>',
            f'<title>{title}</title>',
            f'<g transform="translate(0,24)">',
            f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="none" stroke="black"/>']


def box(design, x1, y1, x2, y2, style):
    top = design.die[3]
    return (f'<rect x="{x1 * SCALE:.1f}" y="{(top - y2) * SCALE:.1f}" width="{(x2 - x1) * SCALE:.1f}" '
            f'height="{(y2 - y1) * SCALE:.1f}" {style}/>')


def banks(design, sizes):
    shapes = []
    for master, place in design.components.values():
        if place and master.startswith("fakeram"):
            width, height = sizes[master]
            shapes.append(box(design, place[0], place[1], place[0] + width, place[1] + height,
                              'fill="rgb(190,200,255)" stroke="blue"'))
    return shapes


def density_map(design, sizes, bin_um):
    area = defaultdict(float)
    for master, place in design.components.values():
        if not place or PHYSICAL_ONLY.match(master) or master.startswith(("TAPCELL", "fakeram")):
            continue
        if master not in sizes:
            sys.exit(f"layout_maps: no LEF size for {master}")
        width, height = sizes[master]
        area[(int(place[0] // bin_um), int(place[1] // bin_um))] += width * height
    shapes = []
    for (column, row), used in area.items():
        level = min(1.0, used / (bin_um * bin_um))
        shade = int(255 * (1.0 - level))
        x, y = column * bin_um, row * bin_um
        shapes.append(box(design, x, y, x + bin_um, y + bin_um, f'fill="rgb(255,{shade},{shade})"'))
    peak = max(area.values()) / (bin_um * bin_um) if area else 0.0
    return shapes, peak


def congestion_map(design, report):
    text = open(report).read()
    found = re.findall(r"capacity:(\d+) usage:(\d+) congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - "
                       r"\(([\d.]+), ([\d.]+)\)", text)
    if "violation type" in text and not found:
        sys.exit("layout_maps: congestion report not understood")
    shapes = []
    for capacity, usage, over, x1, y1, x2, y2 in found:
        strength = min(1.0, int(over) / 4.0)
        shade = int(200 * (1.0 - strength))
        shapes.append(box(design, float(x1), float(y1), float(x2), float(y2), f'fill="rgb(255,{shade},0)"'))
    return shapes, len(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--density", help="SVG of the cell density")
    parser.add_argument("--congestion-report", help="the global router's congestion report")
    parser.add_argument("--congestion", help="SVG of the congestion")
    parser.add_argument("--bin", type=float, default=5.0, help="density bin in um")
    args = parser.parse_args()

    design = Def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    if args.density:
        shapes, peak = density_map(design, sizes, args.bin)
        title = f"cell density in {args.bin:g} um bins, white 0% to red 100%, peak {100 * peak:.0f}%"
        with open(args.density, "w") as out:
            out.write("\n".join(header(design, title) + shapes + banks(design, sizes) + ["</g></svg>"]))
        print(f"density: peak {100 * peak:.1f}% in {args.bin:g} um bins")
    if args.congestion:
        if not args.congestion_report:
            sys.exit("layout_maps: --congestion needs --congestion-report")
        shapes, count = congestion_map(design, args.congestion_report)
        title = f"global-route overflow: {count} gcells over capacity, yellow 1 to red 4 tracks"
        with open(args.congestion, "w") as out:
            out.write("\n".join(header(design, title) + shapes + banks(design, sizes) + ["</g></svg>"]))
        print(f"congestion: {count} gcells over capacity")


if __name__ == "__main__":
    main()
