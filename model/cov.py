"""Covariance builder: bit-exact model of trs_cov."""

MIN_LOAD = 0x0020
TAIL_LOAD = 0x1000
FREQ_SIZE = 10
TIME_SIZE = 4
FREQ_PHASES = 4
TIME_TARGETS = 14
LAST = 127

# largest codes whose matrix positions stay inside the tables
DELAY_LIMIT = (LAST << 4) // (4 * (FREQ_SIZE - 1))
TIME_REACH = LAST << 3

# Q1.15 to Q2.20
WIDEN = 5


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def load(est, cfg):
    return max(est["noise"] & 0xFFFF, cfg["noise_floor"] & 0xFFFF, MIN_LOAD)


def interpolate(low, high, fraction, bits):
    return low + (((high - low) * fraction + (1 << (bits - 1))) >> bits)


def freq_entry(table, delay_code, distance):
    position = delay_code * abs(distance)
    n = position >> 4
    fraction = position & 15
    if n >= LAST:
        n, fraction = LAST, 0
    low = table[128 + n]
    high = table[128 + min(n + 1, LAST)]
    re = interpolate(signed(low >> 16, 16), signed(high >> 16, 16), fraction, 4)
    im = interpolate(signed(low, 16), signed(high, 16), fraction, 4)
    if distance < 0:
        im = -im
    return re << WIDEN, im << WIDEN


def time_entry(table, doppler_code, separation):
    position = doppler_code * abs(separation)
    n = position >> 3
    fraction = position & 7
    if n >= LAST:
        n, fraction = LAST, 0
    value = interpolate(signed(table[n], 16), signed(table[min(n + 1, LAST)], 16), fraction, 3)
    return value << WIDEN, 0


def time_tail(est, cfg):
    positions = cfg["trs_pos"]
    return est["doppler_code"] * (max(positions) - min(positions)) > TIME_REACH


def time_load(est, cfg):
    if time_tail(est, cfg):
        return max(load(est, cfg), TAIL_LOAD)
    return load(est, cfg)


def nearest_symbol(cfg, target):
    """Burst position nearest to time target, the lowest on a tie."""
    symbol = cfg["target_start"] + target
    distances = [abs(symbol - position) for position in cfg["trs_pos"]]
    return distances.index(min(distances))


def target_past(est, cfg, target):
    """Whether a time target's filter falls back to its nearest TRS symbol."""
    symbol = cfg["target_start"] + target
    reach = max(est["doppler_code"] * abs(symbol - position) for position in cfg["trs_pos"])
    return time_tail(est, cfg) or reach > TIME_REACH


def build(est, cfg, table):
    delay_code = min(est["delay_code"], DELAY_LIMIT)
    doppler_code = est["doppler_code"]
    diagonal = load(est, cfg) << WIDEN
    time_diagonal = time_load(est, cfg) << WIDEN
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
                re += time_diagonal
            time_matrix[(i, j)] = (re, im)

    # a target past the table copies its nearest symbol's matrix column, so its taps select that symbol
    time_rhs = []
    for target in range(TIME_TARGETS):
        if target_past(est, cfg, target):
            k = nearest_symbol(cfg, target)
            vector = [time_entry(table, doppler_code, positions[i] - positions[k]) for i in range(TIME_SIZE)]
            re, im = vector[k]
            vector[k] = (re + time_diagonal, im)
        else:
            vector = [time_entry(table, doppler_code, start + target - positions[i]) for i in range(TIME_SIZE)]
        time_rhs.append(vector)

    return {
        "freq_matrix": freq_matrix,
        "freq_rhs": freq_rhs,
        "time_matrix": time_matrix,
        "time_rhs": time_rhs,
    }
