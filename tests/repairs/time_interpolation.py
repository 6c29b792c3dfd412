import argparse
import itertools
import math
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

# A time value at a separation of s symbols is read at D * |s| in 1/8 entries, and
# entry 127 is the last of the table.
TIME_REACH = 1016
HZ_PER_CODE = 10

# Bars of each target against the nearest TRS symbol alone (or no estimate), and
# against the best floating-point Wiener filter of the positions that the table holds.
# The first allows for the solver's rounding to Q2.13 and the 10 Hz code steps.
NEAREST_MARGIN_DB = 0.1
REFERENCE_MARGIN_DB = 3.0

# Where the reference's mean over the targets gains this much on the nearest symbols,
# the design's mean must gain at least the second figure.
REFERENCE_GAIN_DB = 6.0
DESIGN_GAIN_DB = 3.0


def decibels(value):
    return 10 * math.log10(value)


def model_taps(words):
    taps = []
    for word in words:
        for half in range(2):
            part = (word >> (32 * half)) & 0xFFFFFFFF
            real = ((part >> 16) ^ 0x8000) - 0x8000
            imag = ((part & 0xFFFF) ^ 0x8000) - 0x8000
            taps.append(complex(real, imag) / (1 << 13))
    return taps


def feed(model, stimulus):
    for line in stimulus.read_text().splitlines():
        tokens = line.split()
        if not tokens or tokens[0].startswith("#"):
            continue
        if tokens[0] == "W":
            model.word(int(tokens[1]), int(tokens[2], 16))
        elif tokens[0] == "R":
            model.wait(int(tokens[1]))
        elif tokens[0] != "I":
            raise ValueError(f"{stimulus}: stimulus line {line!r}")


class Target:
    def __init__(self, correlation, noise, positions, symbol):
        self.noise = noise
        self.positions = positions
        self.symbol = symbol
        self.matrix = np.array([[correlation(i - j) for j in positions] for i in positions]) + noise * np.eye(4)
        self.vector = np.array([correlation(symbol - position) for position in positions])

    def nmse(self, weights):
        weights = np.asarray(weights, dtype=complex)
        return float(1 - 2 * np.real(weights @ self.vector) + np.real(np.conj(weights) @ self.matrix @ weights))

    def nearest(self):
        index = min(range(4), key=lambda i: abs(self.symbol - self.positions[i]))
        weights = np.zeros(4)
        weights[index] = 1
        return index, self.nmse(weights)


# every subset of the positions whose separations from the target and from one
# another lie inside the table, designed at the reported code and judged against the
# channel's own correlation; the empty subset is no estimate at all (0 dB)
def reference(target, code, correlation):
    positions = target.positions
    inside = [code * abs(target.symbol - position) <= TIME_REACH for position in positions]
    best = (1.0, ())
    for size in range(1, 5):
        for subset in itertools.combinations(range(4), size):
            if not all(inside[i] for i in subset):
                continue
            if any(code * abs(positions[i] - positions[j]) > TIME_REACH for i in subset for j in subset):
                continue
            matrix = np.array([[correlation(positions[i] - positions[j]) for j in subset] for i in subset])
            matrix += target.noise * np.eye(size)
            vector = np.array([correlation(target.symbol - positions[i]) for i in subset])
            solved = np.linalg.solve(matrix, vector)
            weights = np.zeros(4)
            weights[list(subset)] = solved
            nmse = target.nmse(weights)
            if nmse < best[0]:
                best = (nmse, subset)
    return best


def judge(name, doppler, noise, designs, coef_sets, correlation_at):
    """Per design a summary line, per failing target a line; returns the misses, the lines
    and the largest excess over each of the two target bars."""
    lines = []
    misses = 0
    worst_nearest = worst_reference = -math.inf
    true_correlation = correlation_at(doppler)
    for index, (record, words) in enumerate(zip(designs, coef_sets)):
        taps = model_taps(words)
        positions = record["cfg"]["trs_pos"]
        start = record["cfg"]["target_start"]
        code = record["estimate"]["doppler_code"]
        coded_correlation = correlation_at(HZ_PER_CODE * code)
        design_sum = nearest_sum = reference_sum = 0.0
        design_misses = 0
        for target_index in range(14):
            symbol = start + target_index
            target = Target(true_correlation, noise, positions, symbol)
            design = target.nmse(taps[40 + 4 * target_index:44 + 4 * target_index])
            nearest_index, nearest = target.nearest()
            best, subset = reference(target, code, coded_correlation)
            design_sum += design
            nearest_sum += nearest
            reference_sum += best
            over_nearest = decibels(design) - min(decibels(nearest), 0.0)
            over_reference = decibels(design) - decibels(best)
            worst_nearest = max(worst_nearest, over_nearest)
            worst_reference = max(worst_reference, over_reference)
            faults = []
            if over_nearest > NEAREST_MARGIN_DB:
                faults.append("nearest")
            if over_reference > REFERENCE_MARGIN_DB:
                faults.append("reference")
            if faults:
                design_misses += 1
                lines.append(f"{name}: design {index} (code {code}), target {target_index} (OFDM symbol {symbol}): "
                             f"NMSE {decibels(design):.2f} dB, nearest symbol {nearest_index} alone "
                             f"{decibels(nearest):.2f} dB, reference {decibels(best):.2f} dB on positions "
                             f"{list(subset)}, misses {' and '.join(faults)}")
        design_mean = decibels(design_sum / 14)
        nearest_mean = decibels(nearest_sum / 14)
        reference_mean = decibels(reference_sum / 14)
        mean_verdict = "not required"
        if nearest_mean - reference_mean >= REFERENCE_GAIN_DB:
            if nearest_mean - design_mean >= DESIGN_GAIN_DB:
                mean_verdict = "met"
            else:
                mean_verdict = "MISSED"
                design_misses += 1
        misses += design_misses
        verdict = "FAIL" if design_misses else "PASS"
        lines.append(f"{name}: design {index} (code {code}, TARGET_START {start}): {verdict}, mean NMSE "
                     f"{design_mean:.2f} dB, nearest symbols {nearest_mean:.2f} dB, reference "
                     f"{reference_mean:.2f} dB, gain bar {mean_verdict}")
    return misses, lines, worst_nearest, worst_reference


def main():
    parser = argparse.ArgumentParser(description="time filters against the Wiener filter of the positions inside the table")
    parser.add_argument("--model", type=Path, default=ROOT / "model", help="model folder to run")
    args = parser.parse_args()

    # the chosen model goes ahead of the checkout's own
    model_folder = args.model.resolve()
    if model_folder.name != "model" or not (model_folder / "hatvan_model.py").is_file():
        print(f"time interpolation: FAIL, {args.model} is no model folder")
        return 1
    sys.path.insert(0, str(model_folder.parent))
    import gen_cases
    from model import hatvan_model
    from model.tables import SYMBOL_SECONDS, bessel_j0
    print(f"model {Path(hatvan_model.__file__).parent}")

    def correlation_at(hertz):
        return lambda symbols: bessel_j0(2 * math.pi * hertz * SYMBOL_SECONDS * symbols)

    noise = 10 ** (-gen_cases.TIME_SNR_DB / 10)
    failing = []
    for name, (_, doppler, _, _) in gen_cases.INTERPOLATION_CASES.items():
        stimulus = gen_cases.FOLDER / name / gen_cases.BENCH_TEST / "stimulus.txt"
        if not stimulus.is_file():
            print(f"{name}: FAIL, no stimulus {stimulus}")
            failing.append(name)
            continue
        model = hatvan_model.HatvanModel()
        feed(model, stimulus)
        designs = [record for record in model.bursts if record["flags"] & hatvan_model.DESIGNED]
        if not designs or len(designs) != len(model.coef_sets):
            print(f"{name}: FAIL, {len(designs)} designs and {len(model.coef_sets)} coefficient sets")
            failing.append(name)
            continue
        misses, lines, worst_nearest, worst_reference = judge(name, doppler, noise, designs, model.coef_sets,
                                                              correlation_at)
        print("\n".join(lines))
        print(f"{name}: {'FAIL' if misses else 'PASS'}, {len(designs)} designs at {doppler} Hz, {misses} misses, "
              f"largest excess {worst_nearest:.2f} dB over the nearest symbol or none and {worst_reference:.2f} dB "
              f"over the reference")
        if misses:
            failing.append(name)

    cases = len(gen_cases.INTERPOLATION_CASES)
    print(f"time interpolation: {'FAIL' if failing else 'PASS'}, {len(failing)} of {cases} cases miss a bar")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
