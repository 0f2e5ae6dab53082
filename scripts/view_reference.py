#!/usr/bin/env python3
"""Reference register of each clock for the hand-off SDCs, from sign-off's timing of the same layout:
the register whose clock arrival lies nearest the mean at every corner (smallest largest offset)."""
import argparse
import os
import sys

CORNERS = ("SS", "TT", "FF")


def sinks(folder, corner):
    path = os.path.join(folder, "timing", "func", corner, "sta.tsv")
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                arrivals.setdefault(fields[1], {})[fields[2]] = float(fields[3]) * 1000
    if not arrivals:
        raise ValueError(f"{path} has no register sinks")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off output folder of the layout")
    parser.add_argument("references", help="references file of the views, rewritten in place")
    arguments = parser.parse_args()
    try:
        corners = {corner: sinks(arguments.signoff, corner) for corner in CORNERS}
        lines = open(arguments.references).read().splitlines()
    except (OSError, ValueError) as error:
        sys.exit(f"view_reference: {error}")

    out = []
    for line in lines:
        if line.startswith("#") or not line.strip():
            out.append(line)
            continue
        clock, old_pin, mean = line.split("\t")
        if any(clock not in corners[corner] for corner in CORNERS):
            sys.exit(f"view_reference: sign-off has no sinks of {clock} at every corner")
        means = {corner: sum(corners[corner][clock].values()) / len(corners[corner][clock]) for corner in CORNERS}
        pins = set.intersection(*(set(corners[corner][clock]) for corner in CORNERS))
        worst, pin = min((max(abs(corners[corner][clock][pin] - means[corner]) for corner in CORNERS), pin)
                         for pin in pins)
        print(f"view_reference: {clock} {pin}, at most {worst:.1f} ps from the mean at SS, TT and FF "
              f"(was {old_pin})")
        out.append("\t".join([clock, pin, mean]))
    with open(arguments.references, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
