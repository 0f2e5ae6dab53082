#!/usr/bin/env python3
"""Holds the spare cell groups and the revision tie cells of a placed or routed txbf DEF to their rules."""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

GROUP_MEMBER = re.compile(r"^spare_(\d{3})_(.+)_(\d+)$")
REVISION_PARTNER = re.compile(r"^spare_revision_(\d+)_(lo|hi)$")
REVISION_TIE = re.compile(r"^u_csr\.u_revision\.g_bit\\?\[(\d+)\\?\]\.g_(high|low)\.u_tie$")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_GATE = re.compile(r"^ICG")
ROTATED = ("E", "W", "FE", "FW")


def kind_of(master):
    return re.sub(r"_ASAP7_75t_.*$", "", master)


def read_lef(paths):
    """{macro: {"size": (w, h), "class": "CORE TIELOW", "pins": {pin: (direction, use)}}}"""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = macros.setdefault(words[1], {"size": None, "class": "", "pins": {}})
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macro["pins"][pin] = [None, "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    macro["pins"][pin][0] = words[1]
                elif pin and words[0] == "USE":
                    macro["pins"][pin][1] = words[1]
                elif pin and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
    return macros


def read_make(path, variables=None):
    """Exported settings of a flow config.mk and of the files it includes, later ones winning."""
    variables = {} if variables is None else variables
    here = os.path.dirname(os.path.abspath(path)) + "/"
    text = open(path).read().replace("\\\n", " ")

    def expand(value):
        return re.sub(r"\$\((\w+)\)", lambda match: variables.get(match.group(1), ""), value)

    for line in text.splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        if line.startswith("include "):
            read_make(os.path.normpath(expand(line.split(None, 1)[1])), variables)
            continue
        match = re.match(r"^(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if not match:
            continue
        name, value = match.groups()
        if "$(lastword $(MAKEFILE_LIST))" in value:
            variables[name] = here
        else:
            variables[name] = " ".join(expand(value).split())
    return variables


def statements(text):
    for chunk in text.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.path = path
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

        self.components = {}
        for words in statements(section(text, "COMPONENTS")):
            place = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    place = (int(words[at + 2]) / self.dbu, int(words[at + 3]) / self.dbu, words[at + 5], status)
            self.components[words[0]] = (words[1], place)

        self.port_direction = {}
        for words in statements(section(text, "PINS")):
            if "DIRECTION" in words:
                self.port_direction[words[0]] = words[words.index("DIRECTION") + 1]

        self.nets = {}
        self.net_of = {}
        for words in statements(section(text, "NETS")):
            name = words[0]
            terms = []
            for at, word in enumerate(words):
                if word == "(" and at + 3 < len(words) and words[at + 3] == ")" and \
                        not re.match(r"^[-\d*]", words[at + 1]) and not re.match(r"^[-\d*]", words[at + 2]):
                    terms.append((words[at + 1], words[at + 2]))
            self.nets[name] = terms
            for term in terms:
                self.net_of[term] = name

    def box(self, name, macros):
        master, place = self.components[name]
        width, height = macros[master]["size"]
        if place[2] in ROTATED:
            width, height = height, width
        return place[0], place[1], place[0] + width, place[1] + height

    def centre(self, name, macros):
        x1, y1, x2, y2 = self.box(name, macros)
        return (x1 + x2) / 2, (y1 + y2) / 2


class Checker:
    def __init__(self):
        self.failed = []

    def result(self, item, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        if not ok:
            self.failed.append(item)


def pin_direction(design, macros, inst, pin):
    if inst == "PIN":
        # A port drives the block when it is an input
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(design.port_direction.get(pin), "INOUT")
    master = design.components.get(inst, (None, None))[0]
    entry = macros.get(master, {"pins": {}})["pins"].get(pin)
    return entry[0] if entry else None


def drivers(design, macros, net):
    return [(inst, pin) for inst, pin in design.nets.get(net, [])
            if pin_direction(design, macros, inst, pin) in ("OUTPUT", "INOUT", None)]


def clock_tree(design, macros, port):
    """Nets reached from the clock port through buffers and clock gates, and those of them behind a gate."""
    start = design.net_of.get(("PIN", port))
    if start is None:
        return set(), set()
    tree, gated, frontier = {start}, set(), [(start, False)]
    while frontier:
        net, behind_gate = frontier.pop()
        for inst, pin in design.nets[net]:
            master = design.components.get(inst, ("", None))[0]
            if inst == "PIN" or pin_direction(design, macros, inst, pin) != "INPUT":
                continue
            gate = CLOCK_GATE.match(master) and macros[master]["pins"][pin][1] == "CLOCK"
            if not gate and not BUFFER.match(master):
                continue
            for output, (direction, _) in macros[master]["pins"].items():
                following = design.net_of.get((inst, output))
                if direction == "OUTPUT" and following and following not in tree:
                    tree.add(following)
                    if gate or behind_gate:
                        gated.add(following)
                    frontier.append((following, gate or behind_gate))
    return tree, gated


def read_table(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("#")]


def check_groups(design, macros, config, groups_file, checker):
    words = config["TXBF_SPARE_GROUP"].split()
    contents = {kind_of(master): (master, int(count)) for master, count in zip(words[::2], words[1::2])}
    tie_master = config["TXBF_SPARE_TIE"]
    tie_loads = int(config["TXBF_SPARE_TIE_LOADS"])
    inputs = sum(count * sum(1 for direction, use in macros[master]["pins"].values()
                             if direction == "INPUT" and use == "SIGNAL")
                 for master, count in contents.values())
    ties_needed = math.ceil(inputs / tie_loads)

    groups = defaultdict(lambda: defaultdict(list))
    strays = []
    for name, (master, _) in design.components.items():
        if not name.startswith("spare_") or REVISION_PARTNER.match(name):
            continue
        match = GROUP_MEMBER.match(name)
        if not match:
            strays.append(name)
            continue
        groups[int(match.group(1))][match.group(2)].append((int(match.group(3)), name, master))

    problems = []
    complete = {}
    totals = Counter()
    for number in sorted(groups):
        members = groups[number]
        wrong = []
        for kind in sorted(set(members) | set(contents) | {"tie"}):
            found = members.get(kind, [])
            master, count = (tie_master, ties_needed) if kind == "tie" else contents.get(kind, (None, 0))
            indices = sorted(index for index, _, _ in found)
            if indices != list(range(count)):
                wrong.append(f"{kind} {len(found)} of {count}")
            wrong += [f"{name} is {actual}" for _, name, actual in found if actual != master]
            totals[kind] += len(found)
        if wrong:
            problems.append(f"group {number:03d}: {', '.join(wrong)}")
        else:
            complete[number] = [name for found in members.values() for _, name, _ in found]

    expected = None
    spread_text = None
    if groups_file:
        centres = [(float(words[0]), float(words[1])) for words in read_table(groups_file)]
        expected = len(centres)

        # Legalization spreads a group around its centre, farthest where the rows are full
        spread = []
        for number, members in groups.items():
            if number < expected:
                cx, cy = centres[number]
                for found in members.values():
                    for _, name, _ in found:
                        if design.components[name][1] is not None:
                            x, y = design.centre(name, macros)
                            spread.append((abs(x - cx) + abs(y - cy), name))
        if spread:
            spread.sort()
            spread_text = (f"INFO group spread: members lie a median {spread[len(spread) // 2][0]:.1f} um and at most "
                           f"{spread[-1][0]:.1f} um ({spread[-1][1]}) from their group's centre in the groups file")
        missing = sorted(set(range(expected)) - set(groups))
        extra = sorted(set(groups) - set(range(expected)))
        if missing:
            problems.append(f"{len(missing)} groups missing, first {', '.join(f'{n:03d}' for n in missing[:5])}")
        if extra:
            problems.append(f"{len(extra)} groups beyond the file, first {', '.join(f'{n:03d}' for n in extra[:5])}")
    elif groups and sorted(groups) != list(range(max(groups) + 1)):
        problems.append("group numbers not contiguous")
    if strays:
        problems.append(f"{len(strays)} spare cells outside any group, first {strays[0]}")

    totals_text = " ".join(f"{kind} {totals[kind]}" for kind in sorted(totals))
    print(f"INFO spare totals: {totals_text}")
    checker.result("groups", bool(groups) and not problems,
                   f"{len(complete)} of {len(groups)} groups complete"
                   + (f", {expected} in the groups file" if expected is not None else "")
                   + f", each {sum(count for _, count in contents.values())} cells and {ties_needed} ties"
                   + (f"; {'; '.join(problems[:4])}" if problems else ""))
    if spread_text:
        print(spread_text)
    return complete


def check_reach(design, macros, complete, reach, checker):
    # Farthest member from a point is max(u - u_min, u_max - u, v - v_min, v_max - v) with u = x + y,
    # v = x - y, so each group keeps four bounds. Groups are binned by their member mean, which is
    # never farther from a cell than the farthest member.
    bounds = {}
    bins = defaultdict(list)
    for number, members in complete.items():
        points = [design.centre(name, macros) for name in members]
        us = [x + y for x, y in points]
        vs = [x - y for x, y in points]
        bounds[number] = (min(us), max(us), min(vs), max(vs))
        mean_x = sum(x for x, _ in points) / len(points)
        mean_y = sum(y for _, y in points) / len(points)
        bins[int(mean_x // reach), int(mean_y // reach)].append(number)

    def farthest(number, x, y):
        u_min, u_max, v_min, v_max = bounds[number]
        u, v = x + y, x - y
        return max(u - u_min, u_max - u, v - v_min, v_max - v)

    cells = 0
    worst = (-1.0, None, None)
    outside = []
    for name, (master, place) in design.components.items():
        if name.startswith("spare_") or macros.get(master, {}).get("class") != "CORE":
            continue
        if place is None:
            outside.append((math.inf, name, None))
            continue
        cells += 1
        x, y = design.centre(name, macros)
        bx, by = int(x // reach), int(y // reach)
        best, nearest = math.inf, None
        for i in (bx - 1, bx, bx + 1):
            for j in (by - 1, by, by + 1):
                for number in bins.get((i, j), ()):
                    distance = farthest(number, x, y)
                    if distance < best:
                        best, nearest = distance, number
        if best > reach:
            outside.append((best, name, nearest))
        if best > worst[0]:
            worst = (best, name, nearest)

    # Cells beyond every nearby group: their nearest complete group from all of them
    detail = []
    for _, name, _ in sorted(outside, reverse=True)[:3]:
        place = design.components[name][1]
        if place is None:
            detail.append(f"{name} unplaced")
            continue
        x, y = design.centre(name, macros)
        best = min(((farthest(number, x, y), number) for number in bounds), default=(math.inf, None))
        detail.append(f"{name} at ({x:.2f}, {y:.2f}) {best[0]:.1f} um from group "
                      + (f"{best[1]:03d}" if best[1] is not None else "none"))
    if worst[1] is not None and not outside:
        x, y = design.centre(worst[1], macros)
        worst_text = f"worst {worst[1]} at ({x:.2f}, {y:.2f}), {worst[0]:.2f} um from the farthest member of group {worst[2]:03d}"
    else:
        worst_text = f"{len(outside)} cells beyond {reach:g} um: " + "; ".join(detail)
    checker.result("reach", cells > 0 and bool(bounds) and not outside,
                   f"{cells} logic cells, every one within {reach:g} um of a whole group" if not outside else worst_text)
    if not outside:
        print(f"INFO reach: {worst_text}")


def spare_cells(design):
    return [name for name in design.components if name.startswith("spare_")]


def check_inputs(design, macros, clock_ports, checker):
    tree, gated = set(), set()
    for port in clock_ports:
        port_tree, port_gated = clock_tree(design, macros, port)
        tree |= port_tree
        gated |= port_gated
    clock_port = " or ".join(clock_ports)
    bad = []
    tied = clocked = behind_gate = 0
    for name in spare_cells(design):
        master = design.components[name][0]
        for pin, (direction, use) in macros[master]["pins"].items():
            if direction != "INPUT" or use in ("POWER", "GROUND"):
                continue
            net = design.net_of.get((name, pin))
            if net is None:
                bad.append(f"{name}/{pin} unconnected")
                continue
            if use == "CLOCK":
                if net in tree:
                    clocked += 1
                    behind_gate += net in gated
                else:
                    bad.append(f"{name}/{pin} on {net}, not on the {clock_port} tree")
                continue
            sources = drivers(design, macros, net)
            tie = len(sources) == 1 and sources[0][0] != "PIN" and \
                macros[design.components[sources[0][0]][0]]["class"] in ("CORE TIELOW", "CORE TIEHIGH")
            if tie:
                tied += 1
            else:
                bad.append(f"{name}/{pin} on {net}, driven by {' '.join('/'.join(s) for s in sources) or 'nothing'}")
    checker.result("inputs", bool(tied) and bool(clocked) and not bad,
                   f"{tied} inputs on tie nets, {clocked} clock pins on the {clock_port} tree ({behind_gate} of them behind "
                   f"a clock gate; the tree is the {len(tree)} nets reached from the port through buffers and "
                   f"clock gates), {len(bad)} wrong" + (f", first {'; '.join(bad[:3])}" if bad else ""))


def check_outputs(design, macros, checker):
    bad = []
    open_pins = 0
    for name in spare_cells(design):
        master = design.components[name][0]
        is_tie = bool(GROUP_MEMBER.match(name)) and GROUP_MEMBER.match(name).group(2) == "tie"
        for pin, (direction, use) in macros[master]["pins"].items():
            if direction != "OUTPUT":
                continue
            net = design.net_of.get((name, pin))
            others = [term for term in design.nets.get(net, []) if term != (name, pin)]
            if is_tie:
                # A group's own tie may only hold spare inputs
                foreign = [term for term in others if not term[0].startswith("spare_")]
                if foreign:
                    bad.append(f"{name}/{pin} also drives {'/'.join(foreign[0])}")
            elif others:
                bad.append(f"{name}/{pin} drives {net} ({len(others)} pins, first {'/'.join(others[0])})")
            else:
                open_pins += 1
    checker.result("outputs", open_pins > 0 and not bad,
                   f"{open_pins} spare outputs open, {len(bad)} connected" + (f", first {'; '.join(bad[:3])}" if bad else ""))


def check_clearance(design, macros, sites_path, halo, checker):
    keepouts = []
    for name, (master, place) in design.components.items():
        if macros.get(master, {}).get("class", "").startswith("BLOCK") and place:
            x1, y1, x2, y2 = design.box(name, macros)
            keepouts.append((name, (x1 - halo, y1 - halo, x2 + halo, y2 + halo)))

    # Slice sites are the lower-left corners of their flops, so each covers its flop's outline
    sites = defaultdict(list)
    unsized = []
    count = 0
    for words in read_table(sites_path):
        name, x, y = words[0], float(words[1]), float(words[2])
        master = design.components.get(name, (None, None))[0]
        if master not in macros:
            unsized.append(name)
            continue
        width, height = macros[master]["size"]
        count += 1
        for i in range(int(x // 2), int((x + width) // 2) + 1):
            sites[i, int(y // 2)].append((name, (x, y, x + width, y + height)))
            sites[i, int((y + height) // 2)].append((name, (x, y, x + width, y + height)))

    def overlap(a, b):
        return a[0] < b[2] - 1e-6 and a[2] > b[0] + 1e-6 and a[1] < b[3] - 1e-6 and a[3] > b[1] + 1e-6

    bad = []
    spares = spare_cells(design)
    for name in spares:
        if design.components[name][1] is None:
            bad.append(f"{name} unplaced")
            continue
        box = design.box(name, macros)
        for bank, keepout in keepouts:
            if overlap(box, keepout):
                bad.append(f"{name} in the keep-out of {bank}")
        seen = set()
        for i in range(int(box[0] // 2), int(box[2] // 2) + 1):
            for j in range(int(box[1] // 2), int(box[3] // 2) + 1):
                for site, site_box in sites.get((i, j), ()):
                    if site not in seen and overlap(box, site_box):
                        seen.add(site)
                        bad.append(f"{name} on the slice site of {site}")
    if unsized:
        bad.append(f"{len(unsized)} slice sites name no placed flop, first {unsized[0]}")
    checker.result("clearance", bool(spares) and count > 0 and len(keepouts) > 0 and not bad,
                   f"{len(spares)} spare cells against {count} slice sites and {len(keepouts)} bank keep-outs "
                   f"(halo {halo:g} um), {len(bad)} clashes" + (f", first {'; '.join(bad[:3])}" if bad else ""))


def check_revision(design, macros, value, distance, checker):
    ties = {}
    for name, (master, _) in design.components.items():
        match = REVISION_TIE.match(name)
        if match:
            ties[int(match.group(1))] = (name, match.group(2), master)
    problems = []
    read = 0
    for bit in range(8):
        if bit not in ties:
            problems.append(f"bit {bit} has no tie cell")
            continue
        name, level, master = ties[bit]
        high = level == "high"
        expected_class = "CORE TIEHIGH" if high else "CORE TIELOW"
        if macros.get(master, {}).get("class") != expected_class:
            problems.append(f"bit {bit} tie {master} under g_{level}")
            continue
        read |= high << bit

        output = next(pin for pin, (direction, _) in macros[master]["pins"].items() if direction == "OUTPUT")
        net = design.net_of.get((name, output))
        loads = [(inst, pin) for inst, pin in design.nets.get(net, [])
                 if inst != "PIN" and (inst, pin) != (name, output) and not inst.startswith("spare_")
                 and pin_direction(design, macros, inst, pin) == "INPUT"]
        if not loads:
            problems.append(f"bit {bit} tie {name} drives no logic")

        partner = f"spare_revision_{bit}_{'lo' if high else 'hi'}"
        if partner not in design.components:
            problems.append(f"bit {bit} has no {partner}")
            continue
        partner_master = design.components[partner][0]
        if macros.get(partner_master, {}).get("class") != ("CORE TIELOW" if high else "CORE TIEHIGH"):
            problems.append(f"{partner} is {partner_master}")
        if design.components[name][1] is None or design.components[partner][1] is None:
            problems.append(f"bit {bit} pair unplaced")
            continue
        (x1, y1), (x2, y2) = design.centre(name, macros), design.centre(partner, macros)
        apart = abs(x1 - x2) + abs(y1 - y2)
        if apart > distance:
            problems.append(f"{partner} {apart:.2f} um from its tie")
    extra = sorted(set(ties) - set(range(8)))
    if extra:
        problems.append(f"revision ties beyond bit 7: {extra}")
    if read != value:
        problems.append(f"bits read 8'h{read:02x}, expected 8'h{value:02x}")
    checker.result("revision", not problems,
                   f"{len(ties)} revision ties read 8'h{read:02x}, each paired within {distance:g} um and driving logic"
                   if not problems else "; ".join(problems[:4]))


def report_area(design, macros):
    spare_area = total = 0.0
    count = 0
    for name, (master, _) in design.components.items():
        lef = macros.get(master)
        if not lef or not lef["class"].startswith("CORE") or lef["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        area = lef["size"][0] * lef["size"][1]
        total += area
        if name.startswith("spare_"):
            spare_area += area
            count += 1
    print(f"INFO spare area: {count} cells, {spare_area:.2f} um2, {100 * spare_area / max(total, 1e-9):.2f}% "
          f"of {total:.1f} um2 of standard cells (fillers, decaps and taps left out)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the release's flow config.mk, with TXBF_SPARE_GROUP")
    parser.add_argument("--groups-file", help="group centres written by the layout, one group a line")
    parser.add_argument("--sites", required=True, help="bit-slice site table")
    parser.add_argument("--reach", type=float, default=30.0, help="um, Manhattan, cell centre to every member's centre")
    parser.add_argument("--halo", type=float, help="bank keep-out margin (um), by default TXBF_BANK_HALO")
    parser.add_argument("--revision", type=lambda text: int(text, 0), default=0x01, help="value of the revision field")
    parser.add_argument("--pair-distance", type=float, default=5.0, help="um from a revision tie to its partner")
    args = parser.parse_args()

    config = read_make(args.config)
    missing = [name for name in ("TXBF_SPARE_GROUP", "TXBF_SPARE_TIE", "TXBF_SPARE_TIE_LOADS", "TXBF_SPARE_TREES")
               if name not in config]
    halo = args.halo if args.halo is not None else float(config.get("TXBF_BANK_HALO", "nan"))
    if missing or math.isnan(halo):
        print(f"FAIL config: {args.config} lacks {' '.join(missing) or 'TXBF_BANK_HALO'}")
        return 1
    macros = read_lef(args.lef)
    design = Design(args.def_file)
    unknown = sorted({master for master, _ in design.components.values() if master not in macros})
    if unknown:
        print(f"FAIL lef: no LEF macro for {len(unknown)} masters, first {unknown[0]}")
        return 1

    checker = Checker()
    complete = check_groups(design, macros, config, args.groups_file, checker)
    check_reach(design, macros, complete, args.reach, checker)
    check_inputs(design, macros, config["TXBF_SPARE_TREES"].split(), checker)
    check_outputs(design, macros, checker)
    check_clearance(design, macros, args.sites, halo, checker)
    check_revision(design, macros, args.revision, args.pair_distance, checker)
    report_area(design, macros)
    if checker.failed:
        print(f"spare check failed: {' '.join(checker.failed)}")
        return 1
    print("spare check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
