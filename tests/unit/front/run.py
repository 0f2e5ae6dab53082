#!/usr/bin/env python3
"""Build and run the unit benches of the front units in the simulator (Verilator)."""

import argparse
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
RTL = ROOT / "rtl"

BENCHES = {
    "recon": {
        "top": "recon_tb",
        "rtl": ["txbf_tables_pkg.sv", "txbf_clock_gate.sv", "txbf_sram.sv", "txbf_stack.sv", "txbf_recon.sv"],
        "vectors": "recon_vectors.py",
    },
    "front": {
        "top": "front_tb",
        "rtl": ["txbf_tables_pkg.sv", "txbf_clock_gate.sv", "txbf_sram.sv", "txbf_stack.sv", "txbf_recon.sv",
                "txbf_ingest.sv", "txbf_csr.sv"],
        "vectors": "front_vectors.py",
    },
}


def run(command, cwd):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bench", choices=sorted(BENCHES))
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "front")
    parser.add_argument("--vector-args", default="", help="arguments for the vector generator")
    parser.add_argument("--plusargs", default="", help="plusargs for the run")
    parser.add_argument("--name", default="run", help="folder of this run under the bench's build folder")
    arguments = parser.parse_args()

    bench = BENCHES[arguments.bench]
    folder = arguments.build / arguments.bench
    run_folder = folder / arguments.name
    run_folder.mkdir(parents=True, exist_ok=True)

    code, text = run([sys.executable, str(HERE / bench["vectors"]), "--out", str(run_folder)]
                     + arguments.vector_args.split(), ROOT)
    print(text.strip())
    if code != 0:
        print("UNIT FAIL: vector generation")
        return 1

    sources = [str(RTL / name) for name in bench["rtl"]]
    sources += [str(HERE / "cell_models.sv"), str(HERE / f"{bench['top']}.sv")]
    binary = folder / "obj" / bench["top"]
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--assert", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", bench["top"], "-Mdir", str(folder / "obj"), "-o", bench["top"]] + sources
    code, text = run(command, ROOT)
    if code != 0:
        print(text[-4000:])
        print("UNIT FAIL: build")
        return 1

    code, text = run([str(binary), "+verilator+rand+reset+2"] + arguments.plusargs.split(), run_folder)
    print(text.strip()[-6000:])
    lines = text.splitlines()
    if code != 0 or "UNIT PASS" not in lines or any(line.startswith("UNIT FAIL") for line in lines):
        print("UNIT FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
