"""Bit-exact arithmetic of the coefficient unit, the lanes, the QR update, the solve and the output."""

from tables import seed_h, seed_y0

ACCUMULATOR_BITS = 40
OPERAND_BITS = 18
Y_MAX = (1 << 17) - 1


# Integer primitives

def rnd(value, shift):
    if shift < 1:
        raise ValueError(f"rounding shift {shift} below 1")
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def msb(value):
    if value <= 0:
        raise ValueError("msb of a value that is not positive")
    return value.bit_length() - 1


def part_bound(values):
    """Largest of v and -v-1 over the real and imaginary parts of complex values."""
    bound = 0
    for re, im in values:
        for part in (re, im):
            bound = max(bound, part if part >= 0 else -part - 1)
    return bound


def check_width(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{name} = {value} does not fit {bits} bits")


# Complex values are (re, im) tuples of ints

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cconj(a):
    return (a[0], -a[1])


def cscale(a, real):
    return (a[0] * real, a[1] * real)


def crnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def csat(a, bits):
    re, re_sat = sat(a[0], bits)
    im, im_sat = sat(a[1], bits)
    return (re, im), re_sat or im_sat


def cshift(a, shift):
    return (a[0] << shift, a[1] << shift)


# Lane operations

def lane_accumulate(products, preload=(0, 0)):
    """Sum of complex products a*b with 18-bit operands into the 40-bit accumulator."""
    re, im = preload
    check_width(re, ACCUMULATOR_BITS, "accumulator")
    check_width(im, ACCUMULATOR_BITS, "accumulator")
    for a, b in products:
        for part in (*a, *b):
            check_width(part, OPERAND_BITS, "lane operand")
        product = cmul(a, b)
        re += product[0]
        im += product[1]
        check_width(re, ACCUMULATOR_BITS, "accumulator")
        check_width(im, ACCUMULATOR_BITS, "accumulator")
    return (re, im)


def lane_result(accumulator, shift, bits=OPERAND_BITS):
    """One rounding and saturation at the end of a lane operation."""
    return csat(crnd(accumulator, shift), bits)


def lane_op(products, shift, preload=(0, 0), bits=OPERAND_BITS):
    return lane_result(lane_accumulate(products, preload), shift, bits)


# Coefficient unit

def coef(p):
    """Inverse square root: 1/sqrt(p) = y 2^(k-35). Returns (y, k, saturated)."""
    if not 0 <= p < (1 << 38):
        raise ValueError(f"coef input {p} outside [0, 2^38)")
    if p == 0:
        return Y_MAX, 18, True

    k = (38 - p.bit_length()) // 2
    q = p << (2 * k)
    mq = q >> 20
    i = q >> 31
    newton = 3 * seed_y0(i) * (1 << 17) - mq * seed_h(i)
    y = min(Y_MAX, rnd(newton, 18))
    return y, k, False


def coef_mq(p):
    """The normalised input mq that the rotation reuses for r."""
    k = (38 - p.bit_length()) // 2
    return (p << (2 * k)) >> 20


class Rotation:
    __slots__ = ("c", "s", "r", "inv_y", "inv_e", "saturated", "identity")

    def __init__(self, c, s, r, inv_y, inv_e, saturated, identity):
        self.c = c
        self.s = s
        self.r = r
        self.inv_y = inv_y
        self.inv_e = inv_e
        self.saturated = saturated
        self.identity = identity


def rotation(r_jj, x_j):
    """Givens rotation of the real diagonal r_jj against the complex row entry x_j."""
    check_width(r_jj, OPERAND_BITS, "R_jj")
    check_width(x_j[0], OPERAND_BITS, "x_j")
    check_width(x_j[1], OPERAND_BITS, "x_j")
    p = r_jj * r_jj + x_j[0] * x_j[0] + x_j[1] * x_j[1]
    y, k, coef_saturated = coef(p)

    # r = 0 takes the identity so that a zero pivot never wipes the row
    if p == 0:
        return Rotation(1 << 16, (0, 0), 0, y, k - 6, True, True)

    c, c_sat = sat(rnd(r_jj * y, 19 - k), 18)
    s, s_sat = csat(crnd(cscale(x_j, y), 19 - k), 18)
    r, r_sat = sat(rnd(coef_mq(p) * y, 15 + k), 18)
    saturated = coef_saturated or c_sat or s_sat or r_sat
    return Rotation(c, s, r, y, k - 6, saturated, False)


# Diagonal load

def diagonal_load(sigma, stream_exponent):
    """sigma_k = sigma 2^-e_k in the format of R, so that sigma_k^2 = lambda_k."""
    if stream_exponent > 1:
        return sat(rnd(sigma, stream_exponent - 1), 18)
    return sat(sigma << (1 - stream_exponent), 18)


# QR update

def rotate_pair(rot, r_jl, x_l):
    """New R_jl and x_l from one rotation, both lane operations with 16-bit rounding."""
    c = (rot.c, 0)
    r_new, r_sat = lane_op([(c, r_jl), (cconj(rot.s), x_l)], 16)
    minus_s = (-rot.s[0], -rot.s[1])
    x_new, x_sat = lane_op([(c, x_l), (minus_s, r_jl)], 16)
    return r_new, x_new, r_sat or x_sat


def qr_update(S, sigma_k, streams):
    """Rotate the eight antenna rows of one group into R.

    S[l][a] is the stack value of stream l at antenna a. Returns R (upper
    triangle, R[j][j] real as (v, 0)), the inverse diagonals as (y, e) per j,
    the saturation flag and the number of identity rotations.
    """
    K = streams
    R = [[(0, 0)] * K for _ in range(K)]
    for j in range(K):
        R[j][j] = (sigma_k[j], 0)
    inverse = [None] * K
    saturated = False
    identities = 0

    for a in range(8):
        x = [cshift(S[l][a], 1) for l in range(K)]
        for j in range(K):
            rot = rotation(R[j][j][0], x[j])
            saturated |= rot.saturated
            identities += rot.identity
            for l in range(j + 1, K):
                R[j][l], x[l], pair_sat = rotate_pair(rot, R[j][l], x[l])
                saturated |= pair_sat
            R[j][j] = (rot.r, 0)
            x[j] = (0, 0)
            inverse[j] = (rot.inv_y, rot.inv_e)
    return R, inverse, saturated, identities


# Solve

def block_normalise(values):
    """Common shift of a column's values so that the largest part has its msb at 15.

    Returns the new values and the change of the block exponent.
    """
    bound = part_bound(values)
    if bound == 0:
        return list(values), 0
    top = msb(bound)
    if top < 15:
        shift = 15 - top
        return [cshift(v, shift) for v in values], -shift
    if top == 16:
        return [crnd(v, 1) for v in values], 1
    return list(values), 0


def forward_substitution(R, inverse, k, exponent):
    """R^H z = e_k with z in units of 2^(exponent-12)."""
    K = len(R)
    z = [(0, 0)] * K
    saturated = False

    d_k, e_k = inverse[k]
    z[k], z_sat = csat((rnd(d_k, exponent + 4 - e_k), 0), 18)
    saturated |= z_sat

    for j in range(k + 1, K):
        d_j, e_j = inverse[j]
        negated = lane_accumulate([(cconj(R[i][j]), z[i]) for i in range(k, j)])
        t_j, t_sat = lane_result((-negated[0], -negated[1]), 13 - e_j)
        z[j], z_sat = lane_op([(t_j, (d_j, 0))], 16)
        saturated |= t_sat or z_sat
    return z, saturated


def back_substitution(R, inverse, z, emax):
    """R y = z with y in units of 2^(Ez + emax + 3)."""
    K = len(R)
    y = [(0, 0)] * K
    saturated = False

    for j in range(K - 1, -1, -1):
        d_j, e_j = inverse[j]
        if emax > 10:
            preload = crnd(z[j], emax - 10)
        else:
            preload = cshift(z[j], 10 - emax)
        products = [((-R[j][i][0], -R[j][i][1]), y[i]) for i in range(j + 1, K)]
        accumulator = lane_accumulate(products, preload)
        t_j, t_sat = lane_result(accumulator, 13 - e_j)
        y[j], y_sat = lane_op([(t_j, (d_j, 0))], 16)
        saturated |= t_sat or y_sat
    return y, saturated


def forward_column_exponent(exponents, k):
    """ef = min(emax_k, e_k + 2), the exponent of z before normalisation."""
    return min(max(exponents[k:]), exponents[k] + 2)


def solve_column(R, inverse, k):
    """(R^H R) y = e_k by forward and back substitution, each normalised.

    Returns y, its block exponent in powers of two, and the saturation flag.
    """
    exponents = [e for _, e in inverse]
    emax = max(exponents)
    forward_exponent = forward_column_exponent(exponents, k)

    z, forward_sat = forward_substitution(R, inverse, k, forward_exponent)
    z, z_shift = block_normalise(z)
    z_exponent = forward_exponent - 12 + z_shift

    y, back_sat = back_substitution(R, inverse, z, emax)
    y, y_shift = block_normalise(y)
    y_exponent = z_exponent + emax + 3 + y_shift
    return y, y_exponent, forward_sat or back_sat


def product_shift(sums):
    """sw = msb(M) - 15 for the largest part M of the column's sums (0 for M = 0)."""
    bound = part_bound(sums)
    return msb(bound) - 15 if bound else 0


def product(S, y, streams):
    """w = S^T y, column k of W before normalisation.

    The lanes hold the eight exact sums until the shift is known. The result
    needs no clamp, so a part outside 18 bits is a model error and raises.
    """
    sums = [lane_accumulate([(S[j][a], y[j]) for j in range(streams)]) for a in range(8)]
    shift = product_shift(sums)
    w = [crnd(total, shift) if shift >= 1 else total for total in sums]
    for w_a in w:
        check_width(w_a[0], OPERAND_BITS, "w")
        check_width(w_a[1], OPERAND_BITS, "w")
    return w


# Normalisation and output

def output(w):
    """Unit-norm weights in 12 bits with 11 fraction bits."""
    p = sum(re * re + im * im for re, im in w)
    y, k, saturated = coef(p)
    weights = []
    for w_a in w:
        o_a, o_sat = csat(crnd(cscale(w_a, y), 24 - k), 12)
        weights.append(o_a)
        saturated |= o_sat
    return weights, saturated


def pack_weights(weights):
    """pc_tdata: weight a in bits 24a+23:24a, I in the low 12 bits."""
    tdata = 0
    for a, (re, im) in enumerate(weights):
        tdata |= ((re & 0xFFF) | ((im & 0xFFF) << 12)) << (24 * a)
    return tdata


def unpack_weights(tdata):
    def signed12(value):
        return value - 4096 if value & 0x800 else value
    weights = []
    for a in range(8):
        word = (tdata >> (24 * a)) & 0xFFFFFF
        weights.append((signed12(word & 0xFFF), signed12(word >> 12)))
    return weights
