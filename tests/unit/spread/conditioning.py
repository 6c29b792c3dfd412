#!/usr/bin/env python3
"""Least eigenvalues of the model matrices and frequency filter error of both orientations."""

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path[:0] = [os.path.join(HERE, "..", "..", "..")]

from model import cov, tables  # noqa: E402
from model.channel import Channel  # noqa: E402

ONE = float(1 << 20)
CFG = {"noise_floor": 0, "trs_pos": [4, 8, 18, 22], "target_start": 0}


def matrix(entries, size):
    values = np.zeros((size, size), complex)
    for (i, j), (re, im) in entries.items():
        values[i, j] = complex(re, im) / ONE
        values[j, i] = np.conj(values[i, j])
    return values


def least_eigenvalue(entries, size):
    load = cov.MIN_LOAD / 32768
    return np.linalg.eigvalsh(matrix(entries, size) - load * np.eye(size)).min()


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
    print("least eigenvalue without load, standard table")
    for name, key, size, codes in [("freq", "delay_code", 10, [1, 2, 3, 5, 8, 10, 15, 25, 30, 50, 100, 255]),
                                   ("time", "doppler_code", 4, [1, 5, 17, 30, 50, 80, 100, 255])]:
        row = []
        for code in codes:
            est = {"doppler_code": 0, "delay_code": 0, "noise": 0, key: code}
            built = cov.build(est, CFG, table)
            row.append(f"{code}: {least_eigenvalue(built[name + '_matrix'], size):+.4f}")
        print(f"  {name}: " + ", ".join(row))

    channel = Channel(19, doppler_hz=300, delay_seconds=300e-9, snr_db=20)
    built = cov.build({"doppler_code": 30, "delay_code": 30, "noise": 328}, CFG, table)
    print("frequency filters for 300 Hz, 300 ns, 20 dB SNR, codes 30 and 30, floating-point solve")
    print(f"  as built: {filter_nmse(channel, built, False):+.1f} dB NMSE")
    print(f"  transposed: {filter_nmse(channel, built, True):+.1f} dB NMSE")


if __name__ == "__main__":
    main()
