#!/usr/bin/env python3
"""Endpoint slack of a routed database by path class, from scripts/speed_classes.tcl and speed_swap.tcl."""

import argparse
import collections
import gzip
import re
import statistics
import sys

# First match wins. A name that no rule takes stops the report.
PORT_CLASSES = [
    (re.compile(r"^fb_"), "ports, feedback stream"),
    (re.compile(r"^pc_"), "ports, precoder stream"),
    (re.compile(r"^(csr_|cfg_rst_n$)"), "ports, AXI4-Lite"),
    (re.compile(r"^core_rst_n$"), "ports, core reset"),
]
CLASSES = [
    "lane multipliers",
    "reconstructor and Newton multipliers",
    "inverse square root",
    "stack read and write",
    "bank clock-gate enables",
    "coefficient broadcast",
    "triangular array",
    "CSR and clock crossings",
] + [name for _, name in PORT_CLASSES] + ["scan", "other"]

RUNS = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]


def is_port(name):
    return "/" not in name


def classify(mode, end, start, launch, capture):
    if mode == "shift" or re.search(r"/(SI|SE)$", end) or end.startswith("scan_") or start.startswith("scan_"):
        return "scan"
    for name in (end, start):
        if is_port(name):
            for pattern, label in PORT_CLASSES:
                if pattern.match(name):
                    return label
            return None
    if launch != capture or end.startswith("u_csr.") or start.startswith("u_csr."):
        return "CSR and clock crossings"
    if re.match(r"u_stack\.g_bank\[\d+\]\.u_bank_gate\.", end):
        return "bank clock-gate enables"
    if end.startswith("u_stack.") or start.startswith("u_stack."):
        return "stack read and write"
    if re.match(r"u_coef\.(bc|slot)_", end) or re.match(r"u_coef\.(bc|slot)_", start):
        return "coefficient broadcast"
    if re.match(r"g_lane\[\d+\]\.u_lane\.", end):
        return "lane multipliers"
    if end.startswith("u_tri."):
        return "triangular array"
    if end.startswith("u_recon.") or re.match(r"u_coef\.s(2|3|7|8|10|11)_", end):
        return "reconstructor and Newton multipliers"
    if end.startswith("u_coef."):
        return "inverse square root"
    if re.match(r"u_(out|ingest|seq|opnd)\.", end):
        return "other"
    return None


def register(name):
    """Register name without bit indices or cell suffix, for listing members"""
    name = re.sub(r"\$_.*", "", name.split("/")[0] if "/" in name else name)
    return re.sub(r"\[\d+\]", "[*]", name)


def read_endpoints(path, mode):
    ends = []
    with open(path) as file:
        for line in file:
            side, slack, end, start, launch, capture = line.rstrip("\n").split("\t")
            ends.append(dict(side=side, slack=float(slack), end=end, start=start, launch=launch,
                             capture=capture, mode=mode))
    return ends


def read_paths(path, mode):
    paths = []
    region = None
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "# region":
                region = [float(value) for value in fields[1:]]
                continue
            (side, slack, end, start, launch, capture, levels, cell, net, skew,
             start_x, start_y, end_x, end_y, manhattan, hops, crossings, cells) = fields
            paths.append(dict(side=side, slack=float(slack), end=end, start=start, launch=launch,
                              capture=capture, mode=mode, levels=int(levels), cell=float(cell),
                              net=float(net), skew=None if skew == "-" else float(skew),
                              manhattan=float(manhattan), hops=float(hops),
                              crossings=[] if crossings == "-" else crossings.split(","),
                              cells=[name for name in cells.split(",") if name]))
    return paths, region


def classed(records, bad):
    for record in records:
        label = classify(record["mode"], record["end"], record["start"], record["launch"], record["capture"])
        if label is None:
            bad.append(record)
        record["class"] = label
    return records


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def summary(ends):
    failing = [end["slack"] for end in ends if end["slack"] < 0]
    if not failing:
        return "-"
    return f"{min(failing):+.1f} / {sum(failing):.0f} / {len(failing)}"


def leakage(libraries):
    """Mean VDD leakage over the states of each cell, in pW"""
    power = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        values = []
        in_leakage = False
        with opener(path, "rt") as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    if cell and values:
                        power[cell] = sum(values) / len(values)
                    cell, values = match.group(1), []
                    continue
                if re.match(r"\s*leakage_power\s*\(", line):
                    in_leakage, value = True, None
                    continue
                if in_leakage:
                    match = re.match(r"\s*value\s*:\s*([-0-9.eE+]+)", line)
                    if match:
                        value = float(match.group(1))
                    if re.search(r"related_pg_pin\s*:\s*\"?VDD", line) and value is not None:
                        values.append(value)
                    if "}" in line:
                        in_leakage = False
        if cell and values:
            power[cell] = sum(values) / len(values)
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--near", type=float, default=108.0)
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--swap-list", help="write the cells of each class's failing setup paths at SS")
    parser.add_argument("--swap", help="results of speed_swap.tcl")
    parser.add_argument("--leakage-libs", nargs="*", default=[])
    parser.add_argument("--paths-out", help="write the worst paths of each class here")
    parser.add_argument("--all-paths", action="store_true",
                        help="take the worst paths of each class from every detailed path, not only failing ones")
    parser.add_argument("--runs", nargs="*", default=[f"{mode}_{corner}" for mode, corner in RUNS])
    args = parser.parse_args()

    bad = []
    ends = {}
    paths = {}
    region = None
    for run in args.runs:
        mode = run.split("_")[0]
        ends[run] = read_endpoints(f"{args.directory}/endpoints_{run}.tsv", mode)
        paths[run], region = read_paths(f"{args.directory}/paths_{run}.tsv", mode)
        # Only the endpoints that the report counts are held to the class rules
        classed([end for end in ends[run] if end["slack"] < 0], bad)
        classed(paths[run], bad)
    if bad:
        for record in bad[:20]:
            print(f"no class for {record['mode']} {record['side']} {record['end']} from {record['start']}",
                  file=sys.stderr)
        print(f"{len(bad)} endpoints match no class", file=sys.stderr)
        return 1

    base = "func_SS"
    out = sys.stdout

    # Class by run
    for mode in ("func", "shift"):
        for side, word in (("max", "Setup"), ("min", "Hold")):
            rows = []
            for label in CLASSES:
                cells = []
                for corner in ("SS", "TT", "FF"):
                    run = f"{mode}_{corner}"
                    if run not in ends:
                        cells.append("not run")
                        continue
                    cells.append(summary([end for end in ends[run]
                                          if end["side"] == side and end.get("class") == label]))
                if any(cell != "-" for cell in cells):
                    rows.append([label] + cells)
            totals = []
            for corner in ("SS", "TT", "FF"):
                run = f"{mode}_{corner}"
                totals.append(summary([end for end in ends.get(run, []) if end["side"] == side]))
            rows.append(["all classes"] + totals)
            out.write(f"{word}, {mode} mode (WNS ps / TNS ps / failing endpoints)\n\n")
            out.write(table(["Class", "SS", "TT", "FF"], rows) + "\n")

    # Members of the other class
    others = collections.Counter(register(end["end"]) for run in ends for end in ends[run]
                                 if end.get("class") == "other" and end["slack"] < 0)
    if others:
        out.write("Members of the other class (failing endpoints of every run, by register)\n\n")
        out.write(table(["Register", "Endpoints"], sorted(others.items())) + "\n")

    # Worst paths of each class, setup at SS
    worst_rows = []
    detail = open(args.paths_out, "w") if args.paths_out else None
    if detail:
        detail.write("# Written by scripts/speed_classes.py: the worst setup paths of each class, func mode at SS\n")
        detail.write("# class\tslack_ps\tendpoint\tstartpoint\tlevels\tcell_ps\tnet_ps\tskew_ps\tmanhattan_um\thops_um\n")
    failing_paths = [path for path in paths[base] if path["side"] == "max" and path["slack"] < 0]
    listed_paths = failing_paths
    if args.all_paths:
        listed_paths = [path for path in paths[base] if path["side"] == "max"]
    for label in CLASSES:
        members = sorted((path for path in listed_paths if path["class"] == label), key=lambda path: path["slack"])
        chosen = members[:args.worst]
        if not chosen:
            continue
        skews = [path["skew"] for path in chosen if path["skew"] is not None]
        worst_rows.append([
            label, len(chosen), f"{chosen[0]['slack']:+.1f}",
            f"{statistics.median(path['levels'] for path in chosen):.0f} ({min(p['levels'] for p in chosen)}-{max(p['levels'] for p in chosen)})",
            f"{statistics.mean(path['cell'] for path in chosen):.0f}",
            f"{statistics.mean(path['net'] for path in chosen):.1f}",
            f"{statistics.mean(skews):+.0f}" if skews else "-",
            f"{statistics.mean(path['manhattan'] for path in chosen):.0f}",
            f"{statistics.mean(path['hops'] for path in chosen):.0f}",
            f"{max(path['hops'] for path in chosen):.0f}"])
        if detail:
            for path in chosen:
                detail.write("\t".join(str(value) for value in (
                    label, f"{path['slack']:.1f}", path["end"], path["start"], path["levels"], path["cell"],
                    path["net"], "-" if path["skew"] is None else path["skew"], path["manhattan"],
                    path["hops"])) + "\n")
    if detail:
        detail.close()
    out.write("Twenty worst setup paths of each class, func mode at SS (means unless named)\n\n")
    out.write(table(["Class", "Paths", "Worst ps", "Levels, median (range)", "Cell ps", "Net ps", "Skew ps",
                     "Start to end um", "Hops um", "Hops um, max"], worst_rows) + "\n")

    # Histogram of setup slack at SS
    setup = [end for end in ends[base] if end["side"] == "max"]
    wns = min(end["slack"] for end in setup)
    edges = [-100 + 20 * step for step in range(11)]
    rows = []
    low = None
    for high in edges + [None]:
        count = sum(1 for end in setup if (low is None or end["slack"] >= low)
                    and (high is None or end["slack"] < high))
        label = (f"below {high}" if low is None else f"{low} and above" if high is None else f"{low} to {high}")
        rows.append([label, count])
        low = high
    near = [end for end in setup if end["slack"] < wns + args.near]
    out.write(f"Setup slack of the {len(setup)} endpoints, func mode at SS, in ps\n\n")
    out.write(table(["Slack ps", "Endpoints"], rows) + "\n")
    out.write(f"WNS {wns:+.1f} ps; {len(near)} endpoints within {args.near:.0f} ps of it "
              f"(slack below {wns + args.near:+.1f} ps), of which {sum(end['slack'] < 0 for end in near)} fail\n\n")
    classed(near, bad)
    if bad:
        print(f"{len(bad)} near-failing endpoints match no class", file=sys.stderr)
        return 1
    counts = collections.Counter(end["class"] for end in near)
    failing_counts = collections.Counter(end["class"] for end in near if end["slack"] < 0)
    out.write(table(["Class", f"Within {args.near:.0f} ps of WNS", "Failing"],
                    [[label, counts[label], failing_counts[label]] for label in CLASSES if counts[label]]) + "\n")

    # Vt swap
    if args.swap_list:
        with open(args.swap_list, "w") as file:
            for label in CLASSES:
                names = sorted({name for path in failing_paths if path["class"] == label for name in path["cells"]})
                if names:
                    file.write(f"{label}\t{','.join(names)}\n")
    if args.swap:
        power = leakage(args.leakage_libs)
        swapped = collections.defaultdict(list)
        after = collections.defaultdict(list)
        missing = collections.Counter()
        logic = slvt = None
        with open(args.swap) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "cells":
                    logic, slvt = int(fields[1]), int(fields[2])
                elif fields[0] == "swap":
                    swapped[fields[1]].append((fields[3], fields[4]))
                elif fields[0] == "missing":
                    missing[fields[1]] += 1
                elif fields[0] == "slack":
                    label, slack, end, start, launch, capture = fields[1:]
                    after[label].append(dict(side="max", slack=float(slack), end=end, start=start,
                                             launch=launch, capture=capture, mode="func"))
        unknown = sorted({cell for pairs in swapped.values() for pair in pairs for cell in pair if cell not in power})
        if unknown:
            print(f"no leakage for {', '.join(unknown[:5])}", file=sys.stderr)
            return 1
        restored = classed(after["restored"], bad)
        before_all = [end for end in setup if end["slack"] < 0]
        if len(restored) != len(before_all):
            print(f"restored database has {len(restored)} failing endpoints, not {len(before_all)}", file=sys.stderr)
            return 1
        rows = []
        for label in CLASSES:
            if label not in swapped:
                continue
            classed(after[label], bad)
            before = [end for end in setup if end.get("class") == label]
            now = [end for end in after[label] if end["class"] == label]
            pairs = swapped[label]
            leak_before = sum(power[old] for old, _ in pairs) * 1e-6
            leak_after = sum(power[new] for _, new in pairs) * 1e-6
            share = 100.0 * (slvt + len(pairs)) / logic
            rows.append([label, summary(before), summary(now) if now else "-", summary(after[label]),
                         len(pairs), f"{share:.1f}%", f"{leak_before:.2f}", f"{leak_after:.2f}"])
        if bad:
            print(f"{len(bad)} endpoints after the swap match no class", file=sys.stderr)
            return 1
        out.write(f"Vt swap of each class's failing paths, setup at SS (SLVT share before: {slvt} of "
                  f"{logic} cells, {100.0 * slvt / logic:.1f}%)\n\n")
        out.write(table(["Class", "Before", "After, class", "After, all", "Cells swapped", "SLVT share",
                         "Leakage before uW", "Leakage after uW"], rows) + "\n")
        if missing:
            out.write(f"Cells without an SLVT equivalent: {dict(missing)}\n\n")

    # Failing setup paths whose hops cross a cut inside the triangular array
    rows = []
    for run in args.runs:
        crossing = [path for path in paths[run] if path["side"] == "max" and path["slack"] < 0 and path["crossings"]]
        failing = sum(1 for path in paths[run] if path["side"] == "max" and path["slack"] < 0)
        by_class = collections.Counter(path["class"] for path in crossing)
        by_cut = collections.Counter(cut for path in crossing for cut in path["crossings"])
        rows.append([run.replace("_", " "), failing, len(crossing),
                     ", ".join(f"{cut}: {count}" for cut, count in sorted(by_cut.items())) or "-",
                     ", ".join(f"{label} {count}" for label, count in by_class.most_common()) or "-"])
    out.write("Failing setup paths with a hop across x = cut inside the triangular array "
              f"(region x {region[0]:.1f} to {region[2]:.1f} um, y {region[1]:.1f} to {region[3]:.1f} um)\n\n")
    out.write(table(["Run", "Failing", "Crossing", "By cut (um)", "By class"], rows) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
