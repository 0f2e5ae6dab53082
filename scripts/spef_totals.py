"""Capacitance and resistance of two SPEF files of one layout, summed over the nets that both hold."""

import argparse
import statistics


def read_nets(path):
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line[:2].startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = {"total": float(fields[2]), "coupling": 0.0, "resistance": 0.0}
                nets[names.get(fields[1], fields[1])] = net
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section and line.strip():
                fields = line.split()
                if section == "res":
                    net["resistance"] += float(fields[3])
                elif len(fields) == 4:
                    net["coupling"] += float(fields[3])
    if not nets:
        raise SystemExit(f"no nets in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first = read_nets(args.first)
    second = read_nets(args.second)
    common = [name for name in first if name in second]
    print(f"nets: {len(first)} and {len(second)}, {len(common)} in both")
    for key, unit in (("total", "pF"), ("coupling", "pF"), ("resistance", "ohm")):
        one = sum(first[name][key] for name in common)
        two = sum(second[name][key] for name in common)
        ratios = [second[name][key] / first[name][key] for name in common if first[name][key] > 0]
        print(f"{key}: {one:.1f} and {two:.1f} {unit}, second/first {two / one:.3f}, "
              f"median per net {statistics.median(ratios):.3f}")


if __name__ == "__main__":
    main()
