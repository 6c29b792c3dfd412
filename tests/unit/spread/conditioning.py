#!/usr/bin/env python3
"""Least eigenvalues of the model matrices over every code, frequency filter error of both orientations,
and the taps of time targets past the table."""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path[:0] = [os.path.join(HERE, "..", "..", "..")]

from model import chol, cov, tables  # noqa: E402
from model.channel import Channel  # noqa: E402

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


def time(table):
    # every set of four positions, the first at 0, in any order
    sets = np.array([(0, a, b, c) for a in range(32) for b in range(a, 32) for c in range(b, 32)])
    separations = np.abs(sets[:, :, None] - sets[:, None, :])
    extent = separations.max(axis=(1, 2))
    values = np.array([cov.time_entry(table, 1, p)[0] for p in range(256 * 32)]) / ONE
    default = [i for i, s in enumerate(sets) if tuple(s) == (0, 4, 14, 18)][0]
    results = {"default built": [], "default plain": [], "every built": [], "every plain": []}
    for code in CODES:
        tail = code * extent > cov.TIME_REACH
        plain_load = cov.MIN_LOAD / Q15
        built_load = np.where(tail, max(cov.MIN_LOAD, cov.TAIL_LOAD) / Q15, plain_load)
        base = values[code * separations]
        plain = np.linalg.eigvalsh(base + plain_load * np.eye(4))[:, 0]
        built = np.linalg.eigvalsh(base + built_load[:, None, None] * np.eye(4))[:, 0]
        results["default plain"].append((plain[default], code))
        results["default built"].append((built[default], code))
        results["every plain"].append((plain.min(), code))
        results["every built"].append((built.min(), code))
    print(f"  time, positions 4, 8, 18, 22, as built: {worst(results['default built'])}")
    print(f"  time, positions 4, 8, 18, 22, without the tail load: {worst(results['default plain'])}")
    print(f"  time, {len(sets)} sets of positions, as built: {worst(results['every built'])}")
    print(f"  time, {len(sets)} sets of positions, without the tail load: {worst(results['every plain'])}")


FALLBACK_SETS = [(4, 8, 18, 22), (18, 8, 22, 4), (0, 7, 14, 21), (0, 1, 2, 3), (3, 7, 11, 5), (0, 10, 20, 30),
                 (4, 4, 18, 22)]


def fallback_error(table, positions, start, load):
    """Largest distance in Q2.13 LSB of any fallback target's taps from its nearest symbol alone."""
    cfg = {"noise_floor": load, "trs_pos": list(positions), "target_start": start}
    worst = (0, None)
    targets = 0
    for code in CODES:
        est = {"doppler_code": code, "delay_code": 0, "noise": 0}
        past = [t for t in range(cov.TIME_TARGETS) if cov.target_past(est, cfg, t)]
        if not past:
            continue
        built = cov.build(est, cfg, table)
        taps, _ = chol.solve(built["time_matrix"], cov.TIME_SIZE, [built["time_rhs"][t] for t in past])
        for target, weights in zip(past, taps):
            targets += 1
            nearest = cov.nearest_symbol(cfg, target)
            for i, (re, im) in enumerate(weights):
                error = max(abs(re - (8192 if i == nearest else 0)), abs(im))
                if error > worst[0]:
                    worst = (error, code)
    return worst, targets


def fallback(table):
    for load in (cov.MIN_LOAD, 0x0040):
        print(f"taps of targets past the table against their nearest symbol, load 0x{load:04x}, codes 0 to 255")
        for positions in FALLBACK_SETS:
            for start in (0, 28):
                (error, code), targets = fallback_error(table, positions, start, load)
                where = f" at code {code}" if code is not None else ""
                print(f"  positions {', '.join(map(str, positions))}, start {start}: {targets} targets, "
                      f"largest error {error} LSB{where}")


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
    fallback(table)

    channel = Channel(19, doppler_hz=300, delay_seconds=300e-9, snr_db=20)
    built = cov.build({"doppler_code": 30, "delay_code": 30, "noise": 328}, CFG, table)
    print("frequency filters for 300 Hz, 300 ns, 20 dB SNR, codes 30 and 30, floating-point solve")
    print(f"  as built: {filter_nmse(channel, built, False):+.1f} dB NMSE")
    print(f"  transposed: {filter_nmse(channel, built, True):+.1f} dB NMSE")


if __name__ == "__main__":
    main()
