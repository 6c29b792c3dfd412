import argparse
import math
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

# A target's filter may lose at most this much against its nearest TRS symbol's
# own estimate. A target past the table gets taps that select that symbol only to
# within the solver's rounding to Q2.13, which costs up to a few thousandths of a
# dB, and the Doppler codes step by 10 Hz.
TOLERANCE_DB = 0.1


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


def main():
    parser = argparse.ArgumentParser(description="time filters against the nearest TRS symbol's estimate")
    parser.add_argument("--model", type=Path, default=ROOT / "model", help="model folder to run")
    args = parser.parse_args()

    # the chosen model goes ahead of the checkout's own
    model_folder = args.model.resolve()
    if model_folder.name != "model" or not (model_folder / "hatvan_model.py").is_file():
        print(f"time quality: FAIL, {args.model} is no model folder")
        return 1
    sys.path.insert(0, str(model_folder.parent))
    import gen_cases
    from model import hatvan_model
    from model.tables import SYMBOL_SECONDS, bessel_j0
    print(f"model {Path(hatvan_model.__file__).parent}")

    noise = 10 ** (-gen_cases.TIME_SNR_DB / 10)
    status = 0
    for name, (_, doppler, _, _) in gen_cases.TIME_CASES.items():
        stimulus = gen_cases.FOLDER / name / gen_cases.BENCH_TEST / "stimulus.txt"
        model = hatvan_model.HatvanModel()
        feed(model, stimulus)
        designs = [record for record in model.bursts if record["flags"] & hatvan_model.DESIGNED]
        if not designs or len(designs) != len(model.coef_sets):
            print(f"{name}: FAIL, {len(designs)} designs and {len(model.coef_sets)} coefficient sets")
            status = 1
            continue

        def correlation(symbols):
            return bessel_j0(2 * math.pi * doppler * SYMBOL_SECONDS * symbols)

        misses = 0
        worst = -math.inf
        for index, (record, words) in enumerate(zip(designs, model.coef_sets)):
            taps = model_taps(words)
            positions = record["cfg"]["trs_pos"]
            start = record["cfg"]["target_start"]
            matrix = np.array([[correlation(i - j) for j in positions] for i in positions]) + noise * np.eye(4)
            for target in range(14):
                symbol = start + target
                weights = np.array(taps[40 + 4 * target:44 + 4 * target])
                vector = np.array([correlation(symbol - position) for position in positions])
                nmse = 1 - 2 * np.real(weights @ vector) + np.real(np.conj(weights) @ matrix @ weights)
                nearest = min(range(4), key=lambda k: abs(symbol - positions[k]))
                own = 2 - 2 * correlation(symbol - positions[nearest]) + noise
                excess = 10 * math.log10(nmse / own)
                worst = max(worst, excess)
                if excess > TOLERANCE_DB:
                    misses += 1
                    if misses <= 10:
                        print(f"{name}: design {index} (Doppler code {record['estimate']['doppler_code']}), target "
                              f"{target} (OFDM symbol {symbol}): NMSE {10 * math.log10(nmse):.2f} dB, nearest TRS "
                              f"symbol {nearest} alone {10 * math.log10(own):.2f} dB")
        verdict = "PASS" if misses == 0 else "FAIL"
        print(f"{name}: {verdict}, {len(designs)} designs of 14 targets at {doppler} Hz, {misses} worse than the "
              f"nearest symbol by over {TOLERANCE_DB} dB, largest excess {worst:.3f} dB")
        if misses:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
