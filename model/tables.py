"""Lookup tables of txbf: quarter-wave sine, SNR mantissa and exponent, 1/sqrt seed."""

import math
from decimal import Decimal, getcontext
from math import isqrt

TQ_SIZE = 128
SNR_U_MIN = -72
SNR_U_MAX = 243
SEED_I_MIN = 32
SEED_I_MAX = 127


def _round_checked(value):
    # Table entries come from floating point once, at import. Refuse any entry
    # that lies too close to a rounding tie for the float to decide it.
    low = math.floor(value)
    fraction = value - low
    if abs(fraction - 0.5) < 1e-6:
        raise ValueError(f"table entry {value!r} too close to a tie")
    return low + (1 if fraction > 0.5 else 0)


def _tq_entry(n):
    return _round_checked(32768.0 * math.sin((2 * n + 1) * math.pi / 512.0))


def _snr_entry(u):
    # 10^(u/80) = ma 2^(ea-15), ma in [2^15, 2^16)
    getcontext().prec = 50
    amplitude = Decimal(10) ** (Decimal(u) / Decimal(80))
    exponent = 0
    while amplitude >= 2:
        amplitude /= 2
        exponent += 1
    while amplitude < 1:
        amplitude *= 2
        exponent -= 1
    scaled = amplitude * 32768
    mantissa = int(scaled)
    fraction = scaled - mantissa
    if fraction == Decimal("0.5"):
        raise ValueError(f"SNR table tie at u = {u}")
    if fraction > Decimal("0.5"):
        mantissa += 1
    if mantissa == 65536:
        mantissa = 32768
        exponent += 1
    return mantissa, exponent


def _sqrt_rounded(numerator, denominator):
    # round(sqrt(numerator / denominator)), exact in integers
    root = isqrt(numerator // denominator)
    while (root + 1) * (root + 1) * denominator <= numerator:
        root += 1
    while root * root * denominator > numerator:
        root -= 1
    if 4 * numerator >= (2 * root + 1) ** 2 * denominator:
        root += 1
    return root


def _seed_entry(i):
    # y0 = round(2^16 / sqrt((i + 0.5) / 128)) = round(sqrt(2^40 / (2i + 1)))
    y0 = _sqrt_rounded(1 << 40, 2 * i + 1)
    cube = y0 ** 3
    h = (cube + (1 << 32)) >> 33
    return y0, h


TQ = [_tq_entry(n) for n in range(TQ_SIZE)]

SNR_MA = {}
SNR_EA = {}
for _u in range(SNR_U_MIN, SNR_U_MAX + 1):
    SNR_MA[_u], SNR_EA[_u] = _snr_entry(_u)

SEED_Y0 = {}
SEED_H = {}
for _i in range(SEED_I_MIN, SEED_I_MAX + 1):
    SEED_Y0[_i], SEED_H[_i] = _seed_entry(_i)


def tq_sin(n):
    return TQ[n]


def snr_ma(u):
    return SNR_MA[u]


def snr_ea(u):
    return SNR_EA[u]


def seed_y0(i):
    return SEED_Y0[i]


def seed_h(i):
    return SEED_H[i]
