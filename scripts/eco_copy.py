#!/usr/bin/env python3
"""Copy the design's RTL and bench, apply ECO patches to the copy, and write its design.json."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project root")
    parser.add_argument("--patch", action="append", default=[], help="patch for patch -p1, in order")
    parser.add_argument("--add-file", action="append", default=[], metavar="NEW=AFTER",
                        help="RTL file that a patch creates, listed after an existing one")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="period and target of a clock in the copy's design.json")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every run of the bench")
    parser.add_argument("--flow-config", help="layout settings that the copy's design.json names")
    parser.add_argument("--flow-sdc", action="append", default=[], help="SDC that the copy's design.json names")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    out = Path(args.out)
    if out.is_absolute() or ".." in out.parts:
        sys.exit(f"eco_copy: {out} must lie inside the project")
    if out.exists():
        shutil.rmtree(out)

    # RTL, bench sources and include folders
    bench = design["bench"]
    sources = list(design["files"]) + list(bench["files"])
    folders = list(design.get("inc", [])) + list(bench.get("inc", []))
    for name in sources:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target)
    for name in folders:
        shutil.copytree(name, out / name, dirs_exist_ok=True)

    # Patches apply to the copy only; a hunk that does not apply stops the copy
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-d", str(out), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or list(out.rglob("*.rej")):
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_copy: {patch} does not apply")

    # Files that the patches create join the RTL list
    for setting in args.add_file:
        name, after = setting.split("=")
        if not (out / name).is_file() or after not in design["files"]:
            sys.exit(f"eco_copy: no {name} in the copy, or no {after} in the design")
        design["files"].insert(design["files"].index(after) + 1, name)

    # The copy's design.json names the copied files; test data and documents stay where they are
    design["files"] = [str(out / name) for name in design["files"]]
    design["inc"] = [str(out / name) for name in design.get("inc", [])]
    bench["files"] = [str(out / name) for name in bench["files"]]
    bench["inc"] = [str(out / name) for name in bench.get("inc", [])]

    # A speed grade runs its clocks, bench and flow at its own periods
    for setting in args.clock:
        port, period = setting.split("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            sys.exit(f"eco_copy: design.json has no clock {port}")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    if args.plusarg:
        bench["plusargs"] = [" ".join([run] + args.plusarg) for run in bench["plusargs"]]
    if args.flow_config:
        design["flow"]["config"] = args.flow_config
    if args.flow_sdc:
        design["flow"]["sdc"] = args.flow_sdc
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_copy: {len(sources)} files in {out}, {len(args.patch)} patches applied")


if __name__ == "__main__":
    main()
