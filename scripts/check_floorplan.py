#!/usr/bin/env python3
"""Holds a floorplanned or placed DEF of txbf to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict

BANK_PATTERN = re.compile(r"g_bank\\?\[(\d+)\\?\]")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT_SUFFIX = "_ASAP7_75t_SL"
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(text):
    """Splits a DEF section into statements that begin with '-' and end with ';'."""
    for chunk in text.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]

        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, nx, ny, sx, sy = (int(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + nx * sx) / self.dbu))

        self.components = {}
        for words in statements(section(text, "COMPONENTS")):
            name, master = words[0], words[1]
            place = None
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    place = (int(words[at + 2]) / self.dbu, int(words[at + 3]) / self.dbu, words[at + 5], status)
            self.components[name] = (master, place)

        self.pins = {}
        for words in statements(section(text, "PINS")):
            if "SPECIAL" in words:
                continue
            name = words[0]
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            place = None
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    place = (int(words[at + 2]) / self.dbu, int(words[at + 3]) / self.dbu)
            self.pins[name] = (layer, place)

        self.blockages = []
        for match in re.finditer(r"PLACEMENT \+ PARTIAL (\S+) RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section(text, "BLOCKAGES")):
            density, *box = match.groups()
            self.blockages.append((float(density), [int(v) / self.dbu for v in box]))

        self.nets = {}
        self.wire_layers = defaultdict(set)
        for words in statements(section(text, "NETS")):
            name = words[0]
            terms = []
            for at, word in enumerate(words):
                if word == "(" and at + 3 < len(words) and words[at + 3] == ")" and \
                        not re.match(r"^[-\d*]", words[at + 1]) and not re.match(r"^[-\d*]", words[at + 2]):
                    terms.append((words[at + 1], words[at + 2]))
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and at + 1 < len(words):
                    self.wire_layers[name].add(words[at + 1])
            self.nets[name] = terms

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + 0.27)


class Checker:
    def __init__(self):
        self.failed = []

    def result(self, check, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {check}: {detail}")
        if not ok:
            self.failed.append(check)


def banks(design):
    found = {}
    for name, (master, place) in design.components.items():
        match = BANK_PATTERN.search(name)
        if match and master.startswith("fakeram"):
            found[int(match.group(1))] = (name, master, place)
    return found


def check_utilization(design, sizes, checker, low, high):
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[master][0] * sizes[master][1] for master, _ in design.components.values()
               if not master.startswith(("FILLER", "DECAP")))
    share = used / core_area
    checker.result("utilization", low <= share <= high,
                   f"{100 * share:.1f}% of {core_area:.0f} um2, allowed {100 * low:.1f}% to {100 * high:.1f}%")


def check_keepouts(design, sizes, checker, halo, channel_density):
    boxes = []
    for name, master, place in banks(design).values():
        width, height = sizes[master]
        boxes.append((place[0] - halo, place[1] - halo, place[0] + width + halo, place[1] + height + halo))
    core = design.core()
    intruders = []
    for name, (master, place) in design.components.items():
        if master.startswith("fakeram") or place is None:
            continue
        width, height = sizes[master]
        x1, y1, x2, y2 = place[0], place[1], place[0] + width, place[1] + height
        if x1 < core[0] - 1e-6 or y1 < core[1] - 1e-6 or x2 > core[2] + 1e-6 or y2 > core[3] + 1e-6:
            intruders.append(f"{name} outside the core")
        for bx1, by1, bx2, by2 in boxes:
            if x1 < bx2 - 1e-6 and x2 > bx1 + 1e-6 and y1 < by2 - 1e-6 and y2 > by1 + 1e-6:
                intruders.append(f"{name} in a bank halo")
    checker.result("keepouts", not intruders,
                   f"{len(intruders)} cells in halos or outside the core" + (f", first {intruders[0]}" if intruders else ""))

    # A channel may be held by several blockages, as where release 1.4 cuts one around a spare group:
    # blockages that overlap in x make one channel, judged over their joint box with every cell in it
    channels = []
    for _, box in sorted(design.blockages, key=lambda item: item[1][0]):
        if channels and box[0] < channels[-1][2] - 1e-6:
            last = channels[-1]
            channels[-1] = (min(last[0], box[0]), min(last[1], box[1]), max(last[2], box[2]), max(last[3], box[3]))
        else:
            channels.append(tuple(box))
    dense = []
    for x1, y1, x2, y2 in channels:
        area = sum(sizes[m][0] * sizes[m][1] for m, p in design.components.values()
                   if p and not m.startswith(("fakeram", "TAPCELL")) and x1 <= p[0] < x2 and y1 <= p[1] < y2)
        density = area / ((x2 - x1) * (y2 - y1))
        if density > channel_density:
            dense.append(f"{100 * density:.0f}% at x {x1:.1f}")

    # Where the pieces leave a gap in a channel, a spare group must stand in it
    groups = {}
    for name, (master, place) in design.components.items():
        match = re.match(r"(?:TAP_|FILLER_)?spare_(\d+)_", name)
        if match and place:
            width, height = sizes[master]
            box = groups.get(match.group(1), (place[0], place[1], place[0] + width, place[1] + height))
            groups[match.group(1)] = (min(box[0], place[0]), min(box[1], place[1]),
                                      max(box[2], place[0] + width), max(box[3], place[1] + height))
    pieces = [box for _, box in design.blockages]
    holes = []
    bank_places = [(place, sizes[master]) for _, master, place in banks(design).values()]
    bottom = min(place[1] for place, _ in bank_places)
    top = max(place[1] + size[1] for place, size in bank_places)
    for x1, y1, x2, y2 in channels:
        if abs(y1 - bottom) > 0.01 or abs(y2 - top) > 0.01:
            holes.append(f"channel at x {x1:.1f} spans y {y1:.2f} to {y2:.2f}, the banks {bottom:.2f} to {top:.2f}")
        columns, rows = int((x2 - x1) / 0.25), int((y2 - y1) / 0.27)
        for i in range(columns):
            x = x1 + (i + 0.5) * (x2 - x1) / columns
            for j in range(rows):
                y = y1 + (j + 0.5) * (y2 - y1) / rows
                inside = lambda box: box[0] - 1e-6 <= x <= box[2] + 1e-6 and box[1] - 1e-6 <= y <= box[3] + 1e-6
                if not any(inside(box) for box in pieces) and not any(inside(box) for box in groups.values()):
                    holes.append(f"gap at ({x:.2f}, {y:.2f})")
    checker.result("channels", len(channels) == 4 and not dense and not holes,
                   f"{len(channels)} channels in {len(design.blockages)} blockages, "
                   f"over {100 * channel_density:.0f}%: {dense or 'none'}, "
                   f"{len(holes)} points without a blockage or a spare group" + (f", first {holes[0]}" if holes else ""))


def pin_side(design, place):
    x1, y1, x2, y2 = design.die
    distance = {"west": place[0] - x1, "east": x2 - place[0], "south": place[1] - y1, "north": y2 - place[1]}
    return min(distance, key=distance.get)


def check_pins(design, checker):
    wrong = []
    for name, (layer, place) in sorted(design.pins.items()):
        expected = "north" if name.startswith("fb_") else "south" if name.startswith("pc_") else "west"
        if place is None:
            wrong.append(f"{name} unplaced")
        elif pin_side(design, place) != expected:
            wrong.append(f"{name} on the {pin_side(design, place)} edge")
    checker.result("pin_sides", not wrong and len(design.pins) > 0,
                   f"{len(design.pins)} pins, {len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))

    order = [f"pc_tdata[{i}]" for i in range(192)] + ["pc_tvalid", "pc_tlast"] + \
            [f"pc_tuser[{i}]" for i in range(10)] + ["pc_tready"]
    missing = [name for name in order if name not in design.pins or design.pins[name][1] is None]
    xs = [design.pins[name][1][0] for name in order if name not in missing]
    steps = [b - a for a, b in zip(xs, xs[1:])]
    rising = all(step > 0 for step in steps)
    even = bool(steps) and max(steps) - min(steps) < 0.05
    checker.result("pin_order", not missing and rising and even,
                   f"south pins {'in' if rising else 'out of'} bit order, pitch "
                   f"{min(steps, default=0):.3f} to {max(steps, default=0):.3f} um"
                   + (f", missing {missing[:3]}" if missing else ""))


def check_macros(design, sizes, checker, channel):
    found = banks(design)
    problems = []
    if sorted(found) != list(range(8)):
        problems.append(f"banks {sorted(found)}")
    for pair in range(4):
        if 2 * pair not in found or 2 * pair + 1 not in found:
            continue
        west, east = found[2 * pair], found[2 * pair + 1]
        if west[2] is None or east[2] is None:
            problems.append(f"pair {pair} unplaced")
            continue
        width = sizes[west[1]][0]
        if west[2][2] != "FN" or east[2][2] != "N":
            problems.append(f"pair {pair} oriented {west[2][2]} {east[2][2]}")
        if abs(east[2][0] - (west[2][0] + width + channel)) > 0.01 or abs(east[2][1] - west[2][1]) > 0.01:
            problems.append(f"pair {pair} not facing across a {channel} um channel")
        if west[2][3] != "FIXED" or east[2][3] != "FIXED":
            problems.append(f"pair {pair} not fixed")
    checker.result("macros", not problems, f"{len(found)} banks" + (f", {problems}" if problems else ", in facing pairs"))


def check_layers(design, config, checker):
    top = None
    for line in open(config):
        match = re.match(r"\s*export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)", line)
        if match:
            top = match.group(1)
    bad_pins = [name for name, (layer, _) in design.pins.items() if layer not in SIGNAL_LAYERS]
    bad_nets = [name for name, layers in design.wire_layers.items() if layers - SIGNAL_LAYERS]
    checker.result("routing_layers", top in SIGNAL_LAYERS and not bad_pins and not bad_nets,
                   f"top signal layer {top}, {len(bad_pins)} pins and {len(bad_nets)} nets above M7"
                   + (f", first {(bad_pins + bad_nets)[0]}" if bad_pins or bad_nets else ""))


def check_slvt(design, checker, limit):
    logic = [master for master, _ in design.components.values()
             if "_ASAP7_75t_" in master and not PHYSICAL_ONLY.match(master)]
    slvt = sum(master.endswith(SLVT_SUFFIX) for master in logic)
    share = slvt / max(len(logic), 1)
    checker.result("slvt_share", share <= limit, f"{slvt} of {len(logic)} cells SLVT, {100 * share:.1f}%")


def check_slices(design, sites, checker, tolerance):
    wanted = {}
    for line in open(sites):
        words = line.split()
        if words and not line.startswith("#"):
            wanted[words[0]] = (float(words[1]), float(words[2]))
    off = []
    for name, (x, y) in wanted.items():
        master, place = design.components.get(name, (None, None))
        if place is None or abs(place[0] - x) > tolerance or abs(place[1] - y) > tolerance:
            off.append(name)
    checker.result("slice_sites", bool(wanted) and not off,
                   f"{len(wanted) - len(off)} of {len(wanted)} slice flops at their sites"
                   + (f", first off {off[0]}" if off else ""))


def check_port_buffers(design, sizes, checker, limit, exempt):
    """Every cell on a port's own net stands within limit um of the pin (Manhattan, centre to pin)."""
    far = []
    count = 0
    for net, terms in design.nets.items():
        pins = [pin for inst, pin in terms if inst == "PIN"]
        if len(pins) != 1 or pins[0] in exempt:
            continue
        pin = design.pins.get(pins[0], (None, None))[1]
        for inst, _ in terms:
            master, place = design.components.get(inst, (None, None))
            if inst == "PIN" or (master or "").startswith("TIE"):
                continue
            count += 1
            if place is None or pin is None or master not in sizes:
                far.append((float("inf"), pins[0], inst))
                continue
            width, height = sizes[master]
            distance = abs(place[0] + width / 2 - pin[0]) + abs(place[1] + height / 2 - pin[1])
            if distance > limit:
                far.append((distance, pins[0], inst))
    far.sort(reverse=True)
    checker.result("port_buffers", count > 0 and not far,
                   f"{count} cells on port nets, {len(far)} farther than {limit} um from their pins"
                   + (f", farthest {far[0][2]} of {far[0][1]} at {far[0][0]:.1f} um" if far else ""))


def check_chains(design, checker, count):
    loads_of = defaultdict(list)
    net_of = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst != "PIN" and pin not in ("Y", "Q", "QN", "GCLK"):
                loads_of[net].append((inst, pin, design.components.get(inst, ("", None))[0]))
    driver_of = {}
    for (inst, pin), net in net_of.items():
        if inst != "PIN" and pin in ("Y", "Q", "QN", "GCLK"):
            driver_of[net] = (inst, design.components.get(inst, ("", None))[0])

    port_of = {net: pin for (inst, pin), net in net_of.items() if inst == "PIN"}
    clock_of = {}

    def clock_port(net):
        start = net
        if start in clock_of:
            return clock_of[start]
        for _ in range(64):
            if net in port_of or net not in driver_of:
                break
            inst, master = driver_of[net]
            net = net_of.get((inst, "CLK" if master.startswith("ICG") else "A"))
        clock_of[start] = port_of.get(net)
        return clock_of[start]

    def next_element(net, chain):
        """The next chain element behind a net, through repair buffers and inverters."""
        frontier = [net]
        for _ in range(64):
            ahead = []
            for net in frontier:
                if port_of.get(net) == f"scan_out[{chain}]":
                    return "out", None
                for inst, pin, master in loads_of.get(net, []):
                    if pin == "SI" and master.startswith("SDFH"):
                        return "flop", inst
                    if pin == "D" and master.startswith("DLL"):
                        return "latch", inst
                    if pin == "A" and master.startswith(("BUF", "HB", "INV")):
                        ahead.append(net_of.get((inst, "Y")))
            frontier = ahead
        return None, None

    flops = {name for name, (master, _) in design.components.items() if master.startswith("SDFH")}
    lengths, problems, visited = [], [], set()
    for chain in range(count):
        net = f"scan_in[{chain}]"
        length, clock, latched, ends = 0, None, False, False
        for _ in range(len(flops) + 1):
            kind, inst = next_element(net, chain)
            if kind == "out":
                ends = True
                break
            if kind == "latch":
                latched = True
                net = net_of.get((inst, "Q"))
                continue
            if kind != "flop" or inst in visited:
                break
            visited.add(inst)
            port = clock_port(net_of.get((inst, "CLK")))
            if clock is not None and port != clock and not latched:
                problems.append(f"chain {chain} changes clock at {inst} without a lockup latch")
            clock, latched = port, False
            length += 1
            net = net_of.get((inst, "QN"))
        if not ends:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)
    left = len(flops - visited)
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    checker.result("chains", balanced and not problems and left == 0,
                   f"lengths {lengths}, {left} scan flops on no chain" + (f", {problems[:3]}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--utilization", nargs=2, type=float, default=[0.52, 0.56])
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--channel", type=float, default=14.0)
    parser.add_argument("--channel-density", type=float, default=0.55)
    parser.add_argument("--slvt", type=float, default=0.28)
    parser.add_argument("--sites", help="bit-slice site table")
    parser.add_argument("--site-tolerance", type=float, default=0.01)
    parser.add_argument("--chains", type=int, help="expected scan chains, once stitched")
    parser.add_argument("--port-buffers", type=float, metavar="UM",
                        help="farthest that a cell on a port's net may stand from the pin")
    parser.add_argument("--port-buffers-exempt", default="", metavar="PORT,PORT",
                        help="ports whose net may reach farther, such as a clock into its tree")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    design = Def(args.def_file)
    checker = Checker()
    check_utilization(design, sizes, checker, *args.utilization)
    check_keepouts(design, sizes, checker, args.halo, args.channel_density)
    check_pins(design, checker)
    check_macros(design, sizes, checker, args.channel)
    check_layers(design, args.config, checker)
    check_slvt(design, checker, args.slvt)
    if args.sites:
        check_slices(design, args.sites, checker, args.site_tolerance)
    if args.chains:
        check_chains(design, checker, args.chains)
    if args.port_buffers is not None:
        check_port_buffers(design, sizes, checker, args.port_buffers, set(args.port_buffers_exempt.split(",")))
    if checker.failed:
        print(f"floorplan check failed: {' '.join(checker.failed)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
