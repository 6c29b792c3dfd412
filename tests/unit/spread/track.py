#!/usr/bin/env python3
"""Hold the spread model's estimates to the physical parameters of synthetic channels."""

import argparse
import importlib.util
import itertools
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")
sys.path[:0] = [ROOT, HERE]

from model import tables  # noqa: E402
import synth  # noqa: E402

DOPPLER_TOLERANCE_HZ = 30
LOW_DOPPLER_HZ = 100
LOW_DOPPLER_TOLERANCE_HZ = 50
DELAY_TOLERANCE_NS = 25
NOISE_TOLERANCE = 0.005
PHASE_TOLERANCE = 4

DOPPLERS = [0, 50, 100, 200, 300, 500, 700, 1000]
DELAYS = [0, 50e-9, 100e-9, 200e-9, 300e-9]
SNRS = [None, 20, 10, 3, 0]
LAGS = [2, 4, 8]
SHIFTS = [-400, 250]
SIZES = [(273, 1 << 30), (24, 1 << 20)]


def load_model(path):
    spec = importlib.util.spec_from_file_location("spread_under_test", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def errors(model, table, doppler, delay, snr, lags, shift, num_rb, level):
    cfg = synth.config(num_rb=num_rb, num_lags=lags)
    hist = synth.history(cfg, doppler, delay, snr, shift, level)
    est = model.estimate(hist, cfg, table, {"doppler_code": 0, "delay_code": 0, "mean_doppler": 0, "noise": 0})
    noise = 0.0 if snr is None else 10 ** (-snr / 10) / (1 + 10 ** (-snr / 10))
    turn = shift * cfg["class_sep"][0] * tables.SYMBOL_SECONDS * 65536
    phase = (est["mean_doppler"] - turn + 32768) % 65536 - 32768
    return np.array([
        10 * est["doppler_code"] - doppler,
        10 * est["delay_code"] - delay * 1e9,
        est["noise"] / 32768 - noise,
        phase,
    ])


def sweep(model, table, dopplers, delays, snrs, lags):
    rows = []
    for values in itertools.product(dopplers, delays, snrs, lags, SHIFTS, SIZES):
        doppler, delay, snr, lag, shift, (num_rb, level) = values
        rows.append(errors(model, table, doppler, delay, snr, lag, shift, num_rb, level))
    return np.array(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.path.join(ROOT, "model", "spread.py"))
    args = parser.parse_args()
    model = load_model(args.model)
    table = tables.table_words()
    failures = 0

    # design review R2-2: a flat channel at 10 dB SNR reads as no spread
    for lags in (1, 2, 8):
        cfg = synth.config(num_lags=lags)
        est = model.estimate(synth.history(cfg, snr_db=10), cfg, table, {})
        if est["doppler_code"] != 0 or est["delay_code"] != 0:
            print(f"FAIL flat channel at 10 dB, K = {lags}: codes {est['doppler_code']}, {est['delay_code']}")
            failures += 1

    names = ["Doppler (Hz)", "delay (ns)", "noise share", "mean Doppler (LSB)"]
    held = np.abs(sweep(model, table, DOPPLERS, DELAYS, SNRS, LAGS))
    print(f"{len(held)} channels, K 2 to 8, delay spread to 300 ns, SNR 0 dB and up")
    for low, title in [(True, f"below {LOW_DOPPLER_HZ} Hz"), (False, f"from {LOW_DOPPLER_HZ} Hz")]:
        rows = np.array([low == (d < LOW_DOPPLER_HZ) for d, *_ in
                         itertools.product(DOPPLERS, DELAYS, SNRS, LAGS, SHIFTS, SIZES)])
        value = held[rows, 0].max()
        limit = LOW_DOPPLER_TOLERANCE_HZ if low else DOPPLER_TOLERANCE_HZ
        verdict = "ok" if value <= limit else "FAIL"
        print(f"  worst Doppler {title} (Hz): {value:.4g} against {limit} {verdict}")
        failures += value > limit
    limits = [DELAY_TOLERANCE_NS, NOISE_TOLERANCE, PHASE_TOLERANCE]
    for name, value, limit in zip(names[1:], held.max(axis=0)[1:], limits):
        verdict = "ok" if value <= limit else "FAIL"
        print(f"  worst {name}: {value:.4g} against {limit} {verdict}")
        failures += value > limit

    # outside the held range, the bias is reported and not held
    for title, kwargs in [
        ("K = 1", dict(dopplers=DOPPLERS, delays=DELAYS, snrs=SNRS, lags=[1])),
        ("delay spread 400 to 800 ns", dict(dopplers=DOPPLERS, delays=[400e-9, 600e-9, 800e-9], snrs=SNRS, lags=LAGS)),
    ]:
        worst = np.abs(sweep(model, table, **kwargs)).max(axis=0)
        text = ", ".join(f"{name} {value:.4g}" for name, value in zip(names, worst))
        print(f"  not held, {title}: worst {text}")

    print("tracking check " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
