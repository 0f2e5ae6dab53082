"""Reconstructor: V from the angle codes, the SNR scaling pass and the stack word layout."""

from arith import csat, rnd, sat
from tables import snr_ea, snr_ma, tq_sin

ONE = 32767


def psi_cos_sin(code):
    return tq_sin(127 - code), tq_sin(code)


def phi_cos_sin(code):
    quadrant = code >> 7
    n = code & 0x7F
    if quadrant == 0:
        return tq_sin(127 - n), tq_sin(n)
    if quadrant == 1:
        return -tq_sin(n), tq_sin(127 - n)
    if quadrant == 2:
        return -tq_sin(127 - n), -tq_sin(n)
    return tq_sin(n), -tq_sin(127 - n)


def givens_rows(x_i, x_l, cos, sin):
    """Rows i and l of G(l,i)^T X, each part rounded by 15 and saturated to 16 bits."""
    new_i = (rnd(cos * x_i[0] - sin * x_l[0], 15), rnd(cos * x_i[1] - sin * x_l[1], 15))
    new_l = (rnd(sin * x_i[0] + cos * x_l[0], 15), rnd(sin * x_i[1] + cos * x_l[1], 15))
    new_i, sat_i = csat(new_i, 16)
    new_l, sat_l = csat(new_l, 16)
    return new_i, new_l, sat_i or sat_l


def phase_row(x_r, cos, sin):
    """exp(j phi) x_r, each part rounded by 15 and saturated to 16 bits."""
    product = (rnd(cos * x_r[0] - sin * x_r[1], 15), rnd(sin * x_r[0] + cos * x_r[1], 15))
    return csat(product, 16)


def reconstruct_group(nc, angle_set):
    """V (8 x nc) of one group from its angle codes.

    angle_set[i-1] = (phis, psis) for column i = 1 to nc, with phis the codes
    of phi(i,i) to phi(7,i) and psis those of psi(i+1,i) to psi(8,i).
    Returns V[row][column] as (re, im) and the saturation flag.
    """
    X = [[(ONE, 0) if row == column else (0, 0) for column in range(nc)] for row in range(8)]
    saturated = False

    # 1-based i and l as in the standard, rows i-1 and l-1 here
    for i in range(nc, 0, -1):
        phis, psis = angle_set[i - 1]
        columns = range(i - 1, nc)

        for l in range(8, i, -1):
            cos, sin = psi_cos_sin(psis[l - i - 1])
            for c in columns:
                X[i - 1][c], X[l - 1][c], step_sat = givens_rows(X[i - 1][c], X[l - 1][c], cos, sin)
                saturated |= step_sat

        for r in range(i, 8):
            cos, sin = phi_cos_sin(phis[r - i])
            for c in columns:
                X[r - 1][c], step_sat = phase_row(X[r - 1][c], cos, sin)
                saturated |= step_sat
    return X, saturated


# SNR scaling

def snr_index(avg_code):
    return 88 + avg_code


def stream_exponent(avg_code):
    return snr_ea(snr_index(avg_code))


def snr_mantissa(avg_code, delta_code):
    """m of one stream and group (20 bits, 17 fraction bits) and the stream exponent e_k."""
    s = snr_index(avg_code)
    u = s + 4 * delta_code
    exponent = snr_ea(s)
    shift = snr_ea(u) - exponent + 2
    if not 0 <= shift <= 4:
        raise ValueError(f"mantissa shift {shift} outside 0 to 4")
    mantissa = snr_ma(u) << shift
    if mantissa >= 1 << 20:
        raise OverflowError("SNR mantissa does not fit 20 bits")
    return mantissa, exponent


def scale_value(v, mantissa):
    """One part of the scaling pass, S = sat16(rnd(V m, 20))."""
    return sat(rnd(v * mantissa, 20), 16)


def scale_column(column, mantissa):
    saturated = False
    scaled = []
    for re, im in column:
        s_re, re_sat = scale_value(re, mantissa)
        s_im, im_sat = scale_value(im, mantissa)
        scaled.append((s_re, s_im))
        saturated |= re_sat or im_sat
    return scaled, saturated


# Stack words

def pack_word(column, half):
    """Antennas 4*half to 4*half+3 of one column, antenna a at bits 32(a mod 4), I low."""
    word = 0
    for i in range(4):
        re, im = column[4 * half + i]
        word |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * i)
    return word


def unpack_word(word):
    def signed16(value):
        return value - 65536 if value & 0x8000 else value
    return [(signed16((word >> (32 * i)) & 0xFFFF), signed16((word >> (32 * i + 16)) & 0xFFFF))
            for i in range(4)]


def word_address(group, half):
    return (group << 1) | half


class Stack:
    """Eight banks of 256 words of 128 bits."""

    def __init__(self):
        self.banks = [[0] * 256 for _ in range(8)]

    def write_column(self, bank, group, column):
        for half in (0, 1):
            self.banks[bank][word_address(group, half)] = pack_word(column, half)

    def read_column(self, bank, group):
        return (unpack_word(self.banks[bank][word_address(group, 0)])
                + unpack_word(self.banks[bank][word_address(group, 1)]))

    def scaling_pass(self, bank, groups, mantissas):
        """Read each word of a bank back and rewrite it scaled by its group's mantissa."""
        saturated = False
        for group in range(groups):
            column, column_sat = scale_column(self.read_column(bank, group), mantissas[group])
            self.write_column(bank, group, column)
            saturated |= column_sat

        # m below 4.48 and |V| at most 1 keep every stack write in range
        assert not saturated, f"stack write saturated in bank {bank}"
        return saturated
