"""Covariance builder: bit-exact model of trs_cov."""

MIN_LOAD = 0x0020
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


def time_inside(doppler_code, separation):
    """Whether a time value at this separation lies inside the table."""
    return doppler_code * abs(separation) <= TIME_REACH


def target_symbols(est, cfg, target):
    """Burst positions whose time values a target's filter uses.

    Positions are taken nearest first (the lower position on a tie), and each is
    kept when its separation from the target and from every position kept before
    it lie inside the table, so every value of the target's system does.
    """
    code = est["doppler_code"]
    positions = cfg["trs_pos"]
    symbol = cfg["target_start"] + target
    order = sorted(range(TIME_SIZE), key=lambda i: (abs(symbol - positions[i]), i))
    kept = []
    for i in order:
        if time_inside(code, symbol - positions[i]) and all(time_inside(code, positions[i] - positions[j]) for j in kept):
            kept.append(i)
    return tuple(i in kept for i in range(TIME_SIZE))


def time_matrix(est, cfg, table, used):
    """Time matrix of the positions marked used; the others keep only their diagonal."""
    positions = cfg["trs_pos"]
    diagonal = load(est, cfg) << WIDEN
    matrix = {}
    for i in range(TIME_SIZE):
        for j in range(i + 1):
            if i == j or (used[i] and used[j]):
                re, im = time_entry(table, est["doppler_code"], positions[i] - positions[j])
            else:
                re, im = 0, 0
            if i == j:
                re += diagonal
            matrix[(i, j)] = (re, im)
    return matrix


def time_rhs(est, cfg, table, target, used):
    positions = cfg["trs_pos"]
    symbol = cfg["target_start"] + target
    return [time_entry(table, est["doppler_code"], symbol - positions[i]) if used[i] else (0, 0)
            for i in range(TIME_SIZE)]


def build(est, cfg, table):
    delay_code = min(est["delay_code"], DELAY_LIMIT)
    doppler_code = est["doppler_code"]
    diagonal = load(est, cfg) << WIDEN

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

    # targets in order; a target starts a new time system unless it uses the positions of the
    # system before it or none at all (its right-hand side is then 0, and so are its taps)
    time_systems = []
    for target in range(TIME_TARGETS):
        used = target_symbols(est, cfg, target)
        if not time_systems or (time_systems[-1]["used"] != used and any(used)):
            time_systems.append({"used": used, "matrix": time_matrix(est, cfg, table, used), "targets": [], "rhs": []})
        time_systems[-1]["targets"].append(target)
        time_systems[-1]["rhs"].append(time_rhs(est, cfg, table, target, used))

    return {
        "freq_matrix": freq_matrix,
        "freq_rhs": freq_rhs,
        "time_systems": time_systems,
    }
