"""Expected history words of a channel with known spread, noise and shift."""

import math

import numpy as np

from model.tables import SUBCARRIER_HZ, SYMBOL_SECONDS, bessel_j0

PAIRS = [(1, 0), (2, 1), (3, 2), (2, 0), (3, 1), (3, 0)]


def pair_classes(trs_pos, class_sep):
    pair_class = []
    pair_valid = []
    for later, earlier in PAIRS:
        separation = trs_pos[later] - trs_pos[earlier]
        matches = [c for c in range(4) if class_sep[c] == separation]
        pair_valid.append(bool(matches))
        pair_class.append(matches[0] if matches else 0)
    return pair_class, pair_valid


def config(num_rb=273, num_lags=8, trs_pos=(4, 8, 18, 22), class_sep=(4, 10, 14, 18),
           power_min=0x1000, noise_floor=0x40, target_start=0):
    pair_class, pair_valid = pair_classes(trs_pos, class_sep)
    return {
        "num_rb": num_rb,
        "num_lags": num_lags,
        "trs_pos": list(trs_pos),
        "class_sep": list(class_sep),
        "pair_class": pair_class,
        "pair_valid": pair_valid,
        "power_min": power_min,
        "noise_floor": noise_floor,
        "target_start": target_start,
    }


def freq_corr(distance, delay):
    return 1 / complex(1, 2 * math.pi * distance * SUBCARRIER_HZ * delay)


def time_corr(seconds, doppler, shift):
    return bessel_j0(2 * math.pi * doppler * seconds) * np.exp(2j * math.pi * shift * seconds)


def history(cfg, doppler=0.0, delay=0.0, snr_db=None, shift=0.0, level=1 << 30):
    """56 (high, low) words, each antenna's RE power word at about level."""
    num_rb = cfg["num_rb"]
    terms = 3 * num_rb
    noise = 0.0 if snr_db is None else 10 ** (-snr_db / 10)
    rb_signal = sum(freq_corr(4 * (i - j), delay).real for i in range(3) for j in range(3)) / 9
    scale = level / (4 * terms * (1 + noise))

    words = [0j] * 56
    for k in range(1, 9):
        value = 4 * (terms - k) * freq_corr(4 * k, delay) if k < terms else 0
        words[4 * (k - 1):4 * k] = [value] * 4
    for c in range(4):
        value = 0j
        for (later, earlier), cls, valid in zip(PAIRS, cfg["pair_class"], cfg["pair_valid"]):
            if valid and cls == c:
                seconds = (cfg["trs_pos"][later] - cfg["trs_pos"][earlier]) * SYMBOL_SECONDS
                value += num_rb * rb_signal * time_corr(seconds, doppler, shift)
        words[32 + 4 * c:36 + 4 * c] = [value] * 4
    words[48:52] = [4 * terms * (1 + noise)] * 4
    words[52:56] = [4 * num_rb * (rb_signal + noise / 3)] * 4
    return [(int(round(w.real * scale)), int(round(w.imag * scale))) for w in np.asarray(words)]
