#!/usr/bin/env python3
"""Feeds check_spares.py broken copies of a good DEF; each must fail its own check item."""

import importlib.util
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def load_check(path):
    spec = importlib.util.spec_from_file_location("check_spares", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def lef_paths(arguments):
    at = arguments.index("--lef") + 1
    paths = []
    while at < len(arguments) and not arguments[at].startswith("--"):
        paths.append(arguments[at])
        at += 1
    return paths


def body(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
    return match


def replace_body(text, name, entries):
    match = body(text, name)
    count = sum(1 for entry in entries if entry.lstrip().startswith("- "))
    return text[:match.start()] + f"{name} {count} ;\n" + "".join(entries) + text[match.end(2):]


def entries_of(text, name):
    """Statements of a section, each with its own lines, a statement ending at ';'."""
    entries, current = [], []
    for line in body(text, name).group(2).splitlines(keepends=True):
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append("".join(current))
            current = []
    return entries + (["".join(current)] if current else [])


def group_removed(text):
    numbers = sorted({int(number) for number in re.findall(r"^ *- spare_(\d{3})_", text, re.M)})
    prefix = f"spare_{numbers[len(numbers) // 2]:03d}_"
    components = [entry for entry in entries_of(text, "COMPONENTS") if not entry.lstrip().startswith(f"- {prefix}")]
    nets = []
    for entry in entries_of(text, "NETS"):
        if entry.lstrip().startswith(f"- {prefix}tie_"):
            continue
        nets.append(re.sub(rf"\( {prefix}\S+ \S+ \) ?", "", entry))
    return replace_body(replace_body(text, "COMPONENTS", components), "NETS", nets)


def input_floating(text):
    net = re.search(r"^ *- (spare_\d{3}_tie_\d+_lo) (.*?);", text, re.M | re.S)
    load = next(term for term in re.findall(r"\( (spare_\S+) (\S+) \)", net.group(2)) if "_tie_" not in term[0])
    start = net.start(2)
    cut = net.group(2).replace(f"( {load[0]} {load[1]} ) ", "", 1).replace(f"( {load[0]} {load[1]} )", "", 1)
    return text[:start] + cut + text[net.end(2):]


def output_connected(text, macros):
    spare = re.search(r"^ *- (spare_\d{3}_(?!tie_)\S+) (\S+) ", text, re.M)
    name, master = spare.groups()
    output = next(pin for pin, (direction, _) in macros[master]["pins"].items() if direction == "OUTPUT")
    nets = body(text, "NETS")
    for net in re.finditer(r"^ *- (\S+) ((?:\( \S+ \S+ \) ){2,})", nets.group(2), re.M):
        terms = re.findall(r"\( (\S+) \S+ \)", net.group(2))
        if not any(term == "PIN" or term.startswith("spare_") for term in terms):
            at = nets.start(2) + net.end(2)
            return text[:at] + f"( {name} {output} ) " + text[at:]
    raise RuntimeError("no logic net to connect a spare output to")


def main():
    check, def_file, *rest = sys.argv[1:]
    good = Path(def_file).read_text()
    macros = load_check(check).read_lef(lef_paths(rest))
    cases = [("groups", group_removed), ("inputs", input_floating),
             ("outputs", lambda text: output_connected(text, macros))]

    clean = subprocess.run([sys.executable, check, def_file, *rest], capture_output=True, text=True)
    passed = clean.returncode == 0
    print(f"{'PASS' if passed else 'FAIL'} good DEF: check {'passes' if passed else 'fails'}")
    if not passed:
        print("".join(f"  {line}\n" for line in clean.stdout.splitlines() if line.startswith("FAIL")) + clean.stderr, end="")
    failures = not passed
    with tempfile.TemporaryDirectory() as folder:
        for item, breaker in cases:
            broken = breaker(good)
            path = Path(folder) / f"{item}.def"
            path.write_text(broken)
            run = subprocess.run([sys.executable, check, str(path), *rest], capture_output=True, text=True)
            caught = run.returncode == 1 and f"FAIL {item}:" in run.stdout
            innocent = f"FAIL {item}:" not in clean.stdout
            ok = broken != good and caught and innocent
            line = next((line for line in run.stdout.splitlines() if line.startswith(f"FAIL {item}:")), "")
            print(f"{'PASS' if ok else 'FAIL'} broken {item}: {'caught' if caught else 'missed'}"
                  + ("" if innocent else ", but the good DEF fails it too")
                  + (f" ({line[len(f'FAIL {item}: '):]})" if line else ""))
            if not caught and run.stderr:
                print(run.stderr, end="")
            failures += not ok
    print("self-test failed" if failures else "self-test passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
