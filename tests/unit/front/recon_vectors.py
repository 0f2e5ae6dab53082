#!/usr/bin/env python3
"""Stimulus and expected stack words for the reconstructor unit bench, from the model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import recon  # noqa: E402

ANGLE = 2
REPORT = 1
SCALE = 3


def random_report(rng, nc, groups):
    avg = [rng.randint(-128, 127) for _ in range(nc)]
    angles = []
    for _ in range(groups):
        angle_set = []
        for i in range(1, nc + 1):
            phis = [rng.randrange(512) for _ in range(8 - i)]
            psis = [rng.randrange(128) for _ in range(8 - i)]
            angle_set.append((phis, psis))
        angles.append(angle_set)
    deltas = [[rng.randint(-8, 7) for _ in range(nc)] for _ in range(groups)]
    return avg, angles, deltas


def stimulus_line(kind, payload):
    return f"{(kind << 84) | payload:022x}"


def word_line(bank, address, word):
    return f"{(bank << 136) | (address << 128) | word:035x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ncs", default="4,4", help="column count of each station, in report order")
    parser.add_argument("--groups", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    ncs = [int(n) for n in arguments.ncs.split(",")]
    groups = arguments.groups
    stimulus = []
    unscaled = []
    scaled = []
    saturated = False

    base = 0
    for nc in ncs:
        avg, angles, deltas = random_report(rng, nc, groups)
        stimulus.append(stimulus_line(REPORT, (base << 2) | (nc - 1)))
        for g in range(groups):
            for i in range(1, nc + 1):
                phis, psis = angles[g][i - 1]
                for code in phis:
                    stimulus.append(stimulus_line(ANGLE, code))
                for n, code in enumerate(psis):
                    last = i == nc and n == len(psis) - 1
                    stimulus.append(stimulus_line(ANGLE, (int(last) << 10) | (1 << 9) | code))

        stack = recon.Stack()
        for g in range(groups):
            V, group_sat = recon.reconstruct_group(nc, angles[g])
            saturated |= group_sat
            for c in range(nc):
                stack.write_column(base + c, g, [V[a][c] for a in range(8)])
        for g in range(groups):
            for h in (0, 1):
                for c in range(nc):
                    unscaled.append(word_line(base + c, (g << 1) | h, stack.banks[base + c][(g << 1) | h]))

        for g in range(groups):
            payload = 0
            for c in range(nc):
                mantissa, _ = recon.snr_mantissa(avg[c], deltas[g][c])
                payload |= mantissa << (20 * c)
            stimulus.append(stimulus_line(SCALE, payload))
        for c in range(nc):
            mantissas = [recon.snr_mantissa(avg[c], deltas[g][c])[0] for g in range(groups)]
            saturated |= stack.scaling_pass(base + c, groups, mantissas)
        for g in range(groups):
            for h in (0, 1):
                for c in range(nc):
                    scaled.append(word_line(base + c, (g << 1) | h, stack.banks[base + c][(g << 1) | h]))
        base += nc

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "stimulus.hex").write_text("\n".join(stimulus) + "\n")
    (arguments.out / "unscaled.hex").write_text("\n".join(unscaled) + "\n")
    (arguments.out / "scaled.hex").write_text("\n".join(scaled) + "\n")
    (arguments.out / "counts.hex").write_text(
        f"{len(stimulus):08x}\n{len(unscaled):08x}\n{groups - 1:08x}\n{int(saturated):08x}\n{len(ncs):08x}\n")
    print(f"{len(ncs)} reports, {sum(ncs) * groups} columns, saturation {int(saturated)}")


if __name__ == "__main__":
    main()
