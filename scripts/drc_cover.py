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

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY_LAYER = (235, 0)
# The drawn tile must be touched by this many times the shapes of any other tile
RATIO = 1.4


def die_grid(layout):
    """Columns, rows and tile size of the die's windows, from the boundary layer."""
    top = layout.top_cell()
    index = layout.find_layer(*BOUNDARY_LAYER)
    box = top.dbbox_per_layer(index) if index is not None else top.dbbox()
    columns = math.ceil(box.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(box.height() / WINDOW_UM - 1e-9)
    return columns, rows, box.width() / columns, box.height() / rows, box.left, box.bottom


def locate_window(path):
    """The window that a window GDS was cut for.

    The file holds every shape that touches its window or a thin band around it, whole, so the
    window is the tile that most shapes touch. Returns ((column, row), (columns, rows)), or raises
    ValueError when no tile is touched by RATIO times as many shapes as any other.
    """
    layout = db.Layout()
    layout.read(path)
    columns, rows, tile_x, tile_y, left, bottom = die_grid(layout)
    top = layout.top_cell()
    counts = {}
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
            iterator.next()
    ranked = sorted(counts.items(), key=lambda item: -item[1])
    if not ranked:
        raise ValueError(f"{path}: no shapes")
    if len(ranked) > 1 and ranked[0][1] < RATIO * ranked[1][1]:
        raise ValueError(f"{path}: tiles {ranked[0][0]} and {ranked[1][0]} are touched by "
                         f"{ranked[0][1]} and {ranked[1][1]} shapes")
    return ranked[0][0], (columns, rows)


def run_draw(config, folder, seed, jobs):
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        command = ["signoff", "run", config, "--only", "drc", "--seed", str(seed), "--out", folder,
                   "-j", str(jobs)]
        with open(folder.rstrip("/") + ".log", "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)
    if not os.path.exists(report):
        raise RuntimeError(f"seed {seed}: no report in {folder}")
    return read_draw(folder, seed)


def read_draw(folder, seed):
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
    windows = set()
    grid = (0, 0)
    for path in sorted(glob.glob(os.path.join(folder, "drc", "window*.gds"))):
        window, grid = locate_window(path)
        windows.add(window)
    total = grid[0] * grid[1]
    if len(windows) != drawn[0] or total != drawn[1]:
        raise RuntimeError(f"seed {seed}: located {len(windows)} windows of {total}, the check "
                           f"reports {drawn[0]} of {drawn[1]}")
    return {"seed": seed, "status": check["status"], "violations": violations, "windows": windows,
            "total": total, "grid": grid}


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
                running[pool.submit(run_draw, args.config, folder, seed, args.jobs)] = seed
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
                      f"{len(draw['windows'])} windows, {draw['new']} new, {len(covered)} of {total}",
                      flush=True)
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
             "# windows as (column, row) of the die's 10 um grid from its south-west corner.", ""]
    lines.append("seed  status  violations  windows  new  covered")
    for draw in sorted(draws, key=lambda item: item["seed"]):
        lines.append(f"{draw['seed']:4d}  {draw['status']:6s}  {str(draw['violations']):>10s}  "
                     f"{len(draw['windows']):7d}  {draw['new']:3d}  {draw['covered']:7d}")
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
    with open(args.record, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
