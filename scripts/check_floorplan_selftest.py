#!/usr/bin/env python3
"""Feeds check_floorplan.py deliberately broken copies of a good DEF; each must fail its check."""

import re
import subprocess
import sys
import tempfile
from pathlib import Path


def components(text):
    return re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)


def more_macros(text):
    block = components(text)
    copies = [line.replace(line.split()[1], f"spare_{n}", 1)
              for n, line in enumerate(re.findall(r"^ *- \S+ fakeram\S+ .*$", block.group(1), re.M))]
    body = block.group(1) + "\n".join(copies) + "\n"
    count = len(re.findall(r"^ *- ", body, re.M))
    return text[:block.start()] + f"COMPONENTS {count} ;\n" + body + text[block.end(1):]


def cell_in_halo(text):
    bank = re.search(r"^ *- \S*g_bank\\?\[0\\?\]\S* fakeram\S+ .*?\( (\d+) (\d+) \)", text, re.M)
    x, y = int(bank.group(1)), int(bank.group(2))
    return re.sub(r"^( *- \S+ (?!TAPCELL|fakeram)\S+_ASAP7_75t_\S+ .*?PLACED \( )\d+ \d+( \))",
                  lambda m: f"{m.group(1)}{x - 500} {y + 10000}{m.group(2)}", text, count=1, flags=re.M)


def lose_channel(text):
    return re.sub(r"^ *- PLACEMENT \+ PARTIAL .*\n", "", text, count=1, flags=re.M)


def pin_south(text):
    south = re.search(r"DIEAREA \( \S+ (\S+) \)", text).group(1)
    return re.sub(r"(- fb_tdata\[0\] .*?(?:PLACED|FIXED) \( \d+ )\d+( \))",
                  lambda m: f"{m.group(1)}{south}{m.group(2)} S", text, count=1, flags=re.S)


def pins_swapped(text):
    spots = {}
    for bit in (3, 4):
        spots[bit] = re.search(rf"- pc_tdata\[{bit}\] .*?(?:PLACED|FIXED) \( (\d+) ", text, re.S).group(1)
    for bit, other in ((3, "X4"), (4, "X3")):
        text = re.sub(rf"(- pc_tdata\[{bit}\] .*?(?:PLACED|FIXED) \( )\d+ ",
                      lambda m: f"{m.group(1)}{other} ", text, count=1, flags=re.S)
    return text.replace("( X4 ", f"( {spots[4]} ").replace("( X3 ", f"( {spots[3]} ")


def bank_turned(text):
    return re.sub(r"^( *- \S*g_bank\\?\[0\\?\]\S* fakeram\S+ .*?\) )FN ;", r"\1N ;", text, count=1, flags=re.M)


def pin_on_m8(text):
    return re.sub(r"(- csr_irq .*?LAYER )M\d", r"\1M8", text, count=1, flags=re.S)


def more_slvt(text):
    count = [0]

    def swap(match):
        count[0] += 1
        return match.group(1) + ("_ASAP7_75t_SL " if count[0] % 3 else "_ASAP7_75t_L ")
    return re.sub(r"^( *- \S+ (?!TAPCELL)\S+)_ASAP7_75t_L ", swap, text, flags=re.M)


def slice_moved(text, sites):
    first = next(line.split() for line in open(sites) if line.strip() and not line.startswith("#"))
    name = re.escape(first[0])
    return re.sub(rf"^( *- {name} \S+ .*?\( )(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + 1000}",
                  text, count=1, flags=re.M)


def port_buffer_away(text):
    net = re.search(r"^ *- (\S+) \( PIN pc_tuser\[6\] \)(.*?);", text, re.M | re.S)
    cell = re.search(r"\( (\S+) \S+ \)", net.group(2)).group(1)
    return re.sub(rf"^( *- {re.escape(cell)} \S+ .*?\( \d+ )(\d+)",
                  lambda m: f"{m.group(1)}{int(m.group(2)) + 60000}", text, count=1, flags=re.M)


def chain_cut(text):
    return re.sub(r"\( (\S+) SI \) ", "", text, count=1)


def main():
    check, def_file, *rest = sys.argv[1:]
    good = Path(def_file).read_text()
    sites = rest[rest.index("--sites") + 1] if "--sites" in rest else None
    cases = [("utilization", more_macros), ("keepouts", cell_in_halo), ("channels", lose_channel),
             ("pin_sides", pin_south), ("pin_order", pins_swapped), ("macros", bank_turned),
             ("routing_layers", pin_on_m8), ("slvt_share", more_slvt)]
    if sites:
        cases.append(("slice_sites", lambda text: slice_moved(text, sites)))
    if "--chains" in rest:
        cases.append(("chains", chain_cut))
    if "--port-buffers" in rest:
        cases.append(("port_buffers", port_buffer_away))

    clean = subprocess.run([sys.executable, check, def_file, *rest], capture_output=True, text=True).stdout
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, breaker in cases:
            broken = breaker(good)
            path = Path(folder) / f"{name}.def"
            path.write_text(broken)
            run = subprocess.run([sys.executable, check, str(path), *rest], capture_output=True, text=True)
            caught = run.returncode == 1 and f"FAIL {name}:" in run.stdout
            innocent = f"FAIL {name}:" not in clean
            ok = broken != good and caught and innocent
            print(f"{'PASS' if ok else 'FAIL'} broken {name}: "
                  f"{'caught' if caught else 'missed'}{'' if innocent else ', but the good DEF fails it too'}")
            failures += not ok
    print("self-test failed" if failures else "self-test passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
