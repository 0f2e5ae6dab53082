#!/usr/bin/env python3
"""Write the bench's test cases into tests/cases/<case>/ (cfg.hex, fb.hex, pc.hex)."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import recon
import report
from report import Report, Sizes
from txbf_model import fb_line, pc_line, run_sounding, status_bits

MAX_FB_LINES = 1600
MAX_PC_LINES = 1100
# sigma = 2.0, a diagonal load of 4 against stream powers of 27 to 37 dB
SIGMA = 8192


class Case:
    def __init__(self, name, ncs, groups, sigma, sounding, beats, reverse=False):
        self.name = name
        self.sizes = Sizes.encode(ncs, groups)
        self.sigma = sigma
        self.sounding = sounding
        self.beats = beats
        self.reverse = reverse
        self.result = None

    @property
    def ctrl(self):
        return (self.sounding << 8) | 1

    def run(self):
        self.result = run_sounding(self.sizes, self.sigma, self.ctrl, self.beats)
        return self

    def files(self):
        fb = [fb_line(tdata, tlast) for tdata, tlast in self.beats]
        pc = [pc_line(*beat) for beat in self.result.pc_beats]
        if len(fb) >= MAX_FB_LINES or len(pc) >= MAX_PC_LINES:
            raise ValueError(f"{self.name}: {len(fb)} fb lines and {len(pc)} pc lines exceed the bench arrays")
        cfg = [self.sizes, self.sigma, self.ctrl, len(fb), len(pc), status_bits(self.result),
               int(self.result.done) | (int(self.reverse) << 1), 0]
        return {
            "cfg.hex": "".join(f"{word:08x}\n" for word in cfg),
            "fb.hex": "".join(line + "\n" for line in fb),
            "pc.hex": "".join(line + "\n" for line in pc),
        }


# Report contents

def random_angles(rng, nc, groups):
    return [[([int(v) for v in rng.integers(0, 512, 8 - i)],
              [int(v) for v in rng.integers(0, 128, 8 - i)]) for i in range(1, nc + 1)]
            for _ in range(groups)]


def ordinary_report(rng, station, nc, sounding, groups):
    return Report(station, nc, sounding,
                  [int(v) for v in rng.integers(20, 61, nc)],
                  random_angles(rng, nc, groups),
                  [[int(v) for v in rng.integers(-3, 4, nc)] for _ in range(groups)])


def ordinary_reports(seed, ncs, sounding, groups):
    rng = np.random.default_rng(seed)
    return [ordinary_report(rng, s, nc, sounding, groups) for s, nc in enumerate(ncs)]


def beats_of(reports):
    return [beat for item in reports for beat in report.encode(item)]


# Cases

def sizes_case(name, seed, ncs, groups, sounding, reverse=False):
    reports = ordinary_reports(seed, ncs, sounding, groups)
    order = reports[::-1] if reverse else reports
    return Case(name, ncs, groups, SIGMA, sounding, beats_of(order), reverse)


def snr_extremes(sounding):
    # Average SNR at both ends of the code range and next to the two cases of
    # the design review (24.0 dB with +7 dB, 30.25 dB with -8 dB). The delta
    # SNRs of the streams of a group are all different and change from group
    # to group, so any other parse order of the delta SNR part shows.
    rng = np.random.default_rng(107)
    groups = 128
    avg = [[-128, 127, 8, 33], [7, 9, 32, 34]]
    reports = []
    for station in range(2):
        deltas = [[((3 * g + 12 * c + 5 * station) % 16) - 8 for c in range(4)] for g in range(groups)]
        reports.append(Report(station, 4, sounding, avg[station], random_angles(rng, 4, groups), deltas))
    return Case("snr_extremes", [4, 4], groups, SIGMA, sounding, beats_of(reports))


def lambda0_rank_deficient(sounding):
    # Two stations report the same angles and SNRs, so H H^H is singular, and
    # the diagonal load is zero.
    rng = np.random.default_rng(108)
    groups = 16
    first = ordinary_report(rng, 0, 2, sounding, groups)
    second = Report(1, 2, sounding, first.avg_snr, first.angles, first.delta_snr)
    return Case("lambda0_rank_deficient", [2, 2], groups, 0, sounding, beats_of([first, second]))


def strong_load(sounding, sigma=124928):
    # One stream at 23.75 dB + 7 dB, where e_k = 1, split evenly over antennas
    # 0 and 1 (psi(2,1) near pi/4, the other psi codes 0), under a diagonal load
    # of sigma_k = 15.25. R_00 ends just below the clamp at 16 without
    # saturating, but R_00^2 + |S_00|^2 lies above it, so a stray rotation of
    # the final R_00 with row 0 would saturate.
    groups = 2
    angles = [[([0] * 7, [63] + [0] * 6)] for _ in range(groups)]
    first = Report(0, 1, sounding, [-41], angles, [[7] for _ in range(groups)])
    return Case("strong_load", [1], groups, sigma, sounding, beats_of([first]))


def steering_condition(angle_sets):
    columns = []
    for nc, angle_set in angle_sets:
        V, _ = recon.reconstruct_group(nc, angle_set)
        columns += [[complex(*V[a][c]) for a in range(8)] for c in range(nc)]
    return float(np.linalg.cond(np.array(columns)))


def perturbed(rng, angle_set, size):
    result = []
    for phis, psis in angle_set:
        result.append(([(v + int(rng.integers(-size, size + 1))) % 512 for v in phis],
                       [min(127, max(0, v + int(rng.integers(-size, size + 1)))) for v in psis]))
    return result


def ill_conditioned(sounding, target=400.0):
    # Station 1 repeats the angles of station 0 with small code changes, picked
    # per group so that the stacked steering matrix has a condition number near
    # the target. Stream 0 is strong (e_k = 8, lambda_k = lambda/65536).
    rng = np.random.default_rng(109)
    groups = 32
    first = ordinary_report(rng, 0, 2, sounding, groups)
    first.avg_snr = [120, 40]
    second_angles = []
    for g in range(groups):
        best = None
        for _ in range(40):
            candidate = perturbed(rng, first.angles[g], 2)
            condition = steering_condition([(2, first.angles[g]), (2, candidate)])
            if best is None or abs(np.log(condition / target)) < abs(np.log(best[0] / target)):
                best = (condition, candidate)
        second_angles.append(best[1])
    second = Report(1, 2, sounding, [44, 36], second_angles,
                    [[int(v) for v in rng.integers(-3, 4, 2)] for _ in range(groups)])
    case = Case("ill_conditioned", [2, 2], groups, SIGMA, sounding, beats_of([first, second]))
    case.conditions = [steering_condition([(2, first.angles[g]), (2, second_angles[g])])
                       for g in range(groups)]
    return case


def malformed(sounding):
    # The second report claims one column where SIZES says two. The third,
    # good report must be discarded with it.
    ncs = [2, 2, 1]
    groups = 16
    reports = ordinary_reports(110, ncs, sounding, groups)
    rng = np.random.default_rng(111)
    wrong = ordinary_report(rng, 1, 1, sounding, groups)
    beats = beats_of([reports[0], wrong, reports[2]])
    return Case("malformed_then_good_a", ncs, groups, SIGMA, sounding, beats)


def after_malformed(sounding):
    ncs = [2, 2, 1]
    groups = 16
    return Case("malformed_then_good_b", ncs, groups, SIGMA, sounding,
                beats_of(ordinary_reports(112, ncs, sounding, groups)))


def length_error(sounding):
    # fb_tlast three beats early on station 0; station 1 follows and is discarded
    ncs = [2, 1]
    groups = 16
    reports = ordinary_reports(113, ncs, sounding, groups)
    short = report.encode(reports[0])[:-3]
    short[-1] = (short[-1][0], True)
    return Case("length_error", ncs, groups, SIGMA, sounding, short + report.encode(reports[1]))


def length_error_late(sounding):
    # no fb_tlast on the expected last beat; two more beats end the report
    ncs = [2, 1]
    groups = 16
    reports = ordinary_reports(114, ncs, sounding, groups)
    long = report.encode(reports[1])
    long[-1] = (long[-1][0], False)
    long += [(0x5A5A5A5A5A5A5A5A, False), (0xA5A5A5A5A5A5A5A5, True)]
    return Case("length_error_late", ncs, groups, SIGMA, sounding, report.encode(reports[0]) + long)


def repeated_station(sounding):
    ncs = [2, 1]
    groups = 16
    reports = ordinary_reports(115, ncs, sounding, groups)
    return Case("repeated_station", ncs, groups, SIGMA, sounding,
                beats_of([reports[0], reports[0], reports[1]]))


def stale_report(sounding):
    # A report of the previous sounding number arrives first and is dropped
    ncs = [2, 2]
    groups = 32
    reports = ordinary_reports(116, ncs, sounding, groups)
    rng = np.random.default_rng(117)
    stale = ordinary_report(rng, 1, 2, (sounding - 1) & 0xFF, groups)
    return Case("stale_report", ncs, groups, SIGMA, sounding, beats_of([stale] + reports))


def all_cases():
    return [
        sizes_case("workload", 101, [4, 4], 128, 0x11),
        sizes_case("sizes_k1", 102, [1], 1, 0x12),
        sizes_case("sizes_k2", 119, [2], 6, 0x21),
        sizes_case("sizes_k3", 103, [2, 1], 128, 0x13),
        sizes_case("sizes_k5", 104, [2, 2, 1], 7, 0x14, reverse=True),
        # 117 groups keep four Nc = 2 reports under the bench's 1,600 fb lines
        sizes_case("sizes_k8_rev", 105, [2, 2, 2, 2], 117, 0x15, reverse=True),
        sizes_case("sizes_k8_g1", 106, [4, 4], 1, 0x16),
        snr_extremes(0x17),
        lambda0_rank_deficient(0x18),
        ill_conditioned(0x19),
        malformed(0x1A),
        after_malformed(0x1B),
        length_error(0x1C),
        length_error_late(0x1D),
        repeated_station(0x1E),
        stale_report(0x1F),
        strong_load(0x20),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default_root = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser.add_argument("-o", "--output", type=pathlib.Path, default=default_root)
    arguments = parser.parse_args()

    for case in all_cases():
        case.run()
        folder = arguments.output / case.name
        folder.mkdir(parents=True, exist_ok=True)
        files = case.files()
        for name, text in files.items():
            (folder / name).write_text(text)
        result = case.result
        print(f"{case.name:24s} fb {text_lines(files['fb.hex']):5d} pc {text_lines(files['pc.hex']):5d} "
              f"error {result.error} saturation {int(result.saturation)} done {int(result.done)} "
              f"{','.join(sorted(result.saturation_sources))}")
    return 0


def text_lines(text):
    return text.count("\n")


if __name__ == "__main__":
    sys.exit(main())
