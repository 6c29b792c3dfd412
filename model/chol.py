"""Cholesky solver: bit-exact model of trs_chol.

Running this file as a script writes the seed table module
rtl/trs_chol_seed.sv to standard output.
"""

import math
import sys

PART_BITS = 23
ACC_BITS = 48
TAP_BITS = 16
FRACTION = 20

# MIN_LOAD, Q1.15 0x0020, in Q2.20
MIN_PIVOT = 0x0020 << 5
MAX_PIVOT = (1 << 22) - 1

SEED_BITS = 12
SEED_INDEX_BITS = 8
ONE = 1 << FRACTION

NORMAL = 0
CONJ_B = 1
CONJ_A = 2

# first word of each column in its register file, rows counted from the diagonal
COLUMN_BASE = [0, 0, 10, 9, 18, 16, 24, 21, 28, 24]


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def address(row, col):
    """Register file (column parity) and word of entry (row, col)."""
    return col & 1, COLUMN_BASE[col] + row - col


# seed table

def seed_interval(index):
    """Range [low, high) of the normalized pivot M (Q2.20) that reads entry index."""
    step = index & 0x7F
    if index >> 7:
        low = (1 << 21) + (step << 14)
        return low, low + (1 << 14)
    low = (1 << 20) + (step << 13)
    return low, low + (1 << 13)


def newton_error(seed, value):
    relative = seed / (1 << SEED_BITS) * math.sqrt(value / ONE) - 1.0
    return abs(1.5 * relative * relative + 0.5 * relative ** 3)


def seed_entry(index):
    low, high = seed_interval(index)
    upper = 1.0 / math.sqrt(low / ONE)
    lower = 1.0 / math.sqrt(high / ONE)
    centre = round(2.0 * upper * lower / (upper + lower) * (1 << SEED_BITS))
    best = None
    for seed in range(centre - 2, centre + 3):
        error = max(newton_error(seed, low), newton_error(seed, high))
        if best is None or error < best[0]:
            best = (error, seed)
    return best[1]


def seed_table():
    table = [seed_entry(index) for index in range(1 << SEED_INDEX_BITS)]
    for index, seed in enumerate(table):
        low, high = seed_interval(index)
        assert (1 << (SEED_BITS - 1)) <= seed < (1 << SEED_BITS)
        # the Newton step keeps only 38 bits of M * seed^2 - 1
        for value in (low, high - 1):
            assert abs(value * seed * seed - (1 << 44)) < (1 << 37)
    return table


SEED = seed_table()


# reciprocal square root

def seed_index(normalized):
    if normalized >> 21:
        return 0x80 | ((normalized >> 14) & 0x7F)
    return (normalized >> 13) & 0x7F


def clamp_pivot(pivot):
    """Clamped pivot and whether the clamp acted."""
    if pivot < MIN_PIVOT:
        return MIN_PIVOT, True
    return min(pivot, MAX_PIVOT), False


def rsqrt(pivot):
    """Mantissa Q1.23 and exponent of 1/sqrt of a clamped pivot (Q2.20)."""
    shift = 0
    while (pivot << shift) < (1 << 20):
        shift += 2
    normalized = pivot << shift
    seed = SEED[seed_index(normalized)]
    square = seed * seed
    product = normalized * square
    error = wrap(product >> 18, 20)
    step = seed * error
    mantissa = (seed << 11) - ((step + (1 << 15)) >> 16)
    return mantissa, shift >> 1


def diagonal_word(mantissa, exponent):
    return (mantissa << 22) | exponent


# datapath

def multiply(a, b, mode):
    ar, ai = a
    br, bi = b
    if mode == NORMAL:
        return ar * br - ai * bi, ar * bi + ai * br
    if mode == CONJ_B:
        return ar * br + ai * bi, ai * br - ar * bi
    return ar * br + ai * bi, ar * bi - ai * br


def job(first, terms):
    """Rounded inner-product result: first - sum of a * b over terms, in Q2.20.

    first enters through the multiplier as -1 times itself, and the result is
    the difference of the running 48-bit accumulator over the job.
    """
    total_re, total_im = multiply((-ONE, 0), first, NORMAL)
    for a, b, mode in terms:
        re, im = multiply(a, b, mode)
        total_re += re
        total_im += im
    re = wrap(-total_re + (1 << 19), ACC_BITS) >> FRACTION
    im = wrap(-total_im + (1 << 19), ACC_BITS) >> FRACTION
    return re, im


def scale(numerator, mantissa, exponent):
    result = []
    for part in numerator:
        part = saturate(part, PART_BITS)
        shifted = (part * mantissa << exponent) + (1 << 22)
        result.append(saturate(shifted >> 23, PART_BITS))
    return tuple(result)


def tap(part):
    return saturate((part + 64) >> 7, TAP_BITS)


# solver

def entry(value):
    return wrap(value[0], PART_BITS), wrap(value[1], PART_BITS)


def factor(matrix, size):
    """Lower factor L (off-diagonal), reciprocal diagonal (mantissa, exponent) and clamps."""
    lower = {}
    recip = []
    clamps = 0
    for j in range(size):
        pivot, _ = job(entry(matrix[(j, j)]),
                       [(lower[(j, k)], lower[(j, k)], CONJ_B) for k in range(j)])
        pivot, clamped = clamp_pivot(pivot)
        clamps += clamped
        mantissa, exponent = rsqrt(pivot)
        recip.append((mantissa, exponent))
        for i in range(j + 1, size):
            numerator = job(entry(matrix[(i, j)]),
                            [(lower[(i, k)], lower[(j, k)], CONJ_B) for k in range(j)])
            lower[(i, j)] = scale(numerator, mantissa, exponent)
    return lower, recip, clamps


def substitute(lower, recip, size, rhs):
    vector = [entry(value) for value in rhs]
    for i in range(size):
        numerator = job(vector[i], [(lower[(i, k)], vector[k], NORMAL) for k in range(i)])
        vector[i] = scale(numerator, *recip[i])
    for i in reversed(range(size)):
        numerator = job(vector[i], [(lower[(k, i)], vector[k], CONJ_A) for k in range(size - 1, i, -1)])
        vector[i] = scale(numerator, *recip[i])
    return [(tap(re), tap(im)) for re, im in vector]


def solve(matrix, size, rhs_list):
    lower, recip, clamps = factor(matrix, size)
    taps = [substitute(lower, recip, size, rhs) for rhs in rhs_list]
    return taps, clamps


def pack_pair(even, odd):
    word = 0
    for shift, (re, im) in ((0, even), (32, odd)):
        word |= ((re & 0xFFFF) << (shift + 16)) | ((im & 0xFFFF) << shift)
    return word


# seed table module

def seed_module():
    lines = [
        "// generated by model/chol.py from its seed table, do not edit",
        "module trs_chol_seed (",
        "  input  logic [7:0]  index,",
        "  output logic [11:0] seed",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for index, seed in enumerate(SEED):
        lines.append(f"      8'd{index}: seed = 12'd{seed};")
    lines += [
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.stdout.write(seed_module())
