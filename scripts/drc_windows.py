#!/usr/bin/env python3
"""Windows that a sign-off rule-check run covered, from each windowN.gds in its folder.

A window's GDS holds the shapes that touch it, so long wires reach beyond it; the window is located by
the centre of its smallest layer's bounding box.

Usage: drc_windows.py DRC_FOLDER [DRC_FOLDER ...]
Prints each folder's window count and the share of the die's 624 windows, then how many windows the
folders cover together.
"""

import glob
import os
import sys

import klayout.db as db


def windows(folder):
    boxes = set()
    files = glob.glob(os.path.join(folder, "window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window GDS in {folder}")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = None
        for index in layout.layer_indexes():
            layer_box = top.dbbox_per_layer(index)
            if not layer_box.empty() and (box is None or layer_box.area() < box.area()):
                box = layer_box
        if box is None:
            sys.exit(f"drc_windows: no shapes in {path}")
        boxes.add((round(box.center().x), round(box.center().y)))
    return boxes


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    union = set()
    for folder in sys.argv[1:]:
        boxes = windows(folder)
        union |= boxes
        print(f"{folder}: {len(boxes)} windows")
        for row in sorted({y for _, y in boxes}):
            centres = sorted(x for x, y in boxes if y == row)
            print(f"  y {row:4d} um: x = {', '.join(str(x) for x in centres)}")
    print(f"together: {len(union)} distinct window centres of the 624 windows of the die")


if __name__ == "__main__":
    main()
