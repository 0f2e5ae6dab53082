"""Tests of the bit-exact model against its specification and a float64 reference."""

import math
import pathlib
from fractions import Fraction
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import arith
import tables

# Output error accepted against the float reference on well-conditioned
# channels, in output LSBs (2^-11): the worst weight, and the mean over
# channels of each channel's worst weight.
FLOAT_TOLERANCE_LSB = 8.0
FLOAT_MEAN_TOLERANCE_LSB = 1.5
WELL_CONDITIONED = 20.0


# Float reference

def float_precoder(S, sigma, stream_exponents):
    """Unit-norm columns of W = H^H (H H^H + diag(lambda_k))^-1 for the stack values S."""
    H = np.array([[complex(*S[k][a]) for a in range(8)] for k in range(len(S))]).conj() / 4096
    lambdas = np.array([(sigma / 4096) ** 2 * 4.0 ** -e for e in stream_exponents])
    A = H @ H.conj().T + np.diag(lambdas)
    W = H.conj().T @ np.linalg.inv(A)
    return W / np.linalg.norm(W, axis=0), np.linalg.cond(A)


def to_complex(values, scale):
    return np.array([complex(*v) for v in values]) / scale


def random_stack(rng, streams, stream_exponents):
    """Stack values of a random channel, unit-norm rows times an SNR mantissa in [0.4, 4.48)."""
    S = []
    for _ in range(streams):
        row = rng.normal(size=8) + 1j * rng.normal(size=8)
        row *= rng.uniform(0.4, 4.4) * 4096 / np.linalg.norm(row)
        S.append([(int(round(v.real)), int(round(v.imag))) for v in row])
    return S


def model_precoder(S, sigma, stream_exponents):
    K = len(S)
    sigma_k = [arith.diagonal_load(sigma, e)[0] for e in stream_exponents]
    R, inverse, saturated, _ = arith.qr_update(S, sigma_k, K)
    columns = []
    for k in range(K):
        y, _, solve_sat = arith.solve_column(R, inverse, k)
        o, output_sat = arith.output(arith.product(S, y, K))
        saturated |= solve_sat or output_sat
        columns.append(o)
    return columns, saturated


# Integer primitives

def test_rnd_ties_away_from_zero():
    assert arith.rnd(5, 1) == 3
    assert arith.rnd(-5, 1) == -3
    assert arith.rnd(3, 1) == 2
    assert arith.rnd(-3, 1) == -2
    assert arith.rnd(6, 2) == 2
    assert arith.rnd(-6, 2) == -2
    assert arith.rnd(5, 2) == 1
    assert arith.rnd(-5, 2) == -1
    for value in range(-300, 300):
        for shift in (1, 3, 5):
            expected = math.copysign(math.floor(abs(value) / 2 ** shift + 0.5), value)
            assert arith.rnd(value, shift) == expected
    with pytest.raises(ValueError):
        arith.rnd(1, 0)


def test_sat_clamps_and_flags():
    assert arith.sat(131071, 18) == (131071, False)
    assert arith.sat(131072, 18) == (131071, True)
    assert arith.sat(-131072, 18) == (-131072, False)
    assert arith.sat(-131073, 18) == (-131072, True)
    assert arith.sat(2048, 12) == (2047, True)


def test_msb_and_part_bound():
    assert arith.msb(1) == 0
    assert arith.msb(65535) == 15
    assert arith.msb(65536) == 16
    assert arith.part_bound([(-32768, 5)]) == 32767
    assert arith.part_bound([(3, -4), (0, 2)]) == 3
    with pytest.raises(ValueError):
        arith.msb(0)


def test_lane_accumulator_width_is_checked():
    with pytest.raises(OverflowError):
        arith.lane_accumulate([((1 << 17, 0), (1, 0))])
    with pytest.raises(OverflowError):
        arith.lane_accumulate([((131071, 0), (131071, 0))] * 40)


# Tables

def test_tables_match_their_definitions():
    for n in range(128):
        assert tables.TQ[n] == round(32768 * math.sin((2 * n + 1) * math.pi / 512))
    for u in range(-72, 244):
        ma, ea = tables.SNR_MA[u], tables.SNR_EA[u]
        assert 32768 <= ma < 65536
        assert abs(ma * 2.0 ** (ea - 15) / 10 ** (u / 80) - 1) <= 2 ** -16
    for i in range(32, 128):
        y0 = tables.SEED_Y0[i]
        assert y0 == round(65536 / math.sqrt((i + 0.5) / 128))
        assert tables.SEED_H[i] == arith.rnd(y0 ** 3, 33)
    assert tables.SNR_MA[0] == 32768 and tables.SNR_EA[0] == 0
    assert tables.SNR_MA[240] == 64000 and tables.SNR_EA[240] == 9


def test_generated_rtl_package_is_current(tmp_path):
    import gen_rtl_tables
    package = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "txbf_tables_pkg.sv"
    assert package.read_text() == gen_rtl_tables.package_text()
    assert "real" not in package.read_text().split()
    assert "$" not in package.read_text()


# Coefficient unit

def test_coef_zero_saturates():
    assert arith.coef(0) == ((1 << 17) - 1, 18, True)


def test_coef_matches_inverse_sqrt():
    # One Newton step from a 96-entry seed leaves at most 2^-13.4 relative
    # error at the bottom of the seed range, and 2^-15 from q = 2^37 up.
    worst_low = 0.0
    worst_high = 0.0
    rng = np.random.default_rng(11)
    samples = [int(v) for v in rng.integers(1, 1 << 38, size=4000, dtype=np.int64)]
    samples += [1, 2, 3, 4, (1 << 36) - 1, 1 << 36, (1 << 38) - 1]
    samples += [(i << 31) + offset for i in range(32, 128) for offset in (0, 1 << 20, (1 << 31) - 1)]
    for p in samples:
        y, k, saturated = arith.coef(p)
        assert not saturated
        assert y < (1 << 17)
        assert k % 1 == 0 and 0 <= k <= 18
        error = abs(y * 2.0 ** (k - 35) * math.sqrt(p) - 1)
        q = p << (2 * k)
        if q >= 1 << 37:
            worst_high = max(worst_high, error)
        else:
            worst_low = max(worst_low, error)
    assert worst_high <= 2 ** -15
    assert worst_low <= 2 ** -13.3


def test_coef_clamp_never_acts():
    # The largest Newton result of every seed interval sits at its lowest mq.
    for i in range(32, 128):
        newton = 3 * tables.SEED_Y0[i] * (1 << 17) - (i << 11) * tables.SEED_H[i]
        assert arith.rnd(newton, 18) < (1 << 17) - 1


def test_coef_rejects_out_of_range():
    with pytest.raises(ValueError):
        arith.coef(1 << 38)
    with pytest.raises(ValueError):
        arith.coef(-1)


# Rotation

def test_rotation_zeroes_the_entry():
    rng = np.random.default_rng(3)
    for _ in range(500):
        r_jj = int(rng.integers(0, 60000))
        x_j = (int(rng.integers(-60000, 60000)), int(rng.integers(-60000, 60000)))
        rot = arith.rotation(r_jj, x_j)
        assert not rot.saturated
        radius = math.sqrt(r_jj ** 2 + x_j[0] ** 2 + x_j[1] ** 2)
        assert abs(rot.c / 65536 - r_jj / radius) < 2 ** -13
        assert abs(complex(*rot.s) / 65536 - complex(*x_j) / radius) < 2 ** -13
        assert abs(rot.r - radius) <= 1 + radius * 2 ** -13
        assert abs(rot.inv_y * 2.0 ** (rot.inv_e - 16) * rot.r / 8192 - 1) < 2 ** -12
        # the rotated entry, -s R_jj + c x_j, vanishes to rounding
        residual = (-rot.s[0] * r_jj + rot.c * x_j[0], -rot.s[1] * r_jj + rot.c * x_j[1])
        assert max(abs(v) for v in residual) / 65536 <= 1 + radius * 2 ** -13


def test_rotation_identity_for_zero_radius():
    rot = arith.rotation(0, (0, 0))
    assert rot.identity and rot.saturated
    assert (rot.c, rot.s, rot.r) == (65536, (0, 0), 0)
    assert (rot.inv_y, rot.inv_e) == ((1 << 17) - 1, 12)


def test_diagonal_load_scales_by_stream_exponent():
    # sigma has 12 fraction bits and sigma_k the 13 of R
    assert arith.diagonal_load(4096, 0) == (8192, False)
    assert arith.diagonal_load(4096, 1) == (4096, False)
    assert arith.diagonal_load(4096, 3) == (1024, False)
    assert arith.diagonal_load(4099, 3) == (1025, False)
    assert arith.diagonal_load(4098, 3) == (1025, False)
    assert arith.diagonal_load(4096, 8) == (32, False)
    assert arith.diagonal_load(4096, -2) == (32768, False)

    # sigma_k saturates from 16 up, for a weak stream from sigma = 4.0
    assert arith.diagonal_load(8192, -2) == (65536, False)
    assert arith.diagonal_load(16383, -2) == (131064, False)
    assert arith.diagonal_load(16384, -2) == ((1 << 17) - 1, True)
    assert arith.diagonal_load(65535, 0) == (131070, False)
    assert arith.diagonal_load((1 << 18) - 1, 0) == ((1 << 17) - 1, True)


# QR update

def test_qr_update_factors_the_gram_matrix():
    rng = np.random.default_rng(5)
    for K in (1, 3, 8):
        exponents = [int(e) for e in rng.integers(-2, 9, size=K)]
        S = random_stack(rng, K, exponents)
        sigma = 2048
        sigma_k = [arith.diagonal_load(sigma, e)[0] for e in exponents]
        R, inverse, saturated, identities = arith.qr_update(S, sigma_k, K)
        assert not saturated and identities == 0
        Rf = np.array([[complex(*R[i][j]) if j >= i else 0 for j in range(K)]
                       for i in range(K)]) / 8192
        H = np.array([[complex(*S[k][a]) for a in range(8)] for k in range(K)]).conj() / 4096
        A = H @ H.conj().T + np.diag([(s / 8192) ** 2 for s in sigma_k])
        assert np.all(np.diag(Rf).imag == 0) and np.all(np.diag(Rf).real >= 0)
        assert np.max(np.abs(Rf.conj().T @ Rf - A)) / np.max(np.abs(A)) < 2 ** -10
        for j in range(K):
            d, e = inverse[j]
            assert abs(d * 2.0 ** (e - 16) * R[j][j][0] / 8192 - 1) < 2 ** -12


def test_qr_update_with_zero_load_takes_identity_rotations():
    rng = np.random.default_rng(6)
    S = random_stack(rng, 4, [0] * 4)
    _, _, saturated, identities = arith.qr_update(S, [0] * 4, 4)
    # Row a leaves R_jj = 0 for j > a and zeroes its own later entries, so
    # every pair j > a meets r = 0 (6 rotations for K = 4).
    assert saturated and identities == 6


# Solve, product and output against the float reference

def test_block_normalise():
    values, shift = arith.block_normalise([(0, 3), (-4, 0)])
    assert values == [(0, 3 << 14), (-4 << 14, 0)] and shift == -14
    values, shift = arith.block_normalise([(131071, -3), (-131072, 5)])
    assert values == [(65536, -2), (-65536, 3)] and shift == 1
    assert arith.block_normalise([(0, 0)]) == ([(0, 0)], 0)
    assert arith.block_normalise([(40000, 0)]) == ([(40000, 0)], 0)


def test_output_is_unit_norm():
    rng = np.random.default_rng(8)
    for _ in range(200):
        w = [(int(rng.integers(-65536, 65537)), int(rng.integers(-65536, 65537))) for _ in range(8)]
        scale = int(rng.integers(0, 16))
        w = [(re >> scale, im >> scale) for re, im in w]
        if all(v == (0, 0) for v in w):
            continue
        o, saturated = arith.output(w)
        norm = math.sqrt(sum(re * re + im * im for re, im in o)) / 2048
        assert abs(norm - 1) < 8 * 2 ** -11
        assert not saturated or any(abs(v) >= 2047 for part in o for v in part)


def test_pack_weights_round_trip():
    weights = [(a * 100 - 400, -a * 37 + 2047 - 2048 * (a % 2)) for a in range(8)]
    tdata = arith.pack_weights(weights)
    assert tdata < 1 << 192
    assert arith.unpack_weights(tdata) == weights
    assert arith.pack_weights([(-1, 0)] + [(0, 0)] * 7) == 0xFFF
    assert arith.pack_weights([(0, 0)] * 7 + [(0, -2048)]) == 0x800000 << (24 * 7)


def test_matches_float_reference_on_well_conditioned_channels():
    rng = np.random.default_rng(21)
    worst = 0.0
    channel_worst = []
    while len(channel_worst) < 120:
        K = int(rng.integers(1, 9))
        exponents = [int(e) for e in rng.integers(-2, 9, size=K)]
        S = random_stack(rng, K, exponents)
        sigma = int(rng.integers(256, 4096))
        reference, condition = float_precoder(S, sigma, exponents)
        if condition > WELL_CONDITIONED:
            continue
        columns, saturated = model_precoder(S, sigma, exponents)
        assert not saturated
        errors = [np.max(np.abs(to_complex(columns[k], 2048) - reference[:, k])) * 2048
                  for k in range(K)]
        channel_worst.append(max(errors))
    worst = max(channel_worst)
    mean = float(np.mean(channel_worst))
    print(f"error against float64 over {len(channel_worst)} channels: "
          f"worst {worst:.2f} LSB, mean {mean:.2f} LSB")
    assert worst <= FLOAT_TOLERANCE_LSB
    assert mean <= FLOAT_MEAN_TOLERANCE_LSB


def test_float_reference_check_can_fail():
    rng = np.random.default_rng(22)
    S = random_stack(rng, 4, [0] * 4)
    reference, _ = float_precoder(S, 1024, [0] * 4)
    columns, _ = model_precoder(S, 1024, [0] * 4)
    # a precoder with two columns swapped must be rejected by the same measure
    swapped = columns[1], columns[0]
    error = np.max(np.abs(to_complex(swapped[0], 2048) - reference[:, 0])) * 2048
    assert error > FLOAT_TOLERANCE_LSB


def test_solve_exponents_against_float():
    # The block exponent of y cancels at the output, so it is checked here on
    # its own: y 2^exponent against column k of (R^H R)^-1 for the model's R.
    rng = np.random.default_rng(23)
    worst = 0.0
    checked = 0
    for _ in range(60):
        K = int(rng.integers(1, 9))
        exponents = [int(e) for e in rng.integers(-2, 9, size=K)]
        S = random_stack(rng, K, exponents)
        sigma_k = [arith.diagonal_load(int(rng.integers(256, 4096)), e)[0] for e in exponents]
        R, inverse, _, _ = arith.qr_update(S, sigma_k, K)
        Rf = np.array([[complex(*R[i][j]) if j >= i else 0 for j in range(K)]
                       for i in range(K)]) / 8192
        if np.linalg.cond(Rf) ** 2 > WELL_CONDITIONED:
            continue
        gram_inverse = np.linalg.inv(Rf.conj().T @ Rf)
        checked += 1
        for k in range(K):
            assert arith.forward_column_exponent([e for _, e in inverse], k) == min(
                max(e for _, e in inverse[k:]), inverse[k][1] + 2)
            y, exponent, saturated = arith.solve_column(R, inverse, k)
            assert not saturated
            assert 2 ** 15 - 1 <= arith.part_bound(y) <= 2 ** 16
            model = to_complex(y, 1) * 2.0 ** exponent
            error = np.max(np.abs(model - gram_inverse[:, k])) / np.max(np.abs(gram_inverse[:, k]))
            worst = max(worst, error)
    assert checked >= 20 and worst < 2 ** -9


def round_away(value, shift):
    """Nearest integer of value / 2^shift with ties away from zero, by exact fractions."""
    quotient = Fraction(abs(value), 2 ** shift)
    return int(math.copysign(math.floor(quotient + Fraction(1, 2)), value))


def exact_sums(S, y, K):
    sums = []
    for a in range(8):
        re = sum(S[j][a][0] * y[j][0] - S[j][a][1] * y[j][1] for j in range(K))
        im = sum(S[j][a][0] * y[j][1] + S[j][a][1] * y[j][0] for j in range(K))
        sums.append((re, im))
    return sums


def test_product_shift_comes_from_the_sums():
    # y spans the normalised range [-2^16, 2^16] down to a few LSBs, so both
    # the rounding and the unshifted branch of the rule are taken.
    rng = np.random.default_rng(9)
    branches = set()
    for _ in range(400):
        K = int(rng.integers(1, 9))
        S = [[(int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768)))
              for _ in range(8)] for _ in range(K)]
        scale = int(rng.integers(0, 17))
        y = [(int(rng.integers(-65536, 65537)) >> scale, int(rng.integers(-65536, 65537)) >> scale)
             for _ in range(K)]
        sums = exact_sums(S, y, K)
        bound = arith.part_bound(sums)
        w = arith.product(S, y, K)
        if bound >= 1 << 16:
            shift = bound.bit_length() - 1 - 15
            assert w == [(round_away(re, shift), round_away(im, shift)) for re, im in sums]
            assert 2 ** 15 - 1 <= arith.part_bound(w)
            branches.add("rounded")
        else:
            assert w == sums
            branches.add("exact")
        assert all(-65536 <= part <= 65536 for value in w for part in value)
    assert branches == {"rounded", "exact"}

    # the ends of the rule: a sum of 2^17 - 1 rounds up to 2^16, -2^17 to -2^16
    assert arith.product([[(1, 0)] * 8], [(131071, 0)], 1)[0] == (65536, 0)
    assert arith.product([[(-2, 0)] * 8], [(65536, 0)], 1)[0] == (-65536, 0)
    assert arith.product([[(1, 0)] * 8], [(65535, -3)], 1)[0] == (65535, -3)
    assert arith.product([[(0, 0)] * 8], [(65535, -3)], 1) == [(0, 0)] * 8


def test_product_width_check_fails_on_a_short_shift(monkeypatch):
    S = [[(32767, 0)] * 8]
    y = [(65536, 0)]
    assert arith.product(S, y, 1)[0] == (65534, 0)
    monkeypatch.setattr(arith, "product_shift", lambda sums: 1)
    with pytest.raises(OverflowError):
        arith.product(S, y, 1)


# Reconstructor

import recon
import report


def float_steering(nc, angle_set):
    """V = prod(i) [D_i prod(l) G(l,i)^T] I(8 x nc) from the angle codes, in float64."""
    V = np.eye(8, dtype=complex)
    for i in range(1, nc + 1):
        phis, psis = angle_set[i - 1]
        D = np.eye(8, dtype=complex)
        for r in range(i, 8):
            D[r - 1, r - 1] = np.exp(1j * np.pi * (2 * phis[r - i] + 1) / 512)
        factor = D
        for l in range(i + 1, 9):
            psi = np.pi * (2 * psis[l - i - 1] + 1) / 512
            G = np.eye(8)
            G[i - 1, i - 1] = G[l - 1, l - 1] = np.cos(psi)
            G[i - 1, l - 1] = np.sin(psi)
            G[l - 1, i - 1] = -np.sin(psi)
            factor = factor @ G.T
        V = V @ factor
    return V[:, :nc]


def random_angles(rng, nc):
    return [([int(v) for v in rng.integers(0, 512, 8 - i)], [int(v) for v in rng.integers(0, 128, 8 - i)])
            for i in range(1, nc + 1)]


def test_angle_tables():
    for code in range(512):
        cos, sin = recon.phi_cos_sin(code)
        angle = np.pi * (2 * code + 1) / 512
        assert abs(cos / 32768 - math.cos(angle)) < 2 ** -15
        assert abs(sin / 32768 - math.sin(angle)) < 2 ** -15
    for code in range(128):
        cos, sin = recon.psi_cos_sin(code)
        angle = np.pi * (2 * code + 1) / 512
        assert abs(cos / 32768 - math.cos(angle)) < 2 ** -15
        assert abs(sin / 32768 - math.sin(angle)) < 2 ** -15


def test_reconstruction_matches_standard_product():
    rng = np.random.default_rng(31)
    worst = 0.0
    for _ in range(60):
        nc = int(rng.integers(1, 5))
        angle_set = random_angles(rng, nc)
        V, saturated = recon.reconstruct_group(nc, angle_set)
        assert not saturated
        reference = float_steering(nc, angle_set)
        model = np.array([[complex(*V[a][c]) for c in range(nc)] for a in range(8)]) / 32768
        worst = max(worst, np.max(np.abs(model - reference)))
        assert np.max(np.abs(model.conj().T @ model - np.eye(nc))) < 2 ** -11
    assert worst < 16 * 2 ** -15


def test_reconstruction_of_zero_angles_is_close_to_identity():
    # psi codes 0 leave sin at 201/32768, so V is near the identity columns
    angle_set = [([0] * (8 - i), [0] * (8 - i)) for i in range(1, 5)]
    V, _ = recon.reconstruct_group(4, angle_set)
    for c in range(4):
        assert abs(V[c][c][0]) > 32700


def test_snr_mantissa_range_and_no_stack_saturation():
    # DR-2: every average and delta SNR code gives m in [0.40, 4.48) and no
    # stack write saturates, even for the largest V parts.
    low = high = None
    for avg in range(-128, 128):
        exponent = recon.stream_exponent(avg)
        assert -2 <= exponent <= 8
        base = tables.SNR_MA[88 + avg]
        assert 32768 <= base < 65536
        for delta in range(-8, 8):
            mantissa, e_k = recon.snr_mantissa(avg, delta)
            assert e_k == exponent and mantissa < 1 << 20
            value = mantissa / 2 ** 17
            low = value if low is None else min(low, value)
            high = value if high is None else max(high, value)
            expected = 10 ** ((22 + avg / 4 + delta) / 20) / 2 ** exponent
            assert abs(value / expected - 1) < 2 ** -15
            for part in (32767, -32768, -32767):
                _, saturated = recon.scale_value(part, mantissa)
                assert not saturated
    assert 0.398 <= low < 0.40
    assert 4.4 < high < 4.48
    # the two cases of the design review, 24.0 dB + 7 dB and 30.25 dB - 8 dB
    assert abs(recon.snr_mantissa(8, 7)[0] / 2 ** 17 - 4.44) < 0.01
    assert abs(recon.snr_mantissa(33, -8)[0] / 2 ** 17 - 0.405) < 0.005


def test_stack_word_layout():
    column = [(a * 1000 - 3000, -a * 7 - 1) for a in range(8)]
    word = recon.pack_word(column, 1)
    assert word & 0xFFFF == 1000 and (word >> 16) & 0xFFFF == (-29) & 0xFFFF
    assert (word >> 96) & 0xFFFF == 4000
    stack = recon.Stack()
    stack.write_column(3, 77, column)
    assert stack.banks[3][154] == recon.pack_word(column, 0)
    assert stack.banks[3][155] == word
    assert stack.read_column(3, 77) == column


# Report format and checks

def random_report(rng, station, nc, sounding, groups, avg_range=(20, 61), delta_range=(-3, 4)):
    return report.Report(
        station, nc, sounding,
        [int(v) for v in rng.integers(*avg_range, nc)],
        [random_angles(rng, nc) for _ in range(groups)],
        [[int(v) for v in rng.integers(*delta_range, nc)] for _ in range(groups)])


def test_report_lengths():
    assert [report.angle_pairs(nc) for nc in (1, 2, 3, 4)] == [7, 13, 18, 22]
    assert report.body_beats(4, 128) == 737
    assert report.body_bits(2, 1) == 16 + 16 * 13 + 8


def test_report_round_trip():
    rng = np.random.default_rng(41)
    for nc, groups in ((1, 1), (2, 7), (4, 128)):
        original = random_report(rng, 5, nc, 200, groups, (-128, 128), (-8, 8))
        beats = report.encode(original)
        assert len(beats) == 1 + report.body_beats(nc, groups)
        assert [tlast for _, tlast in beats] == [False] * (len(beats) - 1) + [True]
        assert beats[0][0] == 5 | ((nc - 1) << 3) | (200 << 8)
        decoded = report.decode_body(5, nc, 200, groups, [tdata for tdata, _ in beats[1:]])
        assert decoded.avg_snr == original.avg_snr
        assert decoded.angles == original.angles
        assert decoded.delta_snr == original.delta_snr


def test_body_bits_are_lsb_first_in_standard_order():
    angles = [[([1, 0, 0, 0, 0, 0, 0], [0] * 7)]]
    single = report.Report(0, 1, 0, [-1], angles, [[-8]])
    value, length = report.body_string(single)
    assert length == 8 + 16 * 7 + 4
    assert value & 0xFF == 0xFF
    assert (value >> 8) & 0x1FF == 1
    assert value >> (8 + 16 * 7) == 0x8


def run_ingest(sizes, sounding, beats):
    accepted = []
    ingest = report.Ingest(report.Sizes(sizes), sounding, accepted.append)
    for tdata, tlast in beats:
        ingest.beat(tdata, tlast)
    return ingest, accepted


def test_ingest_checks_and_error_codes():
    rng = np.random.default_rng(43)
    sizes = report.Sizes.encode([2, 1], 3)
    good0 = report.encode(random_report(rng, 0, 2, 9, 3))
    good1 = report.encode(random_report(rng, 1, 1, 9, 3))

    ingest, accepted = run_ingest(sizes, 9, good1 + good0)
    assert ingest.complete and ingest.error == 0 and [r.station for r in accepted] == [1, 0]

    stale = report.encode(random_report(rng, 0, 2, 8, 3))
    ingest, accepted = run_ingest(sizes, 9, stale + good0 + good1)
    assert ingest.complete and ingest.discarded_reports == 1 and len(accepted) == 2

    out_of_range = report.encode(random_report(rng, 2, 1, 9, 3))
    assert run_ingest(sizes, 9, good0 + out_of_range + good1)[0].error == 1
    assert run_ingest(sizes, 9, good0 + good0 + good1)[0].error == 2
    wrong_nc = report.encode(random_report(rng, 1, 2, 9, 3))
    ingest, accepted = run_ingest(sizes, 9, good0 + wrong_nc + good1)
    assert ingest.error == 3 and not ingest.complete and len(accepted) == 1

    early = good1[:-2] + [(good1[-2][0], True)]
    assert run_ingest(sizes, 9, good0 + early)[0].error == 4
    late = good1[:-1] + [(good1[-1][0], False), (0, True)]
    assert run_ingest(sizes, 9, good0 + late)[0].error == 4
    header_only = [(good1[0][0], True)]
    assert run_ingest(sizes, 9, good0 + header_only + good1)[0].error == 4

    # the first failing check decides: a stale header with a bad station is no error
    stale_bad = [(report.header_word(7, 4, 8), False), (0, True)]
    ingest, _ = run_ingest(sizes, 9, stale_bad + good0 + good1)
    assert ingest.complete and ingest.error == 0

    # after an error every later report is discarded, good ones included
    ingest, accepted = run_ingest(sizes, 9, good0 + good0 + good1)
    assert len(accepted) == 1 and not ingest.complete

    assert not report.Sizes(report.Sizes.encode([4, 4, 1], 1)).valid()
    assert not report.Sizes(0).valid()
    assert report.Sizes(0x00000001).valid()


# Whole block

import txbf_model


def sounding_beats(rng, ncs, groups, sounding, order=None, avg_range=(20, 61), delta_range=(-3, 4)):
    reports = [random_report(rng, s, nc, sounding, groups, avg_range, delta_range)
               for s, nc in enumerate(ncs)]
    order = order or range(len(ncs))
    return [beat for s in order for beat in report.encode(reports[s])]


def test_block_output_format():
    rng = np.random.default_rng(51)
    ncs, groups = [2, 1], 3
    beats = sounding_beats(rng, ncs, groups, 4)
    result = txbf_model.run_sounding(report.Sizes.encode(ncs, groups), 8192, (4 << 8) | 1, beats)
    assert result.done and result.error == 0
    assert [(tuser >> 3, tuser & 7, tlast) for _, tlast, tuser in result.pc_beats] == [
        (g, k, k == 2) for g in range(groups) for k in range(3)]
    for tdata, _, _ in result.pc_beats:
        weights = arith.unpack_weights(tdata)
        norm = math.sqrt(sum(re * re + im * im for re, im in weights)) / 2048
        assert abs(norm - 1) < 2 ** -8


def test_block_matches_float_reference_per_group():
    # The block path (reports, reconstructor, stack, compute) against float64
    # on the stack values it wrote, for a well-conditioned two-stream sounding.
    rng = np.random.default_rng(52)
    ncs, groups = [1, 1], 16
    sizes = report.Sizes.encode(ncs, groups)
    beats = sounding_beats(rng, ncs, groups, 7)
    block = txbf_model.Block(sizes, 8192, (7 << 8) | 1)
    assert block.ingest(beats)
    block.compute()
    checked = 0
    for g in range(groups):
        S = [block.stack.read_column(k, g) for k in range(2)]
        reference, condition = float_precoder(S, 8192, block.stream_exponents[:2])
        if condition > WELL_CONDITIONED:
            continue
        for k in range(2):
            tdata = block.result.pc_beats[2 * g + k][0]
            model = to_complex(arith.unpack_weights(tdata), 2048)
            assert np.max(np.abs(model - reference[:, k])) * 2048 <= FLOAT_TOLERANCE_LSB
        checked += 1
    assert checked >= 8


def test_invalid_sizes_give_error_5():
    for sizes in (0, report.Sizes.encode([4, 4, 1], 2), 9):
        result = txbf_model.run_sounding(sizes, 0, 1, [])
        assert result.error == 5 and not result.done and not result.pc_beats


def test_reverse_station_order_gives_the_same_output():
    # DR-7
    rng = np.random.default_rng(53)
    ncs, groups = [2, 2, 1], 5
    reports = [random_report(rng, s, nc, 3, groups) for s, nc in enumerate(ncs)]
    sizes = report.Sizes.encode(ncs, groups)
    forward = txbf_model.run_sounding(sizes, 8192, (3 << 8) | 1,
                                      [b for r in reports for b in report.encode(r)])
    backward = txbf_model.run_sounding(sizes, 8192, (3 << 8) | 1,
                                       [b for r in reversed(reports) for b in report.encode(r)])
    assert forward.done and backward.done
    assert forward.pc_beats == backward.pc_beats


def decode_body_wrong_order(station, nc, sounding, groups, body_words):
    """The parse order of DR-1: each group's delta SNR right after its angles."""
    value = 0
    for n, word in enumerate(body_words):
        value |= word << (64 * n)
    reader = report.BitReader(value)
    avg_snr = [report.to_signed(reader.get(8), 8) for _ in range(nc)]
    angles = []
    deltas = []
    for _ in range(groups):
        angles.append([([reader.get(9) for _ in range(8 - i)], [reader.get(7) for _ in range(8 - i)])
                       for i in range(1, nc + 1)])
        deltas.append([report.to_signed(reader.get(4), 4) for _ in range(nc)])
    assert reader.position == report.body_bits(nc, groups)
    return report.Report(station, nc, sounding, avg_snr, angles, deltas)


def test_wrong_delta_snr_order_changes_the_output(monkeypatch):
    # DR-1: the same body length, no error, and different weights from group 1 on
    rng = np.random.default_rng(54)
    ncs, groups = [4, 4], 6
    sizes = report.Sizes.encode(ncs, groups)
    beats = sounding_beats(rng, ncs, groups, 2, delta_range=(-8, 8))
    right = txbf_model.run_sounding(sizes, 8192, (2 << 8) | 1, beats)
    monkeypatch.setattr(report, "decode_body", decode_body_wrong_order)
    wrong = txbf_model.run_sounding(sizes, 8192, (2 << 8) | 1, beats)
    assert right.done and wrong.done and wrong.error == 0
    assert len(right.pc_beats) == len(wrong.pc_beats)
    differing_groups = {tuser >> 3 for (a, _, tuser), (b, _, _) in zip(right.pc_beats, wrong.pc_beats)
                        if a != b}
    assert differing_groups >= set(range(1, groups))


def test_zero_load_on_a_rank_deficient_channel():
    # DR-6: r = 0 takes the identity rotation and sets the saturation status
    rng = np.random.default_rng(55)
    groups = 4
    first = random_report(rng, 0, 2, 6, groups)
    second = report.Report(1, 2, 6, first.avg_snr, first.angles, first.delta_snr)
    beats = report.encode(first) + report.encode(second)
    result = txbf_model.run_sounding(report.Sizes.encode([2, 2], groups), 0, (6 << 8) | 1, beats)
    assert result.done and result.saturation
    assert result.identity_rotations >= 6 * groups
    assert "QR update" in result.saturation_sources
    assert len(result.pc_beats) == 4 * groups


def test_stale_report_is_discarded_without_error():
    rng = np.random.default_rng(56)
    ncs, groups = [1, 1], 2
    sizes = report.Sizes.encode(ncs, groups)
    good = sounding_beats(rng, ncs, groups, 12)
    stale = report.encode(random_report(rng, 0, 1, 11, groups))
    plain = txbf_model.run_sounding(sizes, 8192, (12 << 8) | 1, good)
    with_stale = txbf_model.run_sounding(sizes, 8192, (12 << 8) | 1, stale + good)
    assert with_stale.done and with_stale.error == 0 and with_stale.discarded_reports == 1
    assert with_stale.pc_beats == plain.pc_beats


def test_error_stops_the_sounding():
    rng = np.random.default_rng(57)
    ncs, groups = [1, 1], 2
    sizes = report.Sizes.encode(ncs, groups)
    first = report.encode(random_report(rng, 0, 1, 5, groups))
    second = report.encode(random_report(rng, 1, 1, 5, groups))
    result = txbf_model.run_sounding(sizes, 8192, (5 << 8) | 1, first + first + second)
    assert result.error == 2 and not result.done and not result.pc_beats


# Committed test cases

import gen_cases

CASES = pathlib.Path(__file__).resolve().parent / "cases"
REQUIRED_CASES = {
    "workload", "sizes_k1", "sizes_k3", "sizes_k5", "sizes_k8_rev", "sizes_k8_g1", "snr_extremes",
    "lambda0_rank_deficient", "ill_conditioned", "malformed_then_good_a", "malformed_then_good_b",
    "length_error", "repeated_station", "stale_report",
}


@pytest.fixture(scope="module")
def generated():
    return {case.name: case.run() for case in gen_cases.all_cases()}


def test_cases_are_current(generated):
    assert REQUIRED_CASES <= set(generated)
    for name, case in generated.items():
        for file_name, text in case.files().items():
            path = CASES / name / file_name
            assert path.exists(), f"{path} missing"
            assert path.read_text() == text, f"{path} differs from model/gen_cases.py"


def test_case_files_fit_the_bench(generated):
    for name in generated:
        cfg, fb_beats = txbf_model.read_case(CASES / name)
        pc_lines = (CASES / name / "pc.hex").read_text().split()
        assert len(cfg) == 8 and cfg[7] == 0
        assert cfg[3] == len(fb_beats) < gen_cases.MAX_FB_LINES
        assert cfg[4] == len(pc_lines) < gen_cases.MAX_PC_LINES
        assert cfg[2] & 0xFF == 1
        assert all(len(line) == 51 for line in pc_lines)
        assert all(len(line) == 17 for line in (CASES / name / "fb.hex").read_text().split())


def test_case_outcomes(generated):
    expected_errors = {"malformed_then_good_a": 3, "length_error": 4, "length_error_late": 4,
                       "repeated_station": 2}
    for name, case in generated.items():
        result = case.result
        assert result.error == expected_errors.get(name, 0), name
        assert result.done == (name not in expected_errors), name
        assert "scaling" not in result.saturation_sources, name
        assert result.saturation == (name == "lambda0_rank_deficient"), name
    assert generated["sizes_k8_rev"].reverse and generated["sizes_k5"].reverse
    assert generated["stale_report"].result.discarded_reports == 1


def test_snr_extremes_case_covers_the_ends():
    # DR-1 and DR-2: both ends of both codes, and distinct delta SNRs per group
    case = gen_cases.snr_extremes(0x17)
    decoded = []
    ingest = report.Ingest(report.Sizes(case.sizes), case.sounding, decoded.append)
    for tdata, tlast in case.beats:
        ingest.beat(tdata, tlast)
    assert ingest.complete
    averages = {code for item in decoded for code in item.avg_snr}
    assert {-128, 127, 8, 33} <= averages
    for item in decoded:
        for c in range(4):
            codes = {deltas[c] for deltas in item.delta_snr}
            assert {-8, 7} <= codes
        for g in range(1, item.groups):
            assert len(set(item.delta_snr[g])) == 4
            assert item.delta_snr[g] != item.delta_snr[g - 1]
    # the mantissa extremes of the design review occur in this case
    pairs = {(item.avg_snr[c], deltas[c]) for item in decoded for deltas in item.delta_snr for c in range(4)}
    assert (8, 7) in pairs and (33, -8) in pairs


def test_ill_conditioned_case(generated):
    # DR-6: a condition number near 400 with a stream of e_k = 8; the case
    # records whether the saturation status is set (it is not).
    case = gen_cases.ill_conditioned(0x19)
    assert 300 < float(np.median(case.conditions)) < 500
    assert recon.stream_exponent(120) == 8
    cfg, _ = txbf_model.read_case(CASES / "ill_conditioned")
    assert (cfg[5] >> 8) & 1 == int(generated["ill_conditioned"].result.saturation) == 0


def test_lambda0_case(generated):
    result = generated["lambda0_rank_deficient"].result
    assert result.saturation and result.identity_rotations > 0
    cfg, _ = txbf_model.read_case(CASES / "lambda0_rank_deficient")
    assert cfg[1] == 0 and (cfg[5] >> 8) & 1 == 1


def test_case_check_command(tmp_path, monkeypatch, capsys):
    monkeypatch.setattr(sys, "argv", ["txbf_model.py", str(CASES / "sizes_k5"), "--check"])
    assert txbf_model.main() == 0

    # the same check fails on a case whose expected output was altered
    broken = tmp_path / "sizes_k5"
    broken.mkdir()
    for name in ("cfg.hex", "fb.hex"):
        (broken / name).write_text((CASES / "sizes_k5" / name).read_text())
    lines = (CASES / "sizes_k5" / "pc.hex").read_text().split()
    lines[3] = lines[3][:-1] + ("0" if lines[3][-1] != "0" else "1")
    (broken / "pc.hex").write_text("".join(line + "\n" for line in lines))
    monkeypatch.setattr(sys, "argv", ["txbf_model.py", str(broken), "--check"])
    assert txbf_model.main() == 1
    assert "1 beats differ" in capsys.readouterr().err
