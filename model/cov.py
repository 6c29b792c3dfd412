"""Covariance builder: bit-exact model of trs_cov."""

MIN_LOAD = 0x0020
FREQ_SIZE = 10
TIME_SIZE = 4
FREQ_PHASES = 4
TIME_TARGETS = 14

# Q1.15 to Q2.20
WIDEN = 5


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def load(est, cfg):
    return max(est["noise"] & 0xFFFF, cfg["noise_floor"] & 0xFFFF, MIN_LOAD)


def freq_entry(table, delay_code, distance):
    n = min(127, (delay_code * abs(distance)) >> 4)
    word = table[128 + n]
    re = signed(word >> 16, 16)
    im = signed(word, 16)
    if distance < 0:
        im = -im
    return re << WIDEN, im << WIDEN


def time_entry(table, doppler_code, separation):
    n = min(127, (doppler_code * abs(separation)) >> 3)
    return signed(table[n], 16) << WIDEN, 0


def build(est, cfg, table):
    delay_code = est["delay_code"]
    doppler_code = est["doppler_code"]
    diagonal = load(est, cfg) << WIDEN
    positions = cfg["trs_pos"]
    start = cfg["target_start"]

    freq_matrix = {}
    for i in range(FREQ_SIZE):
        for j in range(i + 1):
            re, im = freq_entry(table, delay_code, 4 * (j - i))
            if i == j:
                re, im = re + diagonal, 0
            freq_matrix[(i, j)] = (re, im)

    freq_rhs = []
    for phase in range(FREQ_PHASES):
        freq_rhs.append([freq_entry(table, delay_code, 16 + phase - 4 * i) for i in range(FREQ_SIZE)])

    time_matrix = {}
    for i in range(TIME_SIZE):
        for j in range(i + 1):
            re, im = time_entry(table, doppler_code, positions[i] - positions[j])
            if i == j:
                re += diagonal
            time_matrix[(i, j)] = (re, im)

    time_rhs = []
    for target in range(TIME_TARGETS):
        time_rhs.append([time_entry(table, doppler_code, start + target - positions[i])
                         for i in range(TIME_SIZE)])

    return {
        "freq_matrix": freq_matrix,
        "freq_rhs": freq_rhs,
        "time_matrix": time_matrix,
        "time_rhs": time_rhs,
    }
