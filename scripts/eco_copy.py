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

    # The copy's design.json names the copied files; test data and documents stay where they are
    design["files"] = [str(out / name) for name in design["files"]]
    design["inc"] = [str(out / name) for name in design.get("inc", [])]
    bench["files"] = [str(out / name) for name in bench["files"]]
    bench["inc"] = [str(out / name) for name in bench.get("inc", [])]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_copy: {len(sources)} files in {out}, {len(args.patch)} patches applied")


if __name__ == "__main__":
    main()
