#!/usr/bin/env python3
"""Output error of the model against a float64 precoder, in LSBs of 2^-11."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import arith
import txbf_model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("workload", "snr_extremes", "ill_conditioned")
WELL_CONDITIONED = 20.0


def float_precoder(S, sigma, stream_exponents):
    """Unit-norm columns of W = H^H (H H^H + diag(lambda_k))^-1, and the condition number."""
    H = np.array([[complex(*S[k][a]) for a in range(8)] for k in range(len(S))]).conj() / 4096
    lambdas = np.array([(sigma / 4096) ** 2 * 4.0 ** -e for e in stream_exponents])
    A = H @ H.conj().T + np.diag(lambdas)
    W = H.conj().T @ np.linalg.inv(A)
    return W / np.linalg.norm(W, axis=0), np.linalg.cond(A)


def model_precoder(S, sigma, stream_exponents):
    K = len(S)
    loads = [arith.diagonal_load(sigma, e) for e in stream_exponents]
    R, inverse, saturated, _ = arith.qr_update(S, [load for load, _ in loads], K)
    saturated |= any(flag for _, flag in loads)
    columns = []
    for k in range(K):
        y, _, solve_saturated = arith.solve_column(R, inverse, k)
        weights, output_saturated = arith.output(arith.product(S, y, K))
        saturated |= solve_saturated or output_saturated
        columns.append(weights)
    return columns, saturated


def group_error(S, sigma, stream_exponents):
    """Largest error of any weight of the group, and whether the group saturated."""
    reference, _ = float_precoder(S, sigma, stream_exponents)
    columns, saturated = model_precoder(S, sigma, stream_exponents)
    worst = 0.0
    for k, weights in enumerate(columns):
        model = np.array([complex(*v) for v in weights]) / 2048
        worst = max(worst, float(np.max(np.abs(model - reference[:, k]))) * 2048)
    return worst, saturated


def case_groups(folder):
    cfg, fb_beats = txbf_model.read_case(folder)
    block = txbf_model.Block(cfg[0], cfg[1], cfg[2])
    if not block.ingest(fb_beats):
        raise ValueError(f"{folder.name} does not complete its sounding")
    K = block.sizes.streams
    exponents = block.stream_exponents[:K]
    return [([block.stack.read_column(k, g) for k in range(K)], block.sigma, exponents)
            for g in range(block.sizes.groups)]


def random_groups(count, seed):
    """Random channels with condition number at most 20, unit-norm rows times m in [0.4, 4.4)."""
    rng = np.random.default_rng(seed)
    groups = []
    while len(groups) < count:
        K = int(rng.integers(1, 9))
        exponents = [int(e) for e in rng.integers(-2, 9, size=K)]
        S = []
        for _ in range(K):
            row = rng.normal(size=8) + 1j * rng.normal(size=8)
            row *= rng.uniform(0.4, 4.4) * 4096 / np.linalg.norm(row)
            S.append([(int(round(v.real)), int(round(v.imag))) for v in row])
        sigma = int(rng.integers(256, 4096))
        if float_precoder(S, sigma, exponents)[1] > WELL_CONDITIONED:
            continue
        groups.append((S, sigma, exponents))
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--random", type=int, default=300, metavar="N",
                        help="number of random well-conditioned channels")
    parser.add_argument("--seed", type=int, default=77)
    arguments = parser.parse_args()

    sets = [(name, case_groups(CASES / name)) for name in CASE_NAMES]
    sets.append((f"random (cond <= {WELL_CONDITIONED:g})", random_groups(arguments.random, arguments.seed)))

    print(f"{'set':24s} {'groups':>6s} {'median':>8s} {'worst':>8s} {'saturated':>9s}")
    for name, groups in sets:
        results = [group_error(*group) for group in groups]
        errors = [error for error, _ in results]
        saturated = sum(flag for _, flag in results)
        print(f"{name:24s} {len(groups):6d} {np.median(errors):8.2f} {max(errors):8.2f} {saturated:9d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
