"""Hold buffers of a routed database by the path class that they repair, the stage that put them in
and the corner whose hold check they serve (from the report of scripts/hold_classes.tcl)."""

import argparse
import collections
import statistics

CORNERS = ("slow", "typ", "fast")


def unit(name):
    top = name.split(".")[0]
    return "g_lane" if top.startswith("g_lane") else top


def path_class(start, end, launch, capture):
    if "/" not in start or "/" not in end:
        return "port"
    if "u_ram/" in end:
        return "bank input"
    if end.endswith("/SI") and start.rsplit("/", 1)[1] in ("Q", "QN"):
        return "scan shift hop"
    if launch == "cfg_clk" and capture == "core_clk":
        return "cfg_clk to core_clk"
    if launch == "core_clk" and capture == "cfg_clk":
        return "core_clk to cfg_clk"
    if launch == "cfg_clk":
        return "cfg_clk to cfg_clk"
    return "core_clk to core_clk"


def read_report(path):
    buffers = {}
    paths = collections.defaultdict(dict)
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "buffer":
                buffers[fields[1]] = {"cell": fields[2], "driver": fields[3], "loads": fields[4:]}
            elif fields[0] == "path":
                load, corner = fields[1], fields[2]
                if fields[3] == "none":
                    raise SystemExit(f"no hold path through {load} at {corner}")
                slack, delay = float(fields[3]), float(fields[4])
                paths[load][corner] = {
                    "slack": slack, "without": slack - delay, "count": int(fields[5]),
                    "start": fields[6], "end": fields[7], "launch": fields[8], "capture": fields[9]}
                # Clock pins are read at the fast corner only (see the Tcl script)
                if corner == "fast" and fields[10] != "-":
                    paths[load][corner].update(
                        skew=float(fields[11]) - float(fields[10]), crpr=float(fields[12]),
                        same_leaf=fields[13] == fields[14])
            else:
                raise SystemExit(f"unparsed line in {path}: {line.strip()}")
    return buffers, paths


def stage_of(names, stages):
    first = {}
    for label, path in stages:
        with open(path) as listing:
            for name in listing:
                first.setdefault(name.strip(), label)
    return first


def median(values):
    return f"{statistics.median(values):.1f}" if values else "-"


def row(name, loads, members, paths, depth, first, forcing, labels, margin):
    stages = collections.Counter(first[buffer] for buffer in members)
    forced = collections.Counter(forcing[load] for load in loads)
    withouts = [min(paths[load][c]["without"] for c in CORNERS) for load in loads]
    fast = [paths[load]["fast"] for load in loads if "skew" in paths[load]["fast"]]
    values = [name, len(loads), len(members),
              f"{statistics.mean(depth[load] for load in loads):.2f}" if loads else "-"]
    values += [stages[label] for label in labels]
    values += [forced[c] for c in CORNERS] + [forced["none"], sum(1 for w in withouts if w < 0)]
    values += [median(withouts), median([p["skew"] for p in fast]), median([p["crpr"] for p in fast])]
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--stage", nargs=2, action="append", metavar=("LABEL", "NAMES"), default=[],
                        help="hold buffer names of a stage, earliest stage first")
    parser.add_argument("--margin", type=float, default=10.0, help="hold repair margin (ps)")
    parser.add_argument("--class-corner", default="fast")
    args = parser.parse_args()

    buffers, paths = read_report(args.report)
    first = stage_of(buffers, args.stage)
    missing = [name for name in buffers if name not in first]
    if missing:
        raise SystemExit(f"{len(missing)} hold buffers in no stage, such as {missing[0]}")
    labels = [label for label, _ in args.stage]

    # Class of every chain end, from its worst hold path at one corner
    classes = {}
    for load, corners in paths.items():
        if set(corners) != set(CORNERS):
            raise SystemExit(f"{load} lacks a corner")
        path = corners[args.class_corner]
        name = path_class(path["start"], path["end"], path["launch"], path["capture"])
        if name == "core_clk to core_clk":
            name += ", from " + unit(path["start"])
        classes[load] = name

    depth = collections.Counter()
    buffer_class = {}
    for name, buffer in buffers.items():
        kinds = sorted({classes[load] for load in buffer["loads"]})
        buffer_class[name] = kinds[0] if len(kinds) == 1 else "mixed"
        for load in buffer["loads"]:
            depth[load] += 1

    # Corner that needs the most delay: the least slack once the buffers' delay is taken out
    forcing = {}
    for load, corners in paths.items():
        worst = min(CORNERS, key=lambda corner: corners[corner]["without"])
        forcing[load] = worst if corners[worst]["without"] < args.margin else "none"

    print(f"{len(buffers)} hold buffers, {len(paths)} chain ends, margin {args.margin} ps, "
          f"classes from the {args.class_corner} corner")
    print()
    header = ["class", "ends", "buffers", "per end"] + labels + [f"forced {c}" for c in CORNERS] + \
             ["none", "fail w/o", "slack w/o ps", "skew ps", "crpr ps"]
    print("\t".join(header))
    names = sorted(set(classes.values()) | set(buffer_class.values()),
                   key=lambda name: -sum(1 for kind in buffer_class.values() if kind == name))
    for name in names:
        loads = [load for load, kind in classes.items() if kind == name]
        members = [buffer for buffer, kind in buffer_class.items() if kind == name]
        print("\t".join(str(value) for value in row(name, loads, members, paths, depth, first, forcing,
                                                    labels, args.margin)))

    # Scan hops split by whether both flops hang on the same clock leaf net
    print()
    print("scan shift hops by clock leaf")
    for same, label in ((True, "same leaf"), (False, "other leaf")):
        loads = {load for load, kind in classes.items() if kind == "scan shift hop"
                 and paths[load]["fast"].get("same_leaf") == same}
        members = [buffer for buffer, kind in buffer_class.items()
                   if kind == "scan shift hop" and set(buffers[buffer]["loads"]) <= loads]
        print("\t".join(str(value) for value in row(label, sorted(loads), members, paths, depth, first,
                                                    forcing, labels, args.margin)))

    print()
    print("cfg_clk registers by hold-repaired core_clk chain ends")
    starts = collections.Counter()
    for load, kind in classes.items():
        if kind == "cfg_clk to core_clk":
            starts[paths[load][args.class_corner]["start"]] += 1
    for start, count in starts.most_common(10):
        print(f"{start}\t{count}")

    print()
    print("hold buffer cells by stage")
    cells = collections.Counter((first[name], buffer["cell"]) for name, buffer in buffers.items())
    for (label, cell), count in sorted(cells.items()):
        print(f"{label}\t{cell}\t{count}")


if __name__ == "__main__":
    main()
