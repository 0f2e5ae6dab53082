#!/usr/bin/env python3
"""Bit-exact model of txbf for one sounding, and a command line that runs it on a test case."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import arith
import recon
from report import ERROR_NONE, ERROR_SIZES, Ingest, Sizes


class Sounding:
    """Outcome of one sounding: precoder beats, STATUS fields and the saturation sources."""

    def __init__(self):
        self.pc_beats = []
        self.error = ERROR_NONE
        self.saturation = False
        self.done = False
        self.saturation_sources = set()
        self.identity_rotations = 0
        self.discarded_reports = 0

    def saturate(self, flag, source):
        if flag:
            self.saturation = True
            self.saturation_sources.add(source)


class GroupTrace:
    """Intermediate values of one group, kept when a trace is asked for."""

    def __init__(self):
        self.S = None
        self.sigma_k = None
        self.R = None
        self.inverse = None
        self.columns = []


class Block:
    def __init__(self, sizes, diag_load, ctrl):
        self.sizes = Sizes(sizes)
        self.sigma = diag_load & 0x3FFFF
        self.sounding_number = (ctrl >> 8) & 0xFF
        self.stack = recon.Stack()
        self.stream_exponents = [0] * 8
        self.result = Sounding()

    # Front side

    def accept_report(self, report):
        base = self.sizes.base(report.station)
        groups = self.sizes.groups

        for g in range(groups):
            V, saturated = recon.reconstruct_group(report.nc, report.angles[g])
            self.result.saturate(saturated, "reconstructor")
            for c in range(report.nc):
                self.stack.write_column(base + c, g, [V[a][c] for a in range(8)])

        for c in range(report.nc):
            mantissas = [recon.snr_mantissa(report.avg_snr[c], report.delta_snr[g][c])[0]
                         for g in range(groups)]
            self.stream_exponents[base + c] = recon.stream_exponent(report.avg_snr[c])
            saturated = self.stack.scaling_pass(base + c, groups, mantissas)
            self.result.saturate(saturated, "scaling")

    def ingest(self, fb_beats):
        if not self.sizes.valid():
            self.result.error = ERROR_SIZES
            return False
        ingest = Ingest(self.sizes, self.sounding_number, self.accept_report)
        for tdata, tlast in fb_beats:
            ingest.beat(tdata, tlast)
        self.result.error = ingest.error
        self.result.discarded_reports = ingest.discarded_reports
        return ingest.complete

    # Compute side

    def diagonal_loads(self, streams):
        loads = []
        for k in range(streams):
            sigma_k, saturated = arith.diagonal_load(self.sigma, self.stream_exponents[k])
            self.result.saturate(saturated, "diagonal load")
            loads.append(sigma_k)
        return loads

    def compute_group(self, group, sigma_k, trace=None):
        K = self.sizes.streams
        S = [self.stack.read_column(k, group) for k in range(K)]

        R, inverse, saturated, identities = arith.qr_update(S, sigma_k, K)
        self.result.saturate(saturated, "QR update")
        self.result.identity_rotations += identities
        if trace is not None:
            trace.S, trace.sigma_k, trace.R, trace.inverse = S, sigma_k, R, inverse

        for k in range(K):
            y, exponent, solve_sat = arith.solve_column(R, inverse, k)
            w = arith.product(S, y, K)
            weights, output_sat = arith.output(w)
            self.result.saturate(solve_sat, "solve")
            self.result.saturate(output_sat, "output")
            tuser = (group << 3) | k
            self.result.pc_beats.append((arith.pack_weights(weights), k == K - 1, tuser))
            if trace is not None:
                trace.columns.append((y, exponent, w, weights))

    def compute(self, trace_group=None):
        sigma_k = self.diagonal_loads(self.sizes.streams)
        trace = None
        for g in range(self.sizes.groups):
            group_trace = GroupTrace() if g == trace_group else None
            self.compute_group(g, sigma_k, group_trace)
            if group_trace is not None:
                trace = group_trace
        self.result.done = True
        return trace


def run_sounding(sizes, diag_load, ctrl, fb_beats, trace_group=None):
    """One sounding from arm to done. fb_beats holds (tdata, tlast) in arrival order."""
    block = Block(sizes, diag_load, ctrl)
    trace = None
    if block.ingest(fb_beats):
        trace = block.compute(trace_group)
    if trace_group is not None:
        return block.result, trace
    return block.result


# Case files

def status_bits(result):
    return (int(result.saturation) << 8) | (result.error << 4)


def fb_line(tdata, tlast):
    return f"{(int(tlast) << 64) | tdata:017x}"


def pc_line(tdata, tlast, tuser):
    return f"{(int(tlast) << 202) | (tuser << 192) | tdata:051x}"


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_case(folder):
    cfg = read_hex(folder / "cfg.hex")
    fb = read_hex(folder / "fb.hex")
    fb_beats = [(value & ((1 << 64) - 1), bool((value >> 64) & 1)) for value in fb]
    return cfg, fb_beats


def format_trace(trace):
    lines = []
    for k, row in enumerate(trace.S):
        lines.append(f"S[{k}] " + " ".join(f"{re},{im}" for re, im in row))
    lines.append("sigma_k " + " ".join(str(v) for v in trace.sigma_k))
    for j, row in enumerate(trace.R):
        lines.append(f"R[{j}] " + " ".join(f"{re},{im}" for re, im in row[j:]))
    lines.append("inverse " + " ".join(f"{d},{e}" for d, e in trace.inverse))
    for k, (y, exponent, w, weights) in enumerate(trace.columns):
        lines.append(f"y[{k}] exp {exponent} " + " ".join(f"{re},{im}" for re, im in y))
        lines.append(f"w[{k}] " + " ".join(f"{re},{im}" for re, im in w))
        lines.append(f"o[{k}] " + " ".join(f"{re},{im}" for re, im in weights))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", type=pathlib.Path, help="case folder with cfg.hex and fb.hex")
    parser.add_argument("-o", "--output", type=pathlib.Path,
                        help="write the model's pc.hex here")
    parser.add_argument("--check", action="store_true",
                        help="compare with the case's pc.hex and cfg.hex, exit 1 on a difference")
    parser.add_argument("--trace", type=int, metavar="GROUP",
                        help="print the intermediate values of one group")
    arguments = parser.parse_args()

    cfg, fb_beats = read_case(arguments.case)
    if arguments.trace is not None:
        result, trace = run_sounding(cfg[0], cfg[1], cfg[2], fb_beats, arguments.trace)
        if trace is not None:
            print(format_trace(trace))
    else:
        result = run_sounding(cfg[0], cfg[1], cfg[2], fb_beats)

    lines = [pc_line(*beat) for beat in result.pc_beats]
    print(f"beats {len(lines)} error {result.error} saturation {int(result.saturation)} "
          f"done {int(result.done)} identity_rotations {result.identity_rotations} "
          f"sources {','.join(sorted(result.saturation_sources)) or '-'}")
    if arguments.output:
        arguments.output.write_text("".join(line + "\n" for line in lines))

    if arguments.check:
        expected = (arguments.case / "pc.hex").read_text().split()
        failures = []
        if expected != lines:
            mismatched = [n for n, (a, b) in enumerate(zip(expected, lines)) if a != b]
            failures.append(f"pc.hex: {len(expected)} expected, {len(lines)} computed, "
                            f"{len(mismatched)} beats differ")
        if cfg[5] != status_bits(result):
            failures.append(f"status {cfg[5]:#x} expected, {status_bits(result):#x} computed")
        if (cfg[6] & 1) != int(result.done):
            failures.append(f"done {cfg[6] & 1} expected, {int(result.done)} computed")
        if cfg[3] != len(fb_beats) or cfg[4] != len(expected):
            failures.append("line counts in cfg.hex differ from the files")
        for failure in failures:
            print(failure, file=sys.stderr)
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
