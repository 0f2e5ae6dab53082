#!/usr/bin/env python3
"""Soundings for the compute core bench: stack contents, settings and the model's precoder beats."""

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import txbf_model  # noqa: E402
from report import Sizes  # noqa: E402

STACK_MAX = (1 << 15) - 1


def random_channel(rng, streams, style):
    """Stack values S[k][a]: unit-norm rows times an SNR mantissa, or a harder shape."""
    rows = []
    for k in range(streams):
        row = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(8)]
        if style == "rank" and k > 0 and rng.random() < 0.5:
            # a stream that repeats an earlier one, so the channel loses rank
            row = list(rows[rng.randrange(k)])
        norm = math.sqrt(sum(abs(v) ** 2 for v in row)) or 1.0
        if style == "tiny":
            gain = rng.uniform(0.0005, 0.01)
        elif style == "zero" and rng.random() < 0.3:
            gain = 0.0
        else:
            gain = rng.uniform(0.4, 4.4)
        rows.append([v * gain / norm for v in row])
    S = []
    for row in rows:
        S.append([(max(-STACK_MAX - 1, min(STACK_MAX, round(v.real * 4096))),
                   max(-STACK_MAX - 1, min(STACK_MAX, round(v.imag * 4096)))) for v in row])
    return S


def station_columns(streams):
    """Columns of the stations that make up K streams, four at most each."""
    columns = []
    while streams > 0:
        columns.append(min(4, streams))
        streams -= columns[-1]
    return columns


def model_sounding(stack_columns, sigma, exponents, streams, groups):
    """The model's compute phase on a stack filled directly, without reports."""
    sizes = Sizes.encode(station_columns(streams), groups)
    block = txbf_model.Block(sizes, sigma, 0)
    for (bank, group), column in stack_columns.items():
        block.stack.write_column(bank, group, column)
    block.stream_exponents = list(exponents)
    block.compute()
    return block.result


def write_case(directory, rng, streams, groups, style):
    sigma = rng.choice([0, rng.randint(0, 1 << 12), rng.randint(0, 1 << 14), rng.randint(0, (1 << 18) - 1),
                        4096, 1024])
    if style in ("rank", "zero"):
        sigma = rng.choice([0, sigma])
    exponents = [rng.randint(-2, 8) for _ in range(8)]
    if style == "load":
        # a weak stream (e_k = -2) with a load of 4.0 or more saturates sigma_k
        sigma = rng.randint(1 << 14, (1 << 18) - 1)
        exponents[rng.randrange(streams)] = -2
    while True:
        stack_columns = {}
        for g in range(groups):
            S = random_channel(rng, streams, style)
            for k in range(streams):
                stack_columns[(k, g)] = S[k]
        try:
            result = model_sounding(stack_columns, sigma, exponents, streams, groups)
            break
        except (OverflowError, ValueError):
            # the model refuses this channel (a value outside its range); draw another
            continue
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "cfg.txt", "w") as out:
        codes = " ".join(format(e & 0xF, "x") for e in exponents)
        out.write(f"{streams} {groups - 1} {sigma:x} {codes} {int(result.saturation)} {len(result.pc_beats)}\n")
    with open(directory / "stack.txt", "w") as out:
        for (bank, group), column in sorted(stack_columns.items()):
            for half in range(2):
                word = 0
                for i in range(4):
                    re, im = column[4 * half + i]
                    word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * i)
                out.write(f"{bank} {(group << 1) | half:x} {word:032x}\n")
    with open(directory / "beats.txt", "w") as out:
        for data, last, user in result.pc_beats:
            out.write(f"{user:x} {int(last)} {data:048x}\n")
    return result.saturation


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--groups", type=int, default=6)
    parser.add_argument("--workload", action="store_true",
                        help="one sounding of K = 8 and 128 groups, as the sustained workload")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    cases = []
    if arguments.workload:
        cases.append((8, 128, "normal"))
    else:
        for streams in range(1, 9):
            cases.append((streams, arguments.groups, "normal"))
        cases += [(8, 3, "rank"), (5, 3, "rank"), (8, 2, "zero"), (3, 2, "zero"), (8, 2, "tiny"),
                  (4, 2, "tiny"), (8, 1, "normal"), (2, 1, "normal"), (8, 2, "load"), (3, 2, "load")]
    arguments.directory.mkdir(parents=True, exist_ok=True)
    with open(arguments.directory / "cases.txt", "w") as out:
        for index, (streams, groups, style) in enumerate(cases):
            saturated = write_case(arguments.directory / f"case{index}", rng, streams, groups, style)
            out.write(f"case{index} {streams} {groups} {style} {int(saturated)}\n")
    print(f"{len(cases)} cases in {arguments.directory}")


if __name__ == "__main__":
    main()
