#!/usr/bin/env python3
"""Least eigenvalues of the model matrices over every code, frequency filter error of both orientations,
and the error of the time filters."""

import itertools
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path[:0] = [os.path.join(HERE, "..", "..", "..")]

from model import chol, cov, tables  # noqa: E402
from model.channel import Channel  # noqa: E402
from model.tables import SYMBOL_SECONDS  # noqa: E402

ONE = float(1 << 20)
Q15 = float(1 << 15)
CFG = {"noise_floor": cov.MIN_LOAD, "trs_pos": [4, 8, 18, 22], "target_start": 0}
CODES = range(256)


def matrix(entries, size):
    values = np.zeros((size, size), complex)
    for (i, j), (re, im) in entries.items():
        values[i, j] = complex(re, im) / ONE
        values[j, i] = np.conj(values[i, j])
    return values


def least(values):
    return np.linalg.eigvalsh(values).min()


def worst(pairs):
    value, code = min(pairs)
    return f"{value:+.5f} at code {code}"


def frequency(table):
    built = []
    unlimited = []
    for code in CODES:
        est = {"doppler_code": 0, "delay_code": code, "noise": 0}
        built.append((least(matrix(cov.build(est, CFG, table)["freq_matrix"], 10)), code))
        entries = {(i, j): cov.freq_entry(table, code, 4 * (j - i)) for i in range(10) for j in range(i + 1)}
        plain = matrix(entries, 10) + cov.MIN_LOAD / Q15 * np.eye(10)
        unlimited.append((least(plain), code))
    first = next(code for value, code in unlimited if value <= 0)
    print(f"  frequency, as built: {worst(built)}")
    print(f"  frequency, codes past {cov.DELAY_LIMIT} not limited: {worst(unlimited)}, first at or below 0 at code {first}")


# every sorted set of four positions with the first at 0, and every order of them
SETS = np.array([(0, a, b, c) for a in range(32) for b in range(a, 32) for c in range(b, 32)])
ORDERS = np.array(list(itertools.permutations(range(4))))
SYMBOLS = np.arange(-31, 45)
BITS = np.array([1, 2, 4, 8], np.uint8)
LOADS = (cov.MIN_LOAD, 0x0148)
DOPPLER_HZ_PER_CODE = 10
ANGLES = np.arange(128) * 2 * np.pi / 128


class Sweep:
    """Used sets, over the sorted positions, that some order, offset and target symbol give."""

    def __init__(self):
        # positions taken by distance, then by their index in TRS_POS under each order
        self.distance = np.abs(SYMBOLS[None, :, None] - SETS[:, None, :]).astype(np.int16)
        index = np.argsort(ORDERS, axis=1).astype(np.int16)
        key = self.distance[:, :, None, :] * 4 + index[None, None]
        self.rank = (key[..., None, :] < key[..., :, None]).sum(-1, dtype=np.int8)
        self.separations = np.abs(SETS[:, :, None] - SETS[:, None, :])

        # a set placed at offset o reaches the symbols from -o on, and o is at most 31 - last
        valid = SYMBOLS[None, :] >= SETS[:, 3:4] - 31
        self.valid = np.broadcast_to(valid[:, :, None], self.rank.shape[:3])
        self.row = np.broadcast_to(np.arange(len(SETS))[:, None, None], self.rank.shape[:3])
        self.cache = {}

    def masks(self, code):
        reach = cov.TIME_REACH // code if code else 1 << 10
        if reach not in self.cache:
            near = self.distance <= reach
            inside = ((self.separations <= reach) * BITS).sum(-1, dtype=np.uint8)
            kept = np.zeros(self.rank.shape[:3], np.uint8)
            for step in range(4):
                keep = near[:, :, None, :] & ((kept[..., None] & ~inside[:, None, None, :]) == 0) & (self.rank == step)
                kept |= (keep * BITS).sum(-1, dtype=np.uint8)
            found = np.bincount((self.row * 16 + kept)[self.valid], minlength=16 * len(SETS))
            self.cache[reach] = found.reshape(len(SETS), 16) > 0
        return self.cache[reach]


def masked_least(values, code, sets, masks, load):
    separations = np.abs(sets[:, :, None] - sets[:, None, :])
    used = (masks[:, None] >> np.arange(4)) & 1
    both = (used[:, :, None] & used[:, None, :]) | np.eye(4, dtype=int)
    return np.linalg.eigvalsh(values[code * separations] * both + load * np.eye(4))[:, 0]


def check_sweep(table, sweep):
    """Every system that the model builds for random configurations is in the sweep."""
    rng = np.random.default_rng(11)
    lookup = {tuple(s): n for n, s in enumerate(SETS)}
    for _ in range(2000):
        code = int(rng.integers(256))
        values = [int(v) for v in rng.integers(0, 32, 4)]
        cfg = {"noise_floor": cov.MIN_LOAD, "trs_pos": values, "target_start": int(rng.integers(32))}
        base = min(values)
        order = sorted(range(4), key=lambda i: (values[i], i))
        index = lookup[tuple(values[i] - base for i in order)]
        for system in cov.build({"doppler_code": code, "delay_code": 0, "noise": 0}, cfg, table)["time_systems"]:
            mask = sum(1 << rank for rank, i in enumerate(order) if system["used"][i])
            if not sweep.masks(code)[index, mask]:
                raise SystemExit(f"sweep misses used set {system['used']} of {cfg} at code {code}")


def time(table):
    values = np.array([cov.time_entry(table, 1, p)[0] for p in range(256 * 32)]) / ONE
    load = cov.MIN_LOAD / Q15

    # default positions in their own order, every target start
    default = []
    for code in CODES:
        est = {"doppler_code": code, "delay_code": 0, "noise": 0}
        for start in range(32):
            cfg = dict(CFG, target_start=start)
            for system in cov.build(est, cfg, table)["time_systems"]:
                default.append((least(matrix(system["matrix"], 4)), code))

    # every sorted set, order, offset and target start
    every = []
    sweep = Sweep()
    for code in CODES:
        sets, masks = np.nonzero(sweep.masks(code))
        every.append((masked_least(values, code, SETS[sets], masks, load).min(), code))
    check_sweep(table, sweep)
    print(f"  time, positions 4, 8, 18, 22, every system of target starts 0 to 31: {worst(default)}")
    print(f"  time, {len(SETS)} sets of positions in any order, every system: {worst(every)}")


def correlation(code, separation):
    x = 2 * np.pi * DOPPLER_HZ_PER_CODE * code * separation * SYMBOL_SECONDS
    return np.mean(np.cos(x * np.sin(ANGLES)))


def time_filters(table):
    positions = CFG["trs_pos"]
    truth = {code: np.array([[correlation(code, p - q) for q in positions] for p in positions]) for code in CODES}
    for noise in LOADS:
        for start in (0, 28):
            cfg = dict(CFG, target_start=start)
            share = max(noise, cov.MIN_LOAD) / Q15
            most = (0, None)
            rounding = []
            beyond = []
            for code in CODES:
                est = {"doppler_code": code, "delay_code": 0, "noise": noise}
                systems = cov.build(est, cfg, table)["time_systems"]
                most = max(most, (len(systems), code), key=lambda pair: pair[0])
                covariance = truth[code] + share * np.eye(4)
                for system in systems:
                    a = matrix(system["matrix"], 4)
                    taps, _ = chol.solve(system["matrix"], cov.TIME_SIZE, system["rhs"])
                    for target, vector, entries in zip(system["targets"], taps, system["rhs"]):
                        symbol = start + target
                        weights = np.array([complex(re, im) / 8192 for re, im in vector])

                        # solver against a floating-point solve, under the model's own correlation
                        b = np.array([complex(re, im) / ONE for re, im in entries])
                        if np.any(b):
                            exact = np.linalg.solve(a, b)
                            zero = cov.time_entry(table, code, 0)[0] / ONE
                            model = zero - 2 * np.real(np.conj(weights) @ b) + np.real(np.conj(weights) @ a @ weights)
                            best = zero - np.real(np.conj(exact) @ b)
                            rounding.append((10 * np.log10(model / best), code, target))

                        # against the nearest symbol alone, under the true correlation
                        cross = np.array([correlation(code, symbol - p) for p in positions])
                        error = 1 - 2 * np.real(weights @ cross) + np.real(np.conj(weights) @ covariance @ weights)
                        nearest = min(range(4), key=lambda i: (abs(symbol - positions[i]), i))
                        alone = 2 * (1 - cross[nearest]) + share
                        beyond.append((10 * np.log10(error / alone), code, target))
            excess = max(rounding)
            over = max(beyond)
            mean = np.mean([value for value, _, _ in rounding])
            print(f"  load 0x{max(noise, cov.MIN_LOAD):04x}, start {start}: "
                  f"at most {most[0]} systems (first at code {most[1]}), "
                  f"excess over a floating-point solve {excess[0]:.5f} dB worst "
                  f"(code {excess[1]}, target {excess[2]}), "
                  f"{mean:.5f} dB mean over {len(rounding)} targets, over the nearest symbol alone "
                  f"{over[0]:+.3f} dB worst (code {over[1]}, target {over[2]})")


def filter_nmse(channel, built, transpose):
    a = matrix(built["freq_matrix"], 10)
    if transpose:
        a = a.T
    h = channel.response(0.06, np.arange(600))
    error = power = 0.0
    for phase in range(4):
        rhs = np.array([complex(re, im) / ONE for re, im in built["freq_rhs"][phase]])
        weights = np.linalg.solve(a, rhs)
        for first in range(0, 560, 4):
            estimate = h[:, first + 4 * np.arange(10)] @ weights
            error += np.sum(np.abs(estimate - h[:, first + 16 + phase]) ** 2)
            power += np.sum(np.abs(h[:, first + 16 + phase]) ** 2)
    return 10 * np.log10(error / power)


def main():
    table = tables.table_words()
    print("least eigenvalue with the least load, standard table, codes 0 to 255")
    frequency(table)
    time(table)
    print("time filters at positions 4, 8, 18, 22, codes 0 to 255, noise share equal to the load")
    time_filters(table)

    channel = Channel(19, doppler_hz=300, delay_seconds=300e-9, snr_db=20)
    built = cov.build({"doppler_code": 30, "delay_code": 30, "noise": 328}, CFG, table)
    print("frequency filters for 300 Hz, 300 ns, 20 dB SNR, codes 30 and 30, floating-point solve")
    print(f"  as built: {filter_nmse(channel, built, False):+.1f} dB NMSE")
    print(f"  transposed: {filter_nmse(channel, built, True):+.1f} dB NMSE")


if __name__ == "__main__":
    main()
