"""Endpoint slack of the flow's timing beside sign-off's: the twenty worst endpoints of each check
and the offset (sign-off less flow) over the worst endpoints and over all of them."""

import argparse
import statistics


def read_flow(path):
    slacks = {"max": {}, "min": {}}
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in slacks:
                raise SystemExit(f"unparsed line in {path}: {line.strip()}")
            side, _, slack, pin, _ = fields
            slacks[side][pin] = min(float(slack), slacks[side].get(pin, float("inf")))
    return slacks


def read_signoff(path, side):
    slacks = {}
    with open(path) as facts:
        for line in facts:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[1] != side:
                continue
            pin = fields[5]
            slacks[pin] = min(float(fields[4]) * 1000, slacks.get(pin, float("inf")))
    if not slacks:
        raise SystemExit(f"no {side} slack in {path}")
    return slacks


def spread(values):
    return (f"{len(values)}\t{statistics.mean(values):+.1f}\t{statistics.pstdev(values):.1f}\t"
            f"{min(values):+.1f}\t{max(values):+.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="report of scripts/timing_compare.tcl on the flow's extraction")
    parser.add_argument("--setup", required=True, help="sign-off's sta.tsv of the setup corner")
    parser.add_argument("--hold", required=True, help="sign-off's sta.tsv of the hold corner")
    parser.add_argument("--also", action="append", default=[], metavar="REPORT",
                        help="another report of timing_compare.tcl, shown beside the flow's")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    flow = read_flow(args.flow)
    others = [read_flow(path) for path in args.also]
    for side, check, path in (("max", "setup", args.setup), ("min", "hold", args.hold)):
        signoff = read_signoff(path, side)
        common = [pin for pin in signoff if pin in flow[side]]
        if len(common) < 0.99 * len(signoff):
            raise SystemExit(f"only {len(common)} of {len(signoff)} {check} endpoints match")
        print(f"{check}: {len(common)} endpoints in both, sign-off worst {min(signoff.values()):+.1f} ps, "
              f"flow worst {min(flow[side][pin] for pin in common):+.1f} ps")
        print("\t".join(["endpoint", "flow", "sign-off", "offset"] + [f"also {n + 1}" for n in range(len(others))]))
        worst = sorted(common, key=lambda pin: signoff[pin])
        for pin in worst[:args.count]:
            row = [pin, f"{flow[side][pin]:+.1f}", f"{signoff[pin]:+.1f}", f"{signoff[pin] - flow[side][pin]:+.1f}"]
            row += [f"{other[side].get(pin, float('nan')):+.1f}" for other in others]
            print("\t".join(row))
        print("set\tendpoints\tmean\tsd\tmin\tmax")
        for label, pins in ((f"worst {args.count} by sign-off", worst[:args.count]),
                            (f"worst {args.count} by flow", sorted(common, key=lambda pin: flow[side][pin])[:args.count]),
                            ("worst 1000 by sign-off", worst[:1000]),
                            ("all", common)):
            print(f"{label}\t" + spread([signoff[pin] - flow[side][pin] for pin in pins]))
            for number, other in enumerate(others):
                print(f"  also {number + 1}, {label}\t"
                      + spread([signoff[pin] - other[side][pin] for pin in pins if pin in other[side]]))
        print()


if __name__ == "__main__":
    main()
