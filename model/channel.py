import math

import numpy as np

from model.fixed import ANTENNAS, pack_word
from model.tables import SUBCARRIER_HZ, SYMBOL_SECONDS

FULL_SCALE = 2048
BURST_PERIOD_SECONDS = 20e-3


def pilot_subcarriers(num_rb):
    return np.array([12 * rb + 4 * re for rb in range(num_rb) for re in range(3)])


def rms_delay(delays, decay):
    powers = np.exp(-delays / decay)
    powers /= powers.sum()
    mean = (powers * delays).sum()
    return math.sqrt((powers * (delays - mean) ** 2).sum()), powers


# the decay is found by bisection, so the discrete profile has exactly the rms asked for
def delay_profile(rms_seconds, taps=80):
    if rms_seconds <= 0:
        return np.zeros(1), np.ones(1)
    delays = np.arange(taps) * rms_seconds / 10
    low, high = rms_seconds / 4, rms_seconds * 4
    for _ in range(100):
        decay = (low + high) / 2
        rms, powers = rms_delay(delays, decay)
        if rms < rms_seconds:
            low = decay
        else:
            high = decay
    return delays, powers


class Channel:
    def __init__(self, seed, doppler_hz=0.0, delay_seconds=0.0, shift_hz=0.0,
                 snr_db=None, level_dbfs=-12.0, sinusoids=32):
        rng = np.random.default_rng(seed)
        self.delays, self.powers = delay_profile(delay_seconds)
        taps = len(self.delays)
        self.shift_hz = shift_hz
        if doppler_hz > 0:
            offset = rng.uniform(0, 2 * np.pi, (ANTENNAS, taps, 1))
            angles = (2 * np.pi * np.arange(sinusoids) + offset) / sinusoids
            self.freqs = doppler_hz * np.cos(angles)
            self.phases = rng.uniform(0, 2 * np.pi, (ANTENNAS, taps, sinusoids))
            self.amplitude = np.sqrt(self.powers / sinusoids)[None, :, None]
        else:
            self.freqs = np.zeros((ANTENNAS, taps, 1))
            self.phases = rng.uniform(0, 2 * np.pi, (ANTENNAS, taps, 1))
            self.amplitude = np.sqrt(self.powers)[None, :, None]
        self.noise_power = 0.0 if snr_db is None else 10 ** (-snr_db / 10)
        self.noise_rng = np.random.default_rng(seed + 7919)
        rail_rms = FULL_SCALE * 10 ** (level_dbfs / 20)
        self.scale = rail_rms * math.sqrt(2 / (1 + self.noise_power))

    def response(self, seconds, subcarriers):
        gains = (self.amplitude * np.exp(1j * (2 * np.pi * self.freqs * seconds + self.phases))).sum(axis=2)
        steering = np.exp(-2j * np.pi * SUBCARRIER_HZ * np.outer(self.delays, subcarriers))
        h = (gains[:, :, None] * steering[None]).sum(axis=1)
        return h * np.exp(2j * np.pi * self.shift_hz * seconds)

    def symbol(self, seconds, num_rb):
        h = self.response(seconds, pilot_subcarriers(num_rb))
        if self.noise_power > 0:
            sigma = math.sqrt(self.noise_power / 2)
            h = h + sigma * (self.noise_rng.standard_normal(h.shape)
                             + 1j * self.noise_rng.standard_normal(h.shape))
        return quantize(h * self.scale)

    def burst(self, index, trs_pos, num_rb, period=BURST_PERIOD_SECONDS):
        start = index * period
        return [self.symbol(start + ofdm * SYMBOL_SECONDS, num_rb) for ofdm in trs_pos]


def quantize(samples):
    i = np.clip(np.floor(samples.real + 0.5), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    q = np.clip(np.floor(samples.imag + 0.5), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    return [pack_word([(int(i[a, n]), int(q[a, n])) for a in range(ANTENNAS)]) for n in range(samples.shape[1])]


def constant_symbol(num_rb, value):
    word = pack_word([value] * ANTENNAS)
    return [word] * (3 * num_rb)
