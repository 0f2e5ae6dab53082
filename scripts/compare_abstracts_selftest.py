#!/usr/bin/env python3
"""Feeds compare_abstracts.py altered copies of a good LEF abstract; each must fail on its item."""

import re
import subprocess
import sys
import tempfile
from decimal import Decimal
from pathlib import Path

TRACK = Decimal("0.048")


def pin_blocks(text, use):
    return [match for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M)
            if f"USE {use} ;" in match.group(2)]


def move_rect(text, match):
    rect = re.search(r"RECT +(\S+) (\S+) (\S+) (\S+) ;", match.group(0))
    x1, y1, x2, y2 = (Decimal(value) for value in rect.groups())

    # Along the edge, which is the rectangle's short side
    shift = (TRACK, 0) if x2 - x1 < y2 - y1 else (0, TRACK)
    moved = f"RECT  {x1 + shift[0]} {y1 + shift[1]} {x2 + shift[0]} {y2 + shift[1]} ;"
    start = match.start() + rect.start()
    return text[:start] + moved + text[match.start() + rect.end():]


def pin_moved(text):
    return move_rect(text, pin_blocks(text, "SIGNAL")[0])


def layer_changed(text):
    match = pin_blocks(text, "SIGNAL")[1]
    block = re.sub(r"LAYER M(\d) ;", lambda m: f"LAYER M{int(m.group(1)) + 2} ;", match.group(0), count=1)
    return text[:match.start()] + block + text[match.end():]


def direction_changed(text):
    match = pin_blocks(text, "SIGNAL")[2]
    block = re.sub(r"DIRECTION (INPUT|OUTPUT) ;", lambda m: "DIRECTION " + (
        "OUTPUT ;" if m.group(1) == "INPUT" else "INPUT ;"), match.group(0))
    return text[:match.start()] + block + text[match.end():]


def pin_missing(text):
    match = pin_blocks(text, "SIGNAL")[3]
    return text[:match.start()] + text[match.end():]


def strap_moved(text):
    return move_rect(text, pin_blocks(text, "POWER")[0])


def outline_grown(text):
    return re.sub(r"SIZE (\S+) BY", lambda m: f"SIZE {Decimal(m.group(1)) + TRACK} BY", text, count=1)


def statement_unread(text):
    match = pin_blocks(text, "SIGNAL")[4]
    block = re.sub(r"RECT ", "RECT ITERATE ", match.group(0), count=1)
    block = block.replace(" ;\n    END", " DO 2 BY 1 STEP 0.048 0 ;\n    END", 1)
    return text[:match.start()] + block + text[match.end():]


def macro_missing(text):
    return re.sub(r"^MACRO .*^END \S+\n", "", text, flags=re.S | re.M)


def main():
    compare, reference = sys.argv[1:]
    good = Path(reference).read_text()
    names = [match.group(1) for match in pin_blocks(good, "SIGNAL")[:5]]
    supply = pin_blocks(good, "POWER")[0].group(1)
    cases = [("pin moved", pin_moved, f"FAIL pin {names[0]}:"),
             ("layer changed", layer_changed, f"FAIL pin {names[1]}:"),
             ("direction changed", direction_changed, f"FAIL pin {names[2]}:"),
             ("pin missing", pin_missing, "FAIL pin set:"),
             ("supply strap moved", strap_moved, f"FAIL pin {supply}:"),
             ("outline grown", outline_grown, "FAIL outline:"),
             ("statement not read", statement_unread, "FAIL read candidate:"),
             ("macro missing", macro_missing, "FAIL read candidate:"),
             ("file missing", None, "FAIL read candidate:")]

    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        copy = Path(folder) / "copy.lef"
        copy.write_text(good)
        run = subprocess.run([sys.executable, compare, reference, str(copy)], capture_output=True, text=True)
        passed = run.returncode == 0 and "FAIL" not in run.stdout
        print(f"{'PASS' if passed else 'FAIL'} unchanged copy: {'passes' if passed else 'fails'}")
        failures += not passed

        for name, change, expected in cases:
            path = Path(folder) / f"{name.replace(' ', '_')}.lef"
            if change:
                path.write_text(change(good))
            run = subprocess.run([sys.executable, compare, reference, str(path)],
                                 capture_output=True, text=True)
            caught = run.returncode != 0 and expected in run.stdout
            changed = change is None or change(good) != good
            print(f"{'PASS' if caught and changed else 'FAIL'} {name}: "
                  f"{'caught' if caught else 'missed'} ({expected.rstrip(':')})")
            failures += not (caught and changed)

    print("self-test failed" if failures else "self-test passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
