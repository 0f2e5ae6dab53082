#!/usr/bin/env python3
"""Order the flops of each scan chain segment after the clock tree is built.

Reads a table of flops (segment, name, x and y in um, clock latency in ps, role, clock leaf net) and
writes the new order, one name a line, segment by segment. The first and last flop of a segment keep their
places, so that the chain still enters and leaves where the ports and lockup latches are.
"""

import argparse
import sys

import numpy


def order_segment(rows, penalty, leaf_penalty, allowance):
    first = next(row for row in rows if row[4] == "first")
    last = next((row for row in rows if row[4] == "last"), None)
    middle = [row for row in rows if row[4] == "middle"]
    if not middle:
        return [first[0]] + ([last[0]] if last else [])

    names = [row[0] for row in middle]
    x = numpy.array([row[1] for row in middle])
    y = numpy.array([row[2] for row in middle])
    latency = numpy.array([row[3] for row in middle])
    leaves = numpy.array([row[5] for row in middle])
    left = numpy.ones(len(middle), dtype=bool)

    # Nearest neighbour walk. A hop to another clock leaf costs extra, and a hop into a flop clocked
    # later than the one before it more, because such hops need hold delay.
    order = [first[0]]
    here_x, here_y, here_latency, here_leaf = first[1], first[2], first[3], first[5]
    for _ in range(len(middle)):
        late = numpy.maximum(latency - here_latency - allowance, 0.0)
        cost = (numpy.abs(x - here_x) + numpy.abs(y - here_y) + penalty * late
                + leaf_penalty * (leaves != here_leaf))
        cost[~left] = numpy.inf
        pick = int(numpy.argmin(cost))
        left[pick] = False
        order.append(names[pick])
        here_x, here_y, here_latency, here_leaf = x[pick], y[pick], latency[pick], leaves[pick]
    if last:
        order.append(last[0])
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="segment name x_um y_um latency_ps role leaf, one flop a line")
    parser.add_argument("order", help="output: segment name, one flop a line, in chain order")
    parser.add_argument("--penalty", type=float, default=4.0, help="um of wire that 1 ps of late capture costs")
    parser.add_argument("--leaf-penalty", type=float, default=0.0, help="um of wire that a change of clock leaf costs")
    parser.add_argument("--allowance", type=float, default=0.0, help="ps of late capture that costs nothing")
    args = parser.parse_args()

    segments = {}
    for number, line in enumerate(open(args.table), 1):
        words = line.split()
        if len(words) != 7 or words[5] not in ("first", "middle", "last"):
            sys.exit(f"scan_order: cannot read line {number} of {args.table}: {line.strip()}")
        segment, name, x, y, latency, role, leaf = words
        segments.setdefault(segment, []).append((name, float(x), float(y), float(latency), role, leaf))

    with open(args.order, "w") as out:
        for segment, rows in segments.items():
            if sum(row[4] == "first" for row in rows) != 1 or sum(row[4] == "last" for row in rows) > 1:
                sys.exit(f"scan_order: segment {segment} needs one first flop and at most one last")
            for name in order_segment(rows, args.penalty, args.leaf_penalty, args.allowance):
                out.write(f"{segment} {name}\n")


if __name__ == "__main__":
    main()
