#!/usr/bin/env python3
"""Vectors for the lane and coefficient unit benches, from the bit-exact model."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import arith  # noqa: E402

OPERAND_MIN = -(1 << 17)
OPERAND_MAX = (1 << 17) - 1


def field(value, bits):
    return format(value & ((1 << bits) - 1), "x")


# Coefficient unit

def norm_inputs(rng, count):
    values = [0, 1, 2, 3, (1 << 38) - 1, 1 << 37, (1 << 36) - 1, 1 << 36, (1 << 36) + 1]
    values += [1 << n for n in range(38)]
    values += [(1 << n) - 1 for n in range(2, 39)]
    while len(values) < count:
        bits = rng.randint(1, 38)
        values.append(rng.getrandbits(bits))
    return values[:count]


def rotation_inputs(rng, count):
    cases = [(0, (0, 0)), (0, (1, 0)), (1, (0, 0)), (0, (0, -1)), (OPERAND_MAX, (0, 0)),
             (OPERAND_MAX, (OPERAND_MIN, OPERAND_MIN)), (0, (OPERAND_MIN, OPERAND_MAX)),
             (OPERAND_MAX, (OPERAND_MAX, OPERAND_MAX)), (4096, (4096, -4096)), (1, (1, 1))]
    while len(cases) < count:
        scale = rng.randint(0, 17)
        r = rng.randint(0, min(OPERAND_MAX, (1 << scale)))
        x = (rng.randint(-(1 << scale), (1 << scale) - 1), rng.randint(-(1 << scale), (1 << scale) - 1))
        if rng.random() < 0.1:
            x = (0, 0)
        cases.append((r, x))
    return cases[:count]


def write_coef(directory, rng, count):
    with open(directory / "coef_norm.txt", "w") as out:
        for p in norm_inputs(rng, count):
            y, k, saturated = arith.coef(p)
            out.write(f"{field(p, 38)} {field(y, 17)} {field(k, 5)} {int(saturated)}\n")
    with open(directory / "coef_rot.txt", "w") as out:
        for r, x in rotation_inputs(rng, count):
            rot = arith.rotation(r, x)
            out.write(" ".join([field(r, 18), field(x[0], 18), field(x[1], 18), field(rot.c, 18),
                                field(rot.s[0], 18), field(rot.s[1], 18), field(rot.r, 18),
                                field(rot.inv_y, 17), field(rot.inv_e, 5), str(int(rot.saturated))]) + "\n")


# Lane operations

def lane_expected(products, shift, preload):
    """Products are (a, b, conj, sub); the result is (re, im), saturated and the raw sum."""
    re, im = preload
    for a, b, conj, sub in products:
        product = arith.cmul(arith.cconj(a) if conj else a, b)
        sign = -1 if sub else 1
        re += sign * product[0]
        im += sign * product[1]
        arith.check_width(re, arith.ACCUMULATOR_BITS, "accumulator")
        arith.check_width(im, arith.ACCUMULATOR_BITS, "accumulator")
    if shift == 0:
        result, saturated = arith.csat((re, im), 18)
    else:
        result, saturated = arith.lane_result((re, im), shift)
    return result, saturated, (re, im)


def preload_value(z, code):
    if code >= 0:
        return arith.cshift(z, code)
    return arith.crnd(z, -code)


def random_complex(rng, bits=18):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return (rng.randint(low, high), rng.randint(low, high))


def lane_operations(rng, count):
    """Operations in the shapes the sequencer issues, then random ones."""
    ops = []
    c = rng.randint(0, 1 << 16)
    s = random_complex(rng)
    r_jl = random_complex(rng)
    x_l = random_complex(rng)
    # QR update: new x_l, then new R_jl
    ops.append(([((c, 0), x_l, False, False), (s, r_jl, False, True)], 16, None))
    ops.append(([((c, 0), r_jl, False, False), (s, x_l, True, False)], 16, None))
    # forward substitution: z_k from the inverse diagonal, t_j, z_j
    y_inv = rng.randint(1 << 16, (1 << 17) - 1)
    ops.append(([((y_inv, 0), (1, 0), False, False)], 13, None))
    ops.append(([(random_complex(rng), random_complex(rng, 17), True, True) for _ in range(7)], 9, None))
    ops.append(([((y_inv, 0), random_complex(rng), False, False)], 16, None))
    # block normalisation by a left shift and by rounding
    ops.append(([((1 << 6, 0), random_complex(rng, 10), False, False)], 0, None))
    ops.append(([((1, 0), random_complex(rng), False, False)], 1, None))
    # back substitution with each kind of preload, and one with no products
    for code in (15, 0, -1, -2):
        z = random_complex(rng, 17)
        ops.append(([(random_complex(rng), random_complex(rng), False, True) for _ in range(3)], 5,
                    (z, code)))
    ops.append(([((0, 0), random_complex(rng), False, False)], 12, (random_complex(rng, 17), 3)))
    # product with the channel, kept whole, then rounded by the column's shift from a raw preload
    ops.append(([(random_complex(rng, 16), random_complex(rng, 17), False, False) for _ in range(8)],
                0, None))
    ops.append(([((0, 0), random_complex(rng), False, False)], 13, (random_complex(rng, 37), 0)))
    ops.append(([((0, 0), random_complex(rng), False, False)], 0, (random_complex(rng, 17), 0)))
    w = [random_complex(rng, 17) for _ in range(8)]
    ops.append(([(w_a, w_a, True, False) for w_a in w], 0, None))
    # saturating results
    ops.append(([((OPERAND_MIN, OPERAND_MIN), (OPERAND_MIN, OPERAND_MIN), False, False)], 3, None))
    ops.append(([((OPERAND_MAX, 0), (OPERAND_MAX, 0), False, True)], 1, None))

    while len(ops) < count:
        length = rng.randint(1, 9)
        products = [(random_complex(rng), random_complex(rng), rng.random() < 0.5, rng.random() < 0.5)
                    for _ in range(length)]
        shift = rng.randint(0, 21)
        preload = None
        if rng.random() < 0.3:
            preload = (random_complex(rng, 17), rng.randint(-2, 15))
        elif rng.random() < 0.1:
            preload = (random_complex(rng, 37), 0)
        ops.append((products, shift, preload))
    return ops


def write_lane(directory, rng, count):
    with open(directory / "lane_ops.txt", "w") as out:
        for products, shift, preload in lane_operations(rng, count):
            if preload is None:
                value = (0, 0)
                z, code, enable = (0, 0), 0, 0
            else:
                z, code = preload
                value = preload_value(z, code)
                enable = 1
            (re, im), saturated, raw = lane_expected(products, shift, value)
            out.write(f"{len(products)} {field(shift, 5)} {enable} {field(z[0], 38)} {field(z[1], 38)} "
                      f"{field(code, 5)} {field(re, 18)} {field(im, 18)} {int(saturated)} "
                      f"{field(raw[0], 41)} {field(raw[1], 41)}\n")
            for a, b, conj, sub in products:
                out.write(f"{field(a[0], 18)} {field(a[1], 18)} {field(b[0], 18)} {field(b[1], 18)} "
                          f"{int(conj)} {int(sub)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=4000)
    arguments = parser.parse_args()
    arguments.directory.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)
    write_coef(arguments.directory, rng, arguments.count)
    write_lane(arguments.directory, rng, arguments.count)


if __name__ == "__main__":
    main()
