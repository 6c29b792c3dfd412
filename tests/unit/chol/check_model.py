#!/usr/bin/env python3
"""Numerical checks of the solver model: reciprocal square root and taps against floating point."""

import argparse
import math
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", ".."))

from model import chol  # noqa: E402

RSQRT_LIMIT = 1e-5
TAP_LIMIT = 1e-3
CONDITION_LIMIT = 1000.0
TAP_RANGE = 3.9


def check_rsqrt():
    worst = 0.0
    for normalized in range(1 << 20, 1 << 22):
        mantissa, exponent = chol.rsqrt(normalized)
        if exponent != 0 or not 0 < mantissa < (1 << 24):
            print(f"rsqrt: pivot {normalized} gives mantissa {mantissa}, exponent {exponent}")
            return False
        error = abs(mantissa / (1 << 23) * math.sqrt(normalized / (1 << 20)) - 1.0)
        worst = max(worst, error)
    for pivot in (chol.MIN_PIVOT, chol.MIN_PIVOT + 1, 4095, 4096, 65535, chol.MAX_PIVOT):
        mantissa, exponent = chol.rsqrt(pivot)
        error = abs(mantissa * 2.0 ** (exponent - 23) * math.sqrt(pivot / (1 << 20)) - 1.0)
        worst = max(worst, error)
    print(f"rsqrt: largest relative error {worst:.2e} over every normalized pivot, limit {RSQRT_LIMIT:.0e}")
    return worst < RSQRT_LIMIT


def q20(value):
    return int(math.floor(value * (1 << 20) + 0.5))


def check_taps(trials):
    rng = np.random.default_rng(7)
    worst = 0.0
    worst_total = 0.0
    counted = 0
    for trial in range(trials):
        size = 10 if trial % 2 == 0 else 4
        spread = rng.uniform(0.01, 0.5)
        turn = rng.uniform(-0.3, 0.3)
        load = 10 ** rng.uniform(-3, 0)
        lags = np.arange(size + 4)
        corr = np.sinc(spread * lags) * np.exp(1j * turn * lags)
        matrix = {}
        for i in range(size):
            for j in range(i + 1):
                value = corr[i - j] + (load if i == j else 0)
                matrix[(i, j)] = (q20(value.real), q20(value.imag) if i != j else 0)
        exact = np.zeros((size, size), complex)
        for (i, j), (re, im) in matrix.items():
            exact[i, j] = complex(re, im) / (1 << 20)
            exact[j, i] = np.conj(exact[i, j])
        if np.linalg.cond(exact) > CONDITION_LIMIT:
            continue
        rhs = []
        for offset in (0.25, 1.5, 2.75):
            values = np.sinc(spread * (np.arange(size) + offset)) * np.exp(1j * turn * np.arange(size))
            rhs.append([(q20(v.real), q20(v.imag)) for v in values])
        taps, _ = chol.solve(matrix, size, rhs)
        for vector, result in zip(rhs, taps):
            right = np.array([complex(re, im) for re, im in vector]) / (1 << 20)
            solution = np.linalg.solve(exact, right)
            if np.abs(solution.real).max() > TAP_RANGE or np.abs(solution.imag).max() > TAP_RANGE:
                continue
            model = np.array([complex(re, im) for re, im in result]) / (1 << 13)
            rounded = (np.floor(solution.real * (1 << 13) + 0.5) + 1j * np.floor(solution.imag * (1 << 13) + 0.5)) / (1 << 13)
            scale = np.linalg.norm(solution)
            worst = max(worst, np.linalg.norm(model - rounded) / scale)
            worst_total = max(worst_total, np.linalg.norm(model - solution) / scale)
            counted += 1
    # the Q2.13 tap format alone costs up to 2^-14 a part, so the limit applies to the rest
    print(f"taps: over {counted} solutions with condition below {CONDITION_LIMIT:.0f}, largest relative "
          f"error {worst:.2e} against the rounded solution (limit {TAP_LIMIT:.0e}) and {worst_total:.2e} "
          f"against the exact one")
    return counted > 0 and worst < TAP_LIMIT


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", choices=["rsqrt", "taps", "all"])
    parser.add_argument("--trials", type=int, default=400)
    args = parser.parse_args()
    passed = True
    if args.run in ("rsqrt", "all"):
        passed = check_rsqrt() and passed
    if args.run in ("taps", "all"):
        passed = check_taps(args.trials) and passed
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
