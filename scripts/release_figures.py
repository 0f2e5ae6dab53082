#!/usr/bin/env python3
"""Own figures of a release against its targets: hold buffers in the routed DEF (by the name prefix
that repair gives them), global-route overflow at the start of detailed routing (from the router's
congestion report of the last global route), and core_clk skew and clock-pin slew (from make clock-report).

Prints one PASS or FAIL line a figure and exits 1 if any target is missed, or if an input lacks
what the figure is read from.
"""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from report_units import def_cells  # noqa: E402


def hold_buffers(path):
    return sum(1 for name, _ in def_cells(path) if re.match(r"hold\d", name))


def overflow(path):
    # The router's congestion report of the last global route: one entry a gcell edge over its
    # capacity, with the tracks that it lacks
    text = open(path).read()
    entries = text.count("violation type:")
    tracks = [int(value) for value in re.findall(r"congestion:(\d+)", text)]
    if len(tracks) != entries:
        raise ValueError(f"{path}: {entries} entries but {len(tracks)} congestion figures")
    return sum(tracks)


def clocks(path):
    skew = slew = None
    for line in open(path):
        words = line.split()
        if len(words) == 7 and words[0] == "core_clk" and words[1] == "registers":
            skew = float(words[6])
        match = re.match(r"worst clock-pin slew ([\d.]+) ps", line)
        if match:
            slew = float(match.group(1))
    if skew is None or slew is None:
        raise ValueError(f"no core_clk skew or clock-pin slew in {path}")
    return skew, slew


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--congestion", required=True, help="congestion report of the last global route")
    parser.add_argument("--clock-report", required=True, help="report of make clock-report at TT")
    parser.add_argument("--max-hold-buffers", type=int, required=True)
    parser.add_argument("--max-overflow", type=int, required=True)
    parser.add_argument("--max-skew", type=float, required=True, help="ps")
    parser.add_argument("--max-slew", type=float, required=True, help="ps")
    args = parser.parse_args()

    try:
        figures = [("hold_buffers", hold_buffers(args.def_file), args.max_hold_buffers),
                   ("overflow_tracks", overflow(args.congestion), args.max_overflow)]
        skew, slew = clocks(args.clock_report)
        figures += [("core_clk_skew_ps", skew, args.max_skew), ("clock_pin_slew_ps", slew, args.max_slew)]
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL cannot read the figures: {error}")
        return 1

    failed = 0
    for name, value, limit in figures:
        good = value <= limit
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {name}: {value} (at most {limit})")
    print("release figures " + ("met" if not failed else f"missed: {failed}"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
