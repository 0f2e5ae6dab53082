#!/usr/bin/env python3
"""Draws of sign-off's rule check on one routed layout until every window of the die is covered.

Each draw is `signoff run CONFIG --only drc --seed N` with its own folder under OUT. A draw that
already has a report there is read again, not run again, so the target can resume. The windows of a
draw are located from its window GDS files (see locate_window). The record, written again after each
draw, lists each draw's verdict, markers and windows, and the windows still missing, and the script
exits 1 when a draw fails, a window can't be located or the die is not covered within --max-draws.

Usage: drc_cover.py --config signoff/NAME.toml --out DIR --record FILE [--jobs J] [--parallel P]
                    [--first-seed S] [--max-draws N]
"""

import argparse
import concurrent.futures
import glob
import json
import math
import os
import re
import subprocess
import sys
import tomllib

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY_LAYER = (235, 0)
# A window is located only where its tile is touched by this many times the shapes of any other
RATIO = 1.4
# A tile with cells in its interior (the tile less this margin, um) is a window only if the window's
# file has shapes there too
INTERIOR_UM = 3.0
# Shapes smaller than this (um) in both directions count as a cell's or a local wire's
LOCAL_UM = 5.0


def die_grid(layout):
    """Columns, rows and tile size of the die's windows, from the boundary layer."""
    top = layout.top_cell()
    index = layout.find_layer(*BOUNDARY_LAYER)
    box = top.dbbox_per_layer(index) if index is not None else top.dbbox()
    columns = math.ceil(box.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(box.height() / WINDOW_UM - 1e-9)
    return columns, rows, box.width() / columns, box.height() / rows, box.left, box.bottom


def interior_cells(def_path, columns, rows, tile_x, tile_y, margin=INTERIOR_UM):
    """Standard cells of the routed DEF placed in each tile's interior (the tile less a margin)."""
    scale = 1000.0
    cells = {}
    pattern = re.compile(r"^\s*- \S+ (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if not match or "fakeram" in match.group(1):
                    continue
                x = int(match.group(2)) / scale
                y = int(match.group(3)) / scale
                column = math.floor(x / tile_x)
                row = math.floor(y / tile_y)
                if (margin <= x - column * tile_x <= tile_x - margin
                        and margin <= y - row * tile_y <= tile_y - margin):
                    cells[column, row] = cells.get((column, row), 0) + 1
    if not cells:
        raise ValueError(f"{def_path}: no placed cells")
    return cells


def locate_window(path):
    """The tiles touched by the shapes of a window GDS, most shapes first, and the small shapes in
    each tile's interior.

    The file holds every shape that touches its window or a thin band around it, whole, so the
    window is normally the tile that most shapes touch. A window over a bank holds little but the
    straps over it and the shapes of the band, which lie at the edge of its neighbour, so that
    neighbour may lead; pick_window rules it out. Returns ([(tile, count), ...], {tile: count},
    (columns, rows, tile_x, tile_y)).
    """
    layout = db.Layout()
    layout.read(path)
    columns, rows, tile_x, tile_y, left, bottom = die_grid(layout)
    top = layout.top_cell()
    counts = {}
    local = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            continue
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans()).to_dtype(layout.dbu)
            first_column = max(0, math.floor((box.left - left) / tile_x))
            last_column = min(columns - 1, math.floor((box.right - left) / tile_x))
            first_row = max(0, math.floor((box.bottom - bottom) / tile_y))
            last_row = min(rows - 1, math.floor((box.top - bottom) / tile_y))
            for column in range(first_column, last_column + 1):
                for row in range(first_row, last_row + 1):
                    counts[column, row] = counts.get((column, row), 0) + 1
            if box.width() < LOCAL_UM and box.height() < LOCAL_UM:
                x, y = box.center().x - left, box.center().y - bottom
                column, row = math.floor(x / tile_x), math.floor(y / tile_y)
                if (INTERIOR_UM <= x - column * tile_x <= tile_x - INTERIOR_UM
                        and INTERIOR_UM <= y - row * tile_y <= tile_y - INTERIOR_UM):
                    local[column, row] = local.get((column, row), 0) + 1
            iterator.next()
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    if not ranked:
        raise ValueError(f"{path}: no shapes")
    return ranked, local, (columns, rows, tile_x, tile_y)


def pick_window(ranked, local, interior):
    """The window's tile, or None where it is not clear. A tile whose interior holds cells of the
    layout but no small shape of the file is not the window."""
    possible = [(tile, count) for tile, count in ranked if not interior.get(tile) or local.get(tile)]
    if not possible:
        return None
    if len(possible) > 1 and possible[0][1] < RATIO * possible[1][1]:
        return None
    return possible[0][0]


def run_draw(config, folder, seed, jobs, def_path):
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        command = ["signoff", "run", config, "--only", "drc", "--seed", str(seed), "--out", folder,
                   "-j", str(jobs)]
        with open(folder.rstrip("/") + ".log", "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)
    if not os.path.exists(report):
        raise RuntimeError(f"seed {seed}: no report in {folder}")
    return read_draw(folder, seed, def_path)


INTERIOR = {}


def read_draw(folder, seed, def_path):
    with open(os.path.join(folder, "report.json")) as handle:
        check = json.load(handle)["checks"]["drc"]
    if not isinstance(check, dict) or "status" not in check:
        raise RuntimeError(f"seed {seed}: the rule check did not run ({check})")
    drawn = None
    for note in check.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            drawn = (int(match.group(1)), int(match.group(2)))
    if drawn is None:
        raise RuntimeError(f"seed {seed}: no window count in the rule check's notes")
    figures = check.get("figures", {})
    violations = figures.get("drc_violations", {}).get("value")
    windows = {}
    unclear = []
    grid = (0, 0)
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    for path in files:
        ranked, local, geometry = locate_window(path)
        grid = geometry[:2]
        if def_path not in INTERIOR:
            INTERIOR[def_path] = interior_cells(def_path, *geometry)
        window = pick_window(ranked, local, INTERIOR[def_path])
        if window is None:
            unclear.append(f"{os.path.basename(path)} near {ranked[0][0]}")
            continue
        if window in windows:
            raise RuntimeError(f"seed {seed}: {path} and {windows[window]} both lie on tile {window}")
        windows[window] = path
    total = grid[0] * grid[1]
    if len(files) != drawn[0] or total != drawn[1]:
        raise RuntimeError(f"seed {seed}: {len(files)} window files of {total} windows, the check "
                           f"reports {drawn[0]} of {drawn[1]}")
    return {"seed": seed, "status": check["status"], "violations": violations, "windows": set(windows),
            "unclear": unclear, "total": total, "grid": grid}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--parallel", type=int, default=1)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--max-draws", type=int, default=60)
    args = parser.parse_args()

    # The routed layout that the configuration judges, for the cells in each window
    with open(args.config, "rb") as handle:
        settings = tomllib.load(handle)
    def_path = settings["files"]["def"]
    for key, value in settings.get("vars", {}).items():
        def_path = def_path.replace("$" + key, value)

    os.makedirs(args.out, exist_ok=True)
    draws = []
    covered = set()
    total = None
    grid = None
    seeds = iter(range(args.first_seed, args.first_seed + args.max_draws))
    failed = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        running = {}
        while True:
            while len(running) < args.parallel and (total is None or len(covered) < total):
                seed = next(seeds, None)
                if seed is None:
                    break
                folder = os.path.join(args.out, f"seed_{seed}")
                running[pool.submit(run_draw, args.config, folder, seed, args.jobs, def_path)] = seed
            if not running:
                break
            done, _ = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                seed = running.pop(future)
                try:
                    draw = future.result()
                except (RuntimeError, ValueError) as error:
                    print(f"drc_cover: {error}", file=sys.stderr)
                    failed = True
                    continue
                total = draw["total"]
                grid = draw["grid"]
                draw["new"] = len(draw["windows"] - covered)
                covered |= draw["windows"]
                draw["covered"] = len(covered)
                draws.append(draw)
                print(f"seed {seed}: {draw['status']}, {draw['violations']} violations, "
                      f"{len(draw['windows'])} windows located and {len(draw['unclear'])} not, "
                      f"{draw['new']} new, {len(covered)} of {total}", flush=True)
                if draw["status"] != "pass":
                    failed = True
                write_record(args, draws, covered, total, grid)
            if failed:
                for future in running:
                    future.cancel()
                break

    write_record(args, draws, covered, total, grid)
    if failed or total is None or len(covered) < total:
        sys.exit(1)


def write_record(args, draws, covered, total, grid):
    lines = [f"# Generated by scripts/drc_cover.py: draws of the sign-off rule check on {args.config},",
             "# windows as (column, row) of the die's grid of 10 um windows from its south-west corner.",
             "# A window whose tile is not clear from its shapes (a window over a bank, whose shapes lie",
             "# mostly in the band at its neighbour's edge) counts as not covered.", ""]
    lines.append("seed  status  violations  located  not located  new  covered")
    for draw in sorted(draws, key=lambda item: item["seed"]):
        lines.append(f"{draw['seed']:4d}  {draw['status']:6s}  {str(draw['violations']):>10s}  "
                     f"{len(draw['windows']):7d}  {len(draw['unclear']):11d}  {draw['new']:3d}  {draw['covered']:7d}")
    lines.append("")
    if total is None:
        lines.append("no draw was read")
    else:
        violations = sum(draw["violations"] or 0 for draw in draws)
        lines.append(f"covered {len(covered)} of {total} windows in {len(draws)} draws, "
                     f"{violations} violations in all")
        columns, rows = grid
        missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - covered)
        if missing:
            lines.append(f"missing: {' '.join(f'({c},{r})' for c, r in missing)}")
    lines.append("")
    for draw in sorted(draws, key=lambda item: item["seed"]):
        cells = " ".join(f"({c},{r})" for c, r in sorted(draw["windows"]))
        lines.append(f"seed {draw['seed']}: {cells}")
        if draw["unclear"]:
            lines.append(f"seed {draw['seed']}, not located: {'; '.join(draw['unclear'])}")
    with open(args.record, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
