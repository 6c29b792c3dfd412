import numpy as np

ANTENNAS = 4
SAMPLE_BITS = 12
LANE_BITS = 36
WORD_BITS = 32

# accumulator and history word map
WORD_FREQ = 0
WORD_TIME = 32
WORD_RE_POWER = 48
WORD_RB_POWER = 52
ACC_WORDS = 56

# symbol pairs (later, earlier) in pair_class order
PAIRS = [(1, 0), (2, 1), (3, 2), (2, 0), (3, 1), (3, 0)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def rb_average(first, second, third):
    total = wrap(first + second + third, 14)
    return (total * 10923 + 16384) >> 15


def product(x, y):
    xi, xq = x
    yi, yq = y
    return xi * yi + xq * yq, xq * yi - xi * yq


def acc_word(value):
    return wrap((value + 8) >> 4, WORD_BITS)


def fold(history, burst, alpha, first):
    if first:
        return burst
    return wrap(history + ((alpha * (burst - history) + 128) >> 8), WORD_BITS)


# front-end words

def unpack_word(data):
    values = []
    for antenna in range(ANTENNAS):
        field = (data >> (24 * antenna)) & 0xFFFFFF
        values.append((wrap(field >> 12, 12), wrap(field, 12)))
    return values


def pack_word(values):
    data = 0
    for antenna, (i, q) in enumerate(values):
        data |= (((i & 0xFFF) << 12) | (q & 0xFFF)) << (24 * antenna)
    return data


def words_to_array(words):
    out = np.zeros((len(words), ANTENNAS, 2), dtype=np.int64)
    for n, data in enumerate(words):
        for antenna in range(ANTENNAS):
            field = (data >> (24 * antenna)) & 0xFFFFFF
            out[n, antenna, 0] = wrap(field >> 12, 12)
            out[n, antenna, 1] = wrap(field, 12)
    return out


# symbol sums, vectorized over REs and antennas

def rb_averages(res):
    num_rb = res.shape[0] // 3
    total = res[:3 * num_rb].reshape(num_rb, 3, ANTENNAS, 2).sum(axis=1)
    return (total * 10923 + 16384) >> 15


def product_sum(x, y):
    re = (x[..., 0] * y[..., 0] + x[..., 1] * y[..., 1]).sum(axis=0)
    im = (x[..., 1] * y[..., 0] - x[..., 0] * y[..., 1]).sum(axis=0)
    return re, im


def power_sum(x):
    return (x[..., 0] * x[..., 0] + x[..., 1] * x[..., 1]).sum(axis=0)


# exact lane sums of one symbol, 48 flush words and 8 powers
def symbol_flush(res, averages, stored, pos, num_lags, pair_class, pair_valid):
    flush = [(0, 0)] * 48
    n_re = res.shape[0]
    for lag in range(1, num_lags + 1):
        if lag >= n_re:
            continue
        re, im = product_sum(res[lag:], res[:-lag])
        for antenna in range(ANTENNAS):
            flush[WORD_FREQ + 4 * (lag - 1) + antenna] = (int(re[antenna]), int(im[antenna]))

    time_re = [[0] * ANTENNAS for _ in range(4)]
    time_im = [[0] * ANTENNAS for _ in range(4)]
    for index, (later, earlier) in enumerate(PAIRS):
        if later != pos or not pair_valid[index]:
            continue
        re, im = product_sum(averages, stored[earlier])
        cls = pair_class[index]
        for antenna in range(ANTENNAS):
            time_re[cls][antenna] += int(re[antenna])
            time_im[cls][antenna] += int(im[antenna])
    for cls in range(4):
        for antenna in range(ANTENNAS):
            flush[WORD_TIME + 4 * cls + antenna] = (time_re[cls][antenna], time_im[cls][antenna])

    powers = [int(v) for v in power_sum(res)] + [int(v) for v in power_sum(averages)]
    return flush, powers
