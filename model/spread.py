"""Spread estimator: bit-exact model of trs_spread."""

# cordic gain of 16 iterations, rounded to 16 fraction bits
GAIN = 107922

# atan(2^-i) in 2^-20 of a turn
ATAN = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
        652, 326, 163, 81, 41, 20, 10, 5]

CORDIC_STEPS = 16
NORM_BITS = 18
PART_LIMIT = (1 << NORM_BITS) - 1
MIN_LOAD = 0x0020

# history word map
WORD_FREQ = 0
WORD_TIME = 32
WORD_RE_POWER = 48
WORD_RB_POWER = 52


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def group_sum(hist, base):
    real = sum(hist[base + a][0] for a in range(4))
    imag = sum(hist[base + a][1] for a in range(4))
    return real, imag


def normalize(value, shift):
    return max(-PART_LIMIT, min(PART_LIMIT, value >> shift))


def cordic(x, y):
    """Vectoring CORDIC: magnitude times gain times 8, and phase in 2^-16 turn."""
    zero = x == 0 and y == 0
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 1 << 19
    x <<= 3
    y <<= 3
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
    phase = 0 if zero else signed(((angle + 8) & 0xFFFFF) >> 4, 16)
    return x, phase


def divide(remainder, low, divisor, bits):
    """Iterative divider: floor((remainder * 2^bits + low) / divisor), all ones on overflow."""
    if remainder >= divisor:
        return (1 << bits) - 1
    return (remainder * (1 << bits) + low) // divisor


def search(passes):
    code = 0
    for bit in range(7, -1, -1):
        if not passes(code | ((1 << bit) - 1)):
            code |= 1 << bit
    return code


def class0_pairs(cfg):
    return sum(1 for c, v in zip(cfg["pair_class"], cfg["pair_valid"]) if v and c == 0)


def effective_lag(cfg):
    return max(1, min(cfg["num_lags"], 8, 3 * cfg["num_rb"] - 1))


def trace(hist, cfg, table):
    """Every intermediate value of one estimate, in the order the unit forms them."""
    t = {}
    num_rb = cfg["num_rb"]
    terms = 3 * num_rb
    lag = effective_lag(cfg)
    t["lag"] = lag

    # sums over antennas
    power = group_sum(hist, WORD_RE_POWER)[0]
    rb_power = group_sum(hist, WORD_RB_POWER)[0]
    time0 = group_sum(hist, WORD_TIME)
    freq1 = group_sum(hist, WORD_FREQ)
    freq2 = group_sum(hist, WORD_FREQ + 4)
    freq_lag = group_sum(hist, WORD_FREQ + 4 * (lag - 1))
    t["power"] = power
    t["low_power"] = power < max(cfg["power_min"], 1)
    if t["low_power"]:
        return t

    # common scale
    shift = max(0, power.bit_length() - NORM_BITS)
    t["shift"] = shift
    p = power >> shift
    q = normalize(rb_power, shift)
    t["p"] = p
    t["q"] = q
    vectors = [time0, freq1, freq2, freq_lag]
    vectors = [(normalize(re, shift), normalize(im, shift)) for re, im in vectors]
    t["vectors"] = vectors

    # magnitudes and mean Doppler
    results = [cordic(re, im) for re, im in vectors]
    magnitudes = [magnitude for magnitude, _ in results]
    w_time, w1, w2, w_lag = magnitudes
    t["magnitudes"] = magnitudes
    t["mean_doppler"] = results[0][1]

    # product counts
    ratios = [divide(terms >> 4, (terms & 15) << 16, terms - k, 20) for k in (1, 2, lag)]
    t["ratios"] = ratios

    # noise share
    gp = (p * GAIN) >> 13
    a1 = (w1 * ratios[0]) >> 16
    a2 = (w2 * ratios[1]) >> 16
    a_lag = (w_lag * ratios[2]) >> 16
    x = 4 * a1 - a2 if lag >= 2 else 3 * a1
    y = 3 * gp
    noise = divide(max(y - x, 0), 0, y, 15)
    t.update(gp=gp, a1=a1, a2=a2, a_lag=a_lag, x=x, y=y, noise=noise)

    # corrected powers
    noise_power = (noise * p) >> 15
    freq_den = max(1, (gp * (32768 - noise)) >> 15)
    rb_corrected = 9 * q - noise_power
    gain_pairs = GAIN * class0_pairs(cfg)
    time_den = max(1, (max(rb_corrected, 0) * gain_pairs) >> 13)
    time_num = 36 * w_time
    t.update(noise_power=noise_power, freq_den=freq_den, rb_corrected=rb_corrected,
             gain_pairs=gain_pairs, time_den=time_den, time_num=time_num)

    # normalized correlations, U1.15
    rho_freq = divide(a_lag >> 1, (a_lag & 1) << 15, freq_den, 16)
    rho_time = divide(time_num >> 1, (time_num & 1) << 15, time_den, 16)
    t["rho_freq"] = rho_freq
    t["rho_time"] = rho_time

    # bisection on the tables
    sep0 = cfg["class_sep"][0]

    def time_passes(code):
        n = min(127, (code * sep0) >> 3)
        return abs(signed(table[n], 16)) <= rho_time

    def freq_passes(code):
        n = min(127, (code * lag) >> 2)
        word = table[128 + n]
        re = signed(word >> 16, 16)
        im = signed(word, 16)
        return re * re + im * im <= rho_freq * rho_freq

    t["doppler_code"] = search(time_passes)
    t["delay_code"] = search(freq_passes)
    return t


def estimate(hist, cfg, table, last):
    t = trace(hist, cfg, table)
    if t["low_power"]:
        result = {key: last[key] for key in ("doppler_code", "delay_code", "mean_doppler", "noise")}
        result["low_power"] = True
        return result
    return {
        "low_power": False,
        "doppler_code": t["doppler_code"],
        "delay_code": t["delay_code"],
        "mean_doppler": t["mean_doppler"],
        "noise": t["noise"],
    }
