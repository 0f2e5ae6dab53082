#!/usr/bin/env python3
"""Where the worst static drop of each rail lies in a sign-off run, and what sits there.

Reads only what sign-off wrote for its drop check (the node voltages, the branch currents and the log
in ir/, the power of every instance in power/) and places it on the routed DEF: the macros, the
rail's straps and via stacks on M5 to M9, the supply points, and where the standard cell rail that
holds the worst node is joined to the layers above. With --against, the same places are read in the
run of an earlier release. The script computes no drop of its own.

Exits 1 if a report lacks what is read from it, or if the worst node of the voltage map is not the
worst drop of the log.
"""

import argparse
import bisect
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

RAILS = ("VDD", "VSS")


class ReportError(Exception):
    pass


# Sign-off's reports

def read_log(run, net):
    text = (run / "ir" / f"{net}.log").read_text()
    figures = {}
    for key in ("Supply voltage", "Worstcase IR drop", "Percentage drop", "Total power"):
        match = re.search(rf"^{key}\s*:\s*(\S+)", text, re.M)
        if not match:
            raise ReportError(f"{run}/ir/{net}.log: no '{key}' line")
        figures[key] = float(match.group(1))
    return figures


def read_voltages(run, net):
    path = run / "ir" / f"{net}.voltage.csv"
    nodes = []
    with open(path) as stream:
        rows = csv.DictReader(stream)
        for row in rows:
            nodes.append((row["Instance"].replace("\\", ""), row["Layer"], float(row["X location"]),
                          float(row["Y location"]), float(row["Voltage"])))
    if not nodes:
        raise ReportError(f"{path}: no nodes")
    return nodes


def read_power(run):
    path = run / "power" / "instances.tsv"
    power = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["total_w"]))
    if not power:
        raise ReportError(f"{path}: no instances")
    return power


def read_sources(run, net, dbu):
    # The supply points that the drop check was given, as M9 boxes in database units
    text = (run / "ir" / f"{net}.tcl").read_text()
    line = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not line:
        raise ReportError(f"{run}/ir/{net}.tcl: no supply points")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line.group(1))
    if not boxes:
        raise ReportError(f"{run}/ir/{net}.tcl: supply points not understood")
    return [((int(x1) + int(x2)) / 2 / dbu, (int(y1) + int(y2)) / 2 / dbu) for _, x1, y1, x2, y2 in boxes]


def rail_feeds(run, net, y):
    """x of every via from the M2 rail at y up to M3, from the branch currents of the drop check,
    with the current through it (A)."""
    path = run / "ir" / f"{net}.current.csv"
    tag = f"{y:.4f}"
    feeds = []
    with open(path) as stream:
        header = stream.readline()
        if not header.startswith("Node0 Layer"):
            raise ReportError(f"{path}: unexpected header")
        for line in stream:
            if not line.startswith("M2,") or ",M3," not in line:
                continue
            fields = line.rstrip().split(",")
            if fields[2] == tag and fields[5] == tag:
                feeds.append((float(fields[1]), abs(float(fields[6]))))
    return sorted(feeds)


# Routed DEF and LEF

def read_def(path, nets):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ReportError(f"{path}: no UNITS line")
    dbu = int(units.group(1))

    # Via layers
    via_layers = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", vias.group(1) if vias else "", re.S | re.M):
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
        if layers:
            via_layers[name] = f"{layers.group(1)}-{layers.group(2)}"
        else:
            metals = sorted({m for m in re.findall(r"RECT (M\d+)", body)}, key=lambda m: int(m[1:]))
            via_layers[name] = "-".join(metals)

    # Macros
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise ReportError(f"{path}: no COMPONENTS section")
    placed = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                        components.group(1), re.M)
    instances = [(name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient)
                 for name, master, x, y, orient in placed]

    # Special nets
    grids = {}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        raise ReportError(f"{path}: no SPECIALNETS section")
    for net in nets:
        body = re.search(rf"^\s*- {net} .*?;\s*$", special.group(1), re.S | re.M)
        if not body:
            raise ReportError(f"{path}: no special net {net}")
        stripes, cuts = [], []
        for line in body.group(0).splitlines():
            match = re.search(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) (.*)$", line)
            if not match or match.group(3) == "DRCFILL":
                continue
            layer, width, x, y, rest = match.group(1), int(match.group(2)), int(match.group(4)), \
                int(match.group(5)), match.group(6).strip()
            end = re.match(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
            if end:
                x2 = x if end.group(1) == "*" else int(end.group(1))
                y2 = y if end.group(2) == "*" else int(end.group(2))
                half = width / 2
                if y2 == y:
                    box = (min(x, x2), y - half, max(x, x2), y + half)
                else:
                    box = (x - half, min(y, y2), x + half, max(y, y2))
                stripes.append((layer, tuple(v / dbu for v in box)))
            elif rest in via_layers:
                cuts.append((via_layers[rest], x / dbu, y / dbu))
        grids[net] = (stripes, cuts)
    return dbu, instances, grids


def read_blocks(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if re.search(r"CLASS BLOCK", body) and size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def macro_boxes(instances, sizes):
    boxes = []
    for name, master, x, y, orient in instances:
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((name, master, (x, y, x + width, y + height)))
    return boxes


# Geometry

def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


def nearest(x, y, items, key):
    best = None
    for item in items:
        distance = key(item)
        if best is None or distance < best[0]:
            best = (distance, item)
    return best


def macro_place(x, y, boxes):
    """Where a point stands against the nearest macro: inside, or which side and how far."""
    distance, (name, master, box) = nearest(x, y, boxes, lambda item: box_distance(x, y, item[2]))
    if distance == 0:
        return f"over {name} ({master})"
    sides = []
    if y > box[3]:
        sides.append(f"{y - box[3]:.2f} um above its top edge")
    if y < box[1]:
        sides.append(f"{box[1] - y:.2f} um below its bottom edge")
    if x > box[2]:
        sides.append(f"{x - box[2]:.2f} um east of its east edge")
    if x < box[0]:
        sides.append(f"{box[0] - x:.2f} um west of its west edge")
    within = " (within its x span)" if box[0] <= x <= box[2] else ""
    return f"{name} ({master}, x {box[0]:.2f} to {box[2]:.2f}, y {box[1]:.2f} to {box[3]:.2f}): " \
           + ", ".join(sides) + within


# One run's view of a place

class Run:
    def __init__(self, label, folder, def_path, lefs):
        self.label = label
        self.folder = Path(folder)
        self.dbu, instances, self.grids = read_def(def_path, RAILS)
        self.macros = macro_boxes(instances, read_blocks(lefs))
        if not self.macros:
            raise ReportError(f"{def_path}: no placed block macro")
        self.power = read_power(self.folder)
        self.logs = {net: read_log(self.folder, net) for net in RAILS}
        self.nodes = {net: read_voltages(self.folder, net) for net in RAILS}
        self.sources = {net: read_sources(self.folder, net, self.dbu) for net in RAILS}
        self.supply = self.logs["VDD"]["Supply voltage"]

    def drop(self, net, voltage):
        return self.supply - voltage if net == "VDD" else voltage

    def worst(self, net, count=1):
        ranked = sorted(self.nodes[net], key=lambda node: -self.drop(net, node[4]))
        return ranked[:count]

    def at(self, net, x, y):
        """The node nearest to (x, y) and the worst node within 1 um of it."""
        near = min(self.nodes[net], key=lambda node: math.hypot(node[2] - x, node[3] - y))
        close = [node for node in self.nodes[net] if abs(node[2] - x) <= 1 and abs(node[3] - y) <= 1]
        return near, max(close, key=lambda node: self.drop(net, node[4])) if close else None

    def cells_in(self, net, x1, y1, x2, y2, rail_y=None):
        found = []
        for name, _, x, y, _ in self.nodes[net]:
            if x1 <= x <= x2 and y1 <= y <= y2 and (rail_y is None or abs(y - rail_y) < 0.005):
                cell, watts = self.power.get(name, ("?", 0.0))
                found.append((watts, name, cell, x, y))
        return sorted(found, reverse=True)


# Report

def watts_text(watts):
    return f"{watts * 1e6:.1f} uW"


def cell_lines(cells, limit, feeds=None):
    lines = []
    for watts, name, cell, x, y in cells[:limit]:
        where = f"({x:.2f}, {y:.2f})"
        if feeds:
            where += f", {min(x - feeds[0], feeds[1] - x):.1f} um from the nearer feed"
        lines.append(f"    {watts_text(watts):>10}  {name}  {cell}  {where}")
    return lines


def feed_span(feeds, x):
    xs = [f[0] for f in feeds]
    index = bisect.bisect_left(xs, x)
    west = feeds[index - 1] if index > 0 else None
    east = feeds[index] if index < len(feeds) else None
    return west, east


def grid_lines(run, net, x, y):
    stripes, cuts = run.grids[net]
    lines = []
    for layer in ("M5", "M6", "M7", "M8", "M9"):
        on_layer = [s for s in stripes if s[0] == layer]
        if not on_layer:
            lines.append(f"    {layer} strap: none on {net}")
            continue
        distance, (_, box) = nearest(x, y, on_layer, lambda s: box_distance(x, y, s[1]))
        lines.append(f"    nearest {layer} strap: {distance:.2f} um (x {box[0]:.2f} to {box[2]:.2f}, "
                     f"y {box[1]:.2f} to {box[3]:.2f})")
    for pair in ("M5-M6", "M6-M7", "M7-M8", "M8-M9"):
        on_pair = [c for c in cuts if c[0] == pair]
        if not on_pair:
            lines.append(f"    {pair} via: none on {net}")
            continue
        distance, (_, vx, vy) = nearest(x, y, on_pair, lambda c: math.hypot(c[1] - x, c[2] - y))
        lines.append(f"    nearest {pair} via: {distance:.2f} um, at ({vx:.2f}, {vy:.2f})")
    distance, (sx, sy) = nearest(x, y, run.sources[net], lambda s: math.hypot(s[0] - x, s[1] - y))
    lines.append(f"    nearest supply point: {distance:.2f} um, at ({sx:.2f}, {sy:.2f}) on M9")
    return lines


def rail_lines(run, net, x, y):
    feeds = rail_feeds(run.folder, net, y)
    if not feeds:
        raise ReportError(f"{run.folder}/ir/{net}.current.csv: no via from the M2 rail at y {y:.4f}")
    gaps = sorted(b[0] - a[0] for a, b in zip(feeds, feeds[1:]))
    usual = gaps[len(gaps) // 2] if gaps else float("nan")
    west, east = feed_span(feeds, x)
    lines = [f"    rail at y {y:.2f}: {len(feeds)} vias up from M2, usually {usual:.1f} um apart"]
    if west is None or east is None:
        lines.append("    the node lies beyond the last via of its rail")
        return lines, None
    span = (west[0], east[0])
    cells = run.cells_in(net, span[0], y - 0.01, span[1], y + 0.01, rail_y=y)
    total = sum(c[0] for c in cells)
    weighted = sum(c[0] * min(c[3] - span[0], span[1] - c[3]) for c in cells) / total if total else 0.0
    lines += [
        f"    vias on each side of the node: x {span[0]:.2f} and {span[1]:.2f} "
        f"({span[1] - span[0]:.1f} um apart, {x - span[0]:.1f} and {span[1] - x:.1f} um away)",
        f"    current up through them: {west[1] * 1e6:.1f} uA and {east[1] * 1e6:.1f} uA",
        f"    cells on the rail between them: {len(cells)}, {watts_text(total)}, "
        f"power-weighted distance to the nearer via {weighted:.1f} um",
    ]
    lines += cell_lines(cells, 6, span)
    return lines, span


def gap_lines(run, against, net, y):
    """Stretches of the rail at y with no via up for over twice its usual via pitch, the worst drop
    on each, and the worst drop of the map away from them."""
    feeds = rail_feeds(run.folder, net, y)
    gaps = [(a[0], b[0]) for a, b in zip(feeds, feeds[1:])]
    usual = sorted(b - a for a, b in gaps)[len(gaps) // 2]
    # Over a macro the row, and its rail, is cut: a stretch counts only where cells sit along it
    # without a break
    along = sorted(n[2] for n in run.nodes[net] if abs(n[3] - y) < 0.005)

    def unbroken(a, b):
        xs = [a] + along[bisect.bisect_right(along, a):bisect.bisect_left(along, b)] + [b]
        return max(q - p for p, q in zip(xs, xs[1:])) < 3.0

    long_gaps = [(a, b) for a, b in gaps if b - a > 2 * usual and unbroken(a, b)]
    if not long_gaps:
        return [f"  the rail at y {y:.2f} has no unbroken stretch without a via longer than {2 * usual:.1f} um"]

    def on_gap(node):
        return abs(node[3] - y) < 0.005 and any(a < node[2] < b for a, b in long_gaps)

    runs = [run] + ([against] if against else [])
    lines = [f"  stretches of the rail at y {y:.2f} without a via up (worst drop on each, "
             + ", ".join(r.label for r in runs) + "):"]
    for a, b in long_gaps:
        worst = []
        for r in runs:
            nodes = [n for n in r.nodes[net] if abs(n[3] - y) < 0.005 and a < n[2] < b]
            worst.append(f"{max(r.drop(net, n[4]) for n in nodes) * 1e3:.2f} mV" if nodes else "no node")
        over = [name for name, _, box in run.macros if box[0] < b and box[2] > a]
        lines.append(f"    x {a:.2f} to {b:.2f} ({b - a:.1f} um, over {' '.join(over) or 'no macro'}): "
                     + ", ".join(worst))
    for r in runs:
        node = max((n for n in r.nodes[net] if not on_gap(n)), key=lambda n: r.drop(net, n[4]))
        lines.append(f"  worst drop of {r.label} away from these stretches: {r.drop(net, node[4]) * 1e3:.2f} mV "
                     f"at ({node[2]:.2f}, {node[3]:.2f}), {node[0]}")
    return lines


def report(run, against, net, radius):
    lines = []
    log = run.logs[net]
    worst = run.worst(net, 5)
    name, layer, x, y, volts = worst[0]
    drop = run.drop(net, volts)
    if abs(drop - log["Worstcase IR drop"]) > 5e-5:
        raise ReportError(f"{net}: worst node {drop * 1e3:.2f} mV, log {log['Worstcase IR drop'] * 1e3:.2f} mV")

    lines.append(f"{net} in {run.label}: worst drop {drop * 1e3:.2f} mV ({log['Percentage drop']:.2f}%) "
                 f"at ({x:.2f}, {y:.2f}) on {layer}, node of {name} ({run.power.get(name, ('?',))[0]})")
    lines.append(f"  place: {macro_place(x, y, run.macros)}")
    lines.append("  next worst nodes:")
    for other in worst[1:]:
        lines.append(f"    {run.drop(net, other[4]) * 1e3:.2f} mV at ({other[2]:.2f}, {other[3]:.2f}), {other[0]}")

    lines.append(f"  grid of {net} at the node ({run.label}):")
    lines += grid_lines(run, net, x, y)
    lines.append(f"  standard cell rail of the node ({run.label}):")
    rail, _ = rail_lines(run, net, x, y)
    lines += rail

    lines += gap_lines(run, against, net, y)

    box = (x - radius, y - radius, x + radius, y + radius)
    cells = run.cells_in(net, *box)
    lines.append(f"  cells within {radius:g} um (box) in {run.label}: {len(cells)}, "
                 f"{watts_text(sum(c[0] for c in cells))}")
    lines += cell_lines(cells, 6)

    if against:
        near, close = against.at(net, x, y)
        lines.append(f"  same place in {against.label}: {against.drop(net, near[4]) * 1e3:.2f} mV at "
                     f"({near[2]:.2f}, {near[3]:.2f}), {near[0]}"
                     + (f"; worst within 1 um {against.drop(net, close[4]) * 1e3:.2f} mV" if close else ""))
        cells = against.cells_in(net, *box)
        lines.append(f"  cells within {radius:g} um (box) in {against.label}: {len(cells)}, "
                     f"{watts_text(sum(c[0] for c in cells))}")
        lines += cell_lines(cells, 6)
        lines.append(f"  standard cell rail at the same place ({against.label}):")
        rail, _ = rail_lines(against, net, near[2], near[3])
        lines += rail

        other = against.worst(net)[0]
        other_log = against.logs[net]
        lines.append(f"{net} in {against.label}: worst drop {against.drop(net, other[4]) * 1e3:.2f} mV "
                     f"({other_log['Percentage drop']:.2f}%) at ({other[2]:.2f}, {other[3]:.2f}) on {other[1]}, "
                     f"node of {other[0]}")
        lines.append(f"  place: {macro_place(other[2], other[3], against.macros)}")
        lines.append(f"  grid of {net} at that node ({against.label}):")
        lines += grid_lines(against, net, other[2], other[3])
        lines.append(f"  standard cell rail of that node ({against.label}):")
        rail, _ = rail_lines(against, net, other[2], other[3])
        lines += rail
        near, close = run.at(net, other[2], other[3])
        lines.append(f"  same place in {run.label}: {run.drop(net, near[4]) * 1e3:.2f} mV at "
                     f"({near[2]:.2f}, {near[3]:.2f}), {near[0]}")
    return lines


# Picture

def colour(fraction):
    stops = [(0.0, (20, 30, 110)), (0.3, (30, 140, 200)), (0.55, (120, 200, 90)),
             (0.8, (250, 200, 40)), (1.0, (200, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray([255]) * (width * height * 3)

    def put(self, px, py, rgb):
        if 0 <= px < self.width and 0 <= py < self.height:
            offset = (py * self.width + px) * 3
            self.pixels[offset:offset + 3] = bytes(rgb)

    def fill(self, x1, y1, x2, y2, rgb):
        for py in range(max(y1, 0), min(y2, self.height)):
            for px in range(max(x1, 0), min(x2, self.width)):
                self.put(px, py, rgb)

    def frame(self, x1, y1, x2, y2, rgb):
        for px in range(x1, x2 + 1):
            self.put(px, y1, rgb)
            self.put(px, y2, rgb)
        for py in range(y1, y2 + 1):
            self.put(x1, py, rgb)
            self.put(x2, py, rgb)

    def ring(self, cx, cy, radius, rgb):
        for step in range(1440):
            angle = step * math.pi / 720
            for width in range(3):
                self.put(int(cx + (radius + width) * math.cos(angle)),
                         int(cy + (radius + width) * math.sin(angle)), rgb)


def draw_panel(canvas, run, net, window, bin_x, bin_y, scale, top, origin):
    """Worst drop in each bin of a window of the die, drawn at scale pixels per um from origin."""
    x1, y1, x2, y2 = window
    columns, rows = math.ceil((x2 - x1) / bin_x), math.ceil((y2 - y1) / bin_y)
    bins = [[None] * columns for _ in range(rows)]
    for _, _, x, y, volts in run.nodes[net]:
        if x1 <= x < x2 and y1 <= y < y2:
            i, j = int((y - y1) / bin_y), int((x - x1) / bin_x)
            value = run.drop(net, volts)
            if bins[i][j] is None or value > bins[i][j]:
                bins[i][j] = value
    left, bottom = origin

    def pixel(x, y):
        return left + round((x - x1) * scale), bottom - round((y - y1) * scale)

    for i in range(rows):
        for j in range(columns):
            rgb = (90, 90, 90) if bins[i][j] is None else colour(bins[i][j] / top)
            px1, py2 = pixel(x1 + j * bin_x, y1 + i * bin_y)
            px2, py1 = pixel(x1 + (j + 1) * bin_x, y1 + (i + 1) * bin_y)
            canvas.fill(px1, py1, px2, py2, rgb)
    for *_, box in run.macros:
        if box[2] > x1 and box[0] < x2 and box[3] > y1 and box[1] < y2:
            px1, py2 = pixel(max(box[0], x1), max(box[1], y1))
            px2, py1 = pixel(min(box[2], x2), min(box[3], y2))
            canvas.frame(px1, py1, px2, py2, (255, 255, 255))
    return pixel


def draw_map(run, net, path, scale, zoom):
    """The whole die in 1 um bins, and below it a window around the worst node in bins of half a
    micron by one row pair, both blue (no drop) to red (the worst node), macros outlined in white,
    the worst node ringed in black, and a colour bar along the bottom."""
    worst = run.worst(net)[0]
    top = run.drop(net, worst[4])
    nodes = run.nodes[net]
    die_w = math.ceil(max(max(n[2] for n in nodes), max(box[2] for *_, box in run.macros)))
    die_h = math.ceil(max(max(n[3] for n in nodes), max(box[3] for *_, box in run.macros)))

    window = (worst[2] - 35, worst[3] - 6, worst[2] + 35, worst[3] + 8)
    width = die_w * scale
    main_h = die_h * scale
    zoom_w, zoom_h = round(70 * zoom), round(14 * zoom)
    canvas = Canvas(width, main_h + 8 + zoom_h + 8 + 6 * scale)

    pixel = draw_panel(canvas, run, net, (0, 0, die_w, die_h), 1.0, 1.0, scale, top, (0, main_h))
    canvas.ring(*pixel(worst[2], worst[3]), 4 * scale, (0, 0, 0))
    wx1, wy2 = pixel(window[0], window[1])
    wx2, wy1 = pixel(window[2], window[3])
    canvas.frame(wx1, wy1, wx2, wy2, (0, 0, 0))

    left = (width - zoom_w) // 2
    pixel = draw_panel(canvas, run, net, window, 0.5, 0.54, zoom, top, (left, main_h + 8 + zoom_h))
    canvas.ring(*pixel(worst[2], worst[3]), 10, (0, 0, 0))
    canvas.frame(left, main_h + 8, left + zoom_w, main_h + 8 + zoom_h, (0, 0, 0))

    for px in range(width):
        canvas.fill(px, canvas.height - 5 * scale, px + 1, canvas.height, colour(px / (width - 1)))
    write_png(path, canvas.width, canvas.height, canvas.pixels)
    return top, window


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off output folder of the release")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of that run")
    parser.add_argument("--label", required=True, help="name of the release in the report")
    parser.add_argument("--against", help="sign-off output folder of an earlier release")
    parser.add_argument("--against-def", help="routed DEF of that run")
    parser.add_argument("--against-label", default="earlier release")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
    parser.add_argument("--radius", type=float, default=5.0, help="half side of the box of cells (um)")
    parser.add_argument("--out", required=True, help="report file; the map goes beside it")
    parser.add_argument("--map-scale", type=int, default=2, help="pixels per um in the map of the die")
    parser.add_argument("--zoom-scale", type=int, default=12, help="pixels per um in the window")
    args = parser.parse_args()

    try:
        run = Run(args.label, args.run, args.def_file, args.lef)
        against = Run(args.against_label, args.against, args.against_def, args.lef) if args.against else None
        lines = []
        for net in RAILS:
            lines += report(run, against, net, args.radius)
            lines.append("")
        out = Path(args.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        picture = out.with_name(out.stem + "_vdd.png")
        top, window = draw_map(run, "VDD", picture, args.map_scale, args.zoom_scale)
        lines.append(f"VDD map of {run.label}: {picture}, blue 0 mV to red {top * 1e3:.2f} mV; the lower panel "
                     f"is x {window[0]:.1f} to {window[2]:.1f} um, y {window[1]:.1f} to {window[3]:.1f} um")
    except (OSError, ReportError, KeyError, ValueError) as error:
        print(f"ir_trace: {error}", file=sys.stderr)
        return 1
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
