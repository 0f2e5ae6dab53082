#!/usr/bin/env python3
"""The kit's rule deck on the windows of a routed layout that the sign-off rule check's draws did
not reach: the project's stand-in where that check, which samples windows, cannot cover the die in
a practical number of draws (signoff/pending).

The deck is the flow's KLayout deck of the kit. Each window of the die's 10 um grid is clipped from
the layout's GDS with a halo of 2 um, flattened and checked alone, several at a time; markers in the
halo, where the clip cut shapes, are left out. The latch-up rule reaches 30 um to a tap, further
than a halo can carry, so its markers in the windows are counted apart, and it is judged on the
whole die from the routed DEF: every cell lies within 30 um of a tap in its own row. The banks are
black boxes whose GDS cell is empty; as the sign-off check does, this check takes them as their
LEF pins, so that the vias that the bank grid drops onto their supply pins land on metal. The
rules not judged are those whose markers the sign-off check's own draws of the same layout list
(their violations.txt); a draw folder that holds none fails this check. A marker of any other rule
in a window fails it, and so does a window that the deck could not check; a marker whose edges
all lie on a black box's own pins (its supply stripe ending 24 nm from a signal pin) is the box's,
and is counted apart. A window's report is read again, not made again, while the layout and the
deck are the same (a stamp of their MD5 beside it).

Usage: drc_whole_die.py --config signoff/NAME.toml --draws DIR (--cover RECORD [--drawn SEED] | --window C,R)
                        --deck DECK --macro-lef LEF --cell-lef LEF [...] --out DIR --record FILE
                        [--jobs N] [--inject pair|pin] [--tap-only DEF]

--cover checks the windows that the draws' record lists as missing, or with --drawn SEED those that
draw SEED checked (to compare with sign-off's verdict on them); --window one window. For the
check's self-test (make drc-whole-selftest), which must fail on them, --inject pair adds two M3
wires 10 nm apart in the window's middle, and --inject pin an M4 wire 10 nm from a bank's signal
pin, which must be judged and not taken as the bank's own; --tap-only DEF runs the tap reach alone.
"""

import argparse
import concurrent.futures
import glob
import hashlib
import math
import os
import re
import subprocess
import sys
import time
import tomllib
import xml.etree.ElementTree as ET

import klayout.db as db

# LEF routing layers and their GDS layers in the kit
GDS_LAYER = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
BOUNDARY_LAYER = (235, 0)
WINDOW_UM = 10.0
HALO_UM = 2.0
# The latch-up rule reaches 30 um from a device to a tap of its well, further than a window's halo,
# so a window without a tap of its rows fires it. A flat window with that halo took over 20 GB, so
# the rule is judged on the whole die from the routed DEF instead (tap_reach): every cell but the
# taps lies within the reach of a tap in its own row. In the windows its markers are counted apart.
REACH_RULE = "ACTIVE.LUP.1"
KINDS = ("stock", "reach", "black box", "judged")
REACH_UM = 30.0
TAP_PREFIX = "TAPCELL"

def config_files(path):
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    files = dict(settings["files"])
    for key, value in settings.get("vars", {}).items():
        for name in ("gds", "def"):
            files[name] = files[name].replace("$" + key, value)
    return files["gds"], files["def"]


def lef_pins(path):
    """{macro: [(gds_layer, x0, y0, x1, y1), ...]} of the pin rectangles of each macro in a LEF."""
    macros = {}
    macro = None
    layer = None
    in_pin = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = []
            elif words[0] == "PIN":
                in_pin = True
            elif words[0] == "OBS":
                in_pin = False
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and in_pin and macro:
                if layer not in GDS_LAYER:
                    raise ValueError(f"{path}: pin of {macro} on layer {layer}, which has no GDS layer here")
                macros[macro].append((GDS_LAYER[layer], *map(float, words[1:5])))
    if not any(macros.values()):
        raise ValueError(f"{path}: no pin rectangles")
    return macros


def stock_rules(draws):
    """Rules whose markers the sign-off check's passing draws list, and the draws read."""
    rules = set()
    read = []
    for report in sorted(glob.glob(os.path.join(draws, "seed_*", "report.json"))):
        folder = os.path.dirname(report)
        with open(report) as handle:
            check = __import__("json").load(handle)["checks"].get("drc")
        if not isinstance(check, dict) or check.get("status") != "pass":
            continue
        violations = os.path.join(folder, "drc", "violations.txt")
        if not os.path.exists(violations):
            continue
        with open(violations) as handle:
            for line in handle:
                if line.strip():
                    rules.add(line.split()[0])
        read.append(os.path.basename(folder))
    if not read:
        raise ValueError(f"{draws}: no passing draw of the sign-off rule check with its markers")
    return rules, read


def load(gds, macros):
    """The layout with the black boxes' pins drawn in their empty cells, the die's box, and the
    pins' boxes in the die's frame."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    index = layout.find_layer(*BOUNDARY_LAYER)
    die = top.dbbox_per_layer(index) if index is not None else top.dbbox()
    boxes = []
    for cell in layout.each_cell():
        if cell.name in macros:
            if not cell.is_empty():
                raise ValueError(f"{gds}: cell {cell.name} has shapes; this check takes it as a black box")
            for layer, x0, y0, x1, y1 in macros[cell.name]:
                cell.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))
            boxes.append(cell.name)
    if not boxes:
        raise ValueError(f"{gds}: none of the LEF's macros is in the layout")
    # The pins of every placed black box, in the die's frame
    pins = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name in macros:
            trans = instance.dcplx_trans
            for _, x0, y0, x1, y1 in macros[name]:
                box = trans * db.DBox(x0, y0, x1, y1)
                pins.append((box.left, box.bottom, box.right, box.top))
    if not pins:
        raise ValueError(f"{gds}: no black box placed in the top cell")
    return layout, die, pins


def grid(die):
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    return columns, rows, die.width() / columns, die.height() / rows


def window_box(die, window):
    _, _, tile_x, tile_y = grid(die)
    column, row = window
    return db.DBox(die.left + column * tile_x, die.bottom + row * tile_y,
                   die.left + (column + 1) * tile_x, die.bottom + (row + 1) * tile_y)


def injected_box(area, inject, pins):
    """Where a self-test puts its shapes: 'pair', two M3 wires 10 nm apart in the window's middle;
    'pin', an M4 wire 10 nm above the first small black-box pin in the window. Returns
    (gds layer, [boxes], box that a flagged marker must touch)."""
    if inject == "pair":
        x, y = area.center().x, area.center().y
        boxes = [db.DBox(x - 0.5, y, x + 0.5, y + 0.024), db.DBox(x - 0.5, y + 0.034, x + 0.5, y + 0.058)]
        return GDS_LAYER["M3"], boxes, db.DBox(x - 0.5, y, x + 0.5, y + 0.058)
    for x0, y0, x1, y1 in pins:
        if y1 - y0 < 0.05 and area.contains(db.DPoint((x0 + x1) / 2, (y0 + y1) / 2)):
            box = db.DBox(x0, y1 + 0.010, x1, y1 + 0.034)
            return GDS_LAYER["M4"], [box], db.DBox(x0, y1, x1, y1 + 0.010)
    raise ValueError(f"no small black-box pin in window {area}")


def write_window(layout, die, window, halo, out, inject=None, pins=()):
    """Writes one window with its halo, flat, so that every marker lies in the window's frame, with
    a self-test's shapes where inject names them. Returns (path, top cell name, window box)."""
    area = window_box(die, window)
    clip = layout.clip(layout.top_cell().cell_index(), area.enlarged(halo, halo))
    clipped = layout.cell(clip)
    clipped.flatten(True)
    if inject:
        layer, boxes, _ = injected_box(area, inject, pins)
        for box in boxes:
            clipped.shapes(layout.layer(layer, 0)).insert(box)
    options = db.SaveLayoutOptions()
    options.add_cell(clip)
    path = os.path.join(out, f"window_{window[0]}_{window[1]}_h{halo:g}.gds")
    layout.write(path, options)
    name = clipped.name
    layout.delete_cell(clip)
    return path, name, area


def read_markers(report):
    """[(rule, cell, box, parts)] of a KLayout report database, parts being the boxes of each edge
    of an edge pair, or of the marker's shape. A rule's name is the first word of its name,
    or of its description where the deck leaves the name blank; a word that is a name twice (a name
    run into its description) counts once."""
    root = ET.parse(report).getroot()
    names = {}
    for category in root.iter("category"):
        raw = category.findtext("name")
        if raw is None:
            continue  # an item's reference, read below
        description = (category.findtext("description") or "").strip()
        name = raw.strip() or description
        word = name.split()[0] if name else ""
        half = len(word) // 2
        if half and word[:half] == word[half:]:
            word = word[:half]  # a name run into its description (a comma missing in the deck)
        names[raw] = word
    markers = []
    for item in root.iter("item"):
        raw = item.findtext("category") or ""
        key = raw[1:-1] if len(raw) >= 2 and raw[0] == raw[-1] == "'" else raw
        rule = names.get(key, "")
        if not rule:
            raise ValueError(f"{report}: a marker without a rule name ({raw!r})")
        numbers = []
        for value in item.iter("value"):
            text = value.text or ""
            numbers += [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text.split(":", 1)[-1])]
        if len(numbers) < 2:
            raise ValueError(f"{report}: a marker of {rule} without coordinates")
        xs, ys = numbers[0::2], numbers[1::2]
        parts = []
        for value in item.iter("value"):
            text = value.text or ""
            kind, _, shapes = text.partition(":")
            pieces = shapes.split("/") if kind.strip() == "edge-pair" else [shapes]
            for piece in pieces:
                found = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", piece)]
                if len(found) >= 2:
                    parts.append((min(found[0::2]), min(found[1::2]), max(found[0::2]), max(found[1::2])))
        markers.append((rule, (item.findtext("cell") or "").strip(), (min(xs), min(ys), max(xs), max(ys)), parts))
    return markers


def cell_widths(lefs, masters):
    """{master: width in um} from the cell LEFs."""
    widths = {}
    macro = None
    for path in lefs:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    widths[macro] = float(words[1])
    missing = sorted(masters - set(widths))
    if missing:
        raise ValueError(f"no LEF size for {', '.join(missing[:5])}")
    return widths


def tap_reach(def_path, lefs):
    """Cells of the routed DEF that lie further than REACH_UM from a tap cell in their own row:
    ([text, ...], number of cells looked at). Each cell's far edge counts."""
    scale = None
    sizes = {}
    rows = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    master = match.group(2)
                    if "fakeram" in master:
                        continue
                    rows.setdefault(int(match.group(4)), []).append((int(match.group(3)), master, match.group(1)))
                    sizes[master] = None
    if scale is None or not rows:
        raise ValueError(f"{def_path}: no units or no placed cells")
    widths = cell_widths(lefs, set(sizes))
    gaps = []
    cells = 0
    for y, placed in sorted(rows.items()):
        taps = sorted((x, x + widths[master] * scale) for x, master, _ in placed if master.startswith(TAP_PREFIX))
        for x, master, name in placed:
            if master.startswith(TAP_PREFIX):
                continue
            cells += 1
            left, right = x, x + widths[master] * scale
            if not taps:
                gaps.append(f"{name} ({master}) at y {y / scale:.3f}: no tap in its row")
                continue
            nearest = min(0 if tap_left < right and tap_right > left
                          else (right - tap_right if tap_right <= left else tap_left - left)
                          for tap_left, tap_right in taps)
            if nearest / scale > REACH_UM:
                gaps.append(f"{name} ({master}) at ({x / scale:.3f}, {y / scale:.3f}): {nearest / scale:.1f} um")
    return gaps, cells


def missing_windows(record):
    """The windows that a cover record lists as not yet checked by the sign-off draws."""
    with open(record) as handle:
        text = handle.read()
    cover = re.search(r"^covered \d+ of \d+ windows in (\d+) draws, (\d+) violations in all", text, re.M)
    if not cover:
        raise ValueError(f"{record}: no cover line")
    if int(cover.group(2)):
        raise ValueError(f"{record}: the sign-off draws found {cover.group(2)} violations")
    rows = re.findall(r"^\s*\d+\s+(\S+)\s+\S+\s+\d+\s+\d+\s+\d+\s+\d+\s*$", text, re.M)
    if len(rows) != int(cover.group(1)) or any(status != "pass" for status in rows):
        raise ValueError(f"{record}: {len(rows)} draw rows for {cover.group(1)} draws, statuses {sorted(set(rows))}")
    match = re.search(r"^missing: (.*)$", text, re.M)
    if not match:
        return []
    return [(int(c), int(r)) for c, r in re.findall(r"\((\d+),(\d+)\)", match.group(1))]


def reuse(path, stamp):
    """The markers and minutes of an earlier run of the deck on the same window of the same layout
    with the same deck (its stamp file), or None."""
    base = os.path.splitext(path)[0]
    try:
        with open(base + ".done") as handle:
            words = handle.read().split()
    except OSError:
        return None
    if len(words) != 2 or words[0] != stamp or not os.path.exists(base + ".lyrdb"):
        return None
    return read_markers(base + ".lyrdb"), float(words[1])


def drawn_windows(record, seed):
    """The windows that one draw of the sign-off check covered, from the cover record."""
    missing_windows(record)  # the record's own checks
    with open(record) as handle:
        match = re.search(rf"^seed {seed}: (.*)$", handle.read(), re.M)
    if not match:
        raise ValueError(f"{record}: no windows of seed {seed}")
    return [(int(c), int(r)) for c, r in re.findall(r"\((\d+),(\d+)\)", match.group(1))]


def run_deck(deck, path, stamp):
    """Runs the deck on one window file; returns (markers, minutes), and leaves a stamp that lets
    a later run read the report again."""
    report = os.path.splitext(path)[0] + ".lyrdb"
    log = os.path.splitext(path)[0] + ".log"
    done = os.path.splitext(path)[0] + ".done"
    for old in (report, done):
        if os.path.exists(old):
            os.remove(old)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(path)}",
                                 "-rd", f"report_file={os.path.abspath(report)}"],
                                stdout=handle, stderr=subprocess.STDOUT, check=False)
    if result.returncode != 0 or not os.path.exists(report):
        raise RuntimeError(f"the deck ended with {result.returncode} and no report on {path}; see {log}")
    markers = read_markers(report)
    minutes = (time.time() - start) / 60
    with open(done, "w") as handle:
        handle.write(f"{stamp} {minutes:.3f}\n")
    return markers, minutes


def on_black_box(parts, pins, tolerance=0.001):
    """True where every edge or shape of a marker lies on the pins of a black box: a marker between
    the box's own pins (its supply stripe ending 24 nm from a signal pin on M4), which sign-off takes
    as the box's and this check does not judge."""
    for x0, y0, x1, y1 in parts:
        if not any(x0 >= px0 - tolerance and x1 <= px1 + tolerance and y0 >= py0 - tolerance
                   and y1 <= py1 + tolerance for px0, py0, px1, py1 in pins):
            return False
    return bool(parts)


def judge(markers, area, stock, pins):
    """Counts by rule of the markers that touch the window (those in the halo are left out, where
    the clip cut shapes), and the judged ones."""
    near = [pin for pin in pins if pin[0] <= area.right + 1 and pin[2] >= area.left - 1
            and pin[1] <= area.top + 1 and pin[3] >= area.bottom - 1]
    counts = {}
    judged = []
    for rule, _, box, parts in markers:
        x0, y0, x1, y1 = box
        if not (x0 <= area.right and x1 >= area.left and y0 <= area.top and y1 >= area.bottom):
            continue
        if rule in stock:
            kind = "stock"
        elif rule == REACH_RULE:
            kind = "reach"
        elif near and on_black_box(parts, near):
            kind = "black box"
        else:
            kind = "judged"
        counts.setdefault(rule, dict.fromkeys(KINDS, 0))[kind] += 1
        if kind == "judged":
            judged.append((rule, box))
    return counts, judged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--draws", required=True, help="folder of the sign-off draws (make drc-cover-RELEASE)")
    parser.add_argument("--cover", help="the draws' record; its missing windows are checked")
    parser.add_argument("--window", help="one window C,R instead")
    parser.add_argument("--drawn", type=int, metavar="SEED",
                        help="with --cover: the windows that draw SEED checked instead, to compare with sign-off")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--cell-lef", action="append", required=True, help="the cells' LEFs, for the tap reach")
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--inject", choices=("pair", "pin"))
    parser.add_argument("--tap-only", metavar="DEF", help="only the tap reach on this DEF (its self-test)")
    args = parser.parse_args()
    if args.tap_only:
        try:
            gaps, cells = tap_reach(args.tap_only, args.cell_lef)
        except (ValueError, OSError) as error:
            sys.exit(f"drc_whole_die: {error}")
        print(f"tap reach: {cells} cells, {len(gaps)} beyond {REACH_UM:g} um of a tap in their row")
        print("\n".join(gaps[:5]))
        sys.exit(1 if gaps else 0)
    if bool(args.cover) == bool(args.window):
        sys.exit("drc_whole_die: give --cover or --window")
    if args.inject and not args.window:
        sys.exit("drc_whole_die: --inject needs --window")

    try:
        gds, def_path = config_files(args.config)
        for path, what in ((gds, "GDS"), (args.deck, "deck")):
            if not os.path.exists(path):
                raise ValueError(f"no {what} at {path}")
        macros = {}
        for lef in args.macro_lef:
            macros.update(lef_pins(lef))
        stock, draws = stock_rules(args.draws)
        if args.cover and args.drawn is not None:
            windows = drawn_windows(args.cover, args.drawn)
        elif args.cover:
            windows = missing_windows(args.cover)
        else:
            windows = [tuple(int(n) for n in args.window.split(","))]
        os.makedirs(args.out, exist_ok=True)
        layout, die, pins = load(gds, macros)
    except (ValueError, OSError, KeyError) as error:
        sys.exit(f"drc_whole_die: {error}")
    columns, rows, _, _ = grid(die)
    for window in windows:
        if not (0 <= window[0] < columns and 0 <= window[1] < rows):
            sys.exit(f"drc_whole_die: window {window} lies outside the die's {columns} x {rows} windows")

    # What a window's earlier report must match: the layout's content and the deck's
    digest = hashlib.md5()
    for name in (gds, args.deck):
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    stamp = digest.hexdigest()
    start = time.time()
    reused = 0
    results = {}
    failed = []
    pending = list(windows)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {}
        while pending or running:
            while pending and len(running) < args.jobs:
                window = pending.pop(0)
                path = os.path.join(args.out, f"window_{window[0]}_{window[1]}_h{HALO_UM:g}.gds")
                earlier = None if args.inject else reuse(path, stamp)
                if earlier is not None:
                    running[pool.submit(lambda result=earlier: result)] = (window, window_box(die, window), None)
                    reused += 1
                    continue
                path, _, area = write_window(layout, die, window, HALO_UM, args.out, args.inject, pins)
                running[pool.submit(run_deck, args.deck, path, stamp)] = (window, area, path)
            done, _ = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                window, area, path = running.pop(future)
                try:
                    markers, minutes = future.result()
                except (RuntimeError, ValueError, ET.ParseError) as error:
                    failed.append(f"{window}: {error}")
                    continue
                counts, judged = judge(markers, area, stock, pins)
                results[window] = {"counts": counts, "judged": judged, "minutes": minutes}
                print(f"window {window}: {len(judged)} judged markers, {minutes:.1f} min", flush=True)
                if path and not judged and not args.inject:
                    os.remove(path)
    try:
        gaps, cells = tap_reach(def_path, args.cell_lef)
    except (ValueError, OSError) as error:
        gaps, cells = None, 0
        failed.append(f"tap reach: {error}")

    totals = {}
    judged_all = []
    for window in windows:
        result = results.get(window)
        if not result:
            continue
        for rule, count in result["counts"].items():
            total = totals.setdefault(rule, dict.fromkeys(KINDS, 0))
            for kind in total:
                total[kind] += count[kind]
        judged_all += [(window, rule, box) for rule, box in result["judged"]]
    checked = [w for w in windows if w in results]
    if args.cover and args.drawn is not None:
        source = f"the windows of draw {args.drawn} in {args.cover}, which sign-off passed"
    elif args.cover:
        source = f"the windows that {args.cover} lists as missing"
    else:
        source = f"window {windows[0]}"
    lines = [f"# Generated by scripts/drc_whole_die.py: the kit's rule deck ({args.deck})",
             f"# on {source}, each clipped from {gds}",
             f"# with a halo of {HALO_UM:g} um, flat; the latch-up rule ({REACH_RULE}, {REACH_UM:g} um to a tap) is",
             "# counted apart in the windows and judged on the whole die from the routed DEF (tap reach),",
             "# banks taken as their LEF pins; markers in the halo are left out. Rules not judged are those that",
             f"# the sign-off check's draws of this layout list ({', '.join(draws)} in {args.draws}).",
             "", f"{len(checked)} of {len(windows)} windows checked in {(time.time() - start) / 60:.1f} min "
             f"with {args.jobs} jobs ({reused} read again from earlier reports of the same layout and "
             f"deck); the deck's own time, summed over the windows, {sum(r['minutes'] for r in results.values()):.1f} min",
             "", "rule                  stock   reach  black box  judged"]
    for rule in sorted(totals):
        count = totals[rule]
        lines.append(f"{rule:20s} {count['stock']:7d} {count['reach']:7d} {count['black box']:10d} {count['judged']:7d}")
    lines.append("")
    lines.append("window      judged  minutes")
    for window in checked:
        result = results[window]
        lines.append(f"({window[0]},{window[1]})".ljust(10) + f"  {len(result['judged']):6d}  "
                     f"{result['minutes']:7.1f}")
    lines.append("")
    for window, rule, box in judged_all[:200]:
        lines.append(f"judged marker: {rule} in window ({window[0]},{window[1]}) at "
                     f"({box[0]:.3f}, {box[1]:.3f}; {box[2]:.3f}, {box[3]:.3f})")
    if len(judged_all) > 200:
        lines.append(f"... and {len(judged_all) - 200} more")
    for line in failed:
        lines.append(f"not checked: {line}")
    if gaps is not None:
        lines.append(f"tap reach ({REACH_RULE}): {cells} cells of {def_path}, "
                     f"{len(gaps)} beyond {REACH_UM:g} um of a tap in their row")
        for gap in gaps[:50]:
            lines.append(f"tap reach: {gap}")
    if args.inject:
        _, _, target = injected_box(window_box(die, windows[0]), args.inject, pins)
        hits = sorted({rule for _, rule, (x0, y0, x1, y1) in judged_all if x0 <= target.right
                       and x1 >= target.left and y0 <= target.top and y1 >= target.bottom})
        lines.append(f"injected {args.inject} flagged: {', '.join(hits)}" if hits
                     else f"injected {args.inject} not flagged")
    ok = not judged_all and not failed and len(checked) == len(windows) and gaps == []
    lines.append(f"verdict: {'pass' if ok else 'fail'}, {len(judged_all)} judged markers in {len(checked)} "
                 f"windows, {len(windows) - len(checked)} windows not checked")
    with open(args.record, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
