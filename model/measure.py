import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import cov, tables
from model.channel import Channel
from model.gen_cases import Case
from model.hatvan_model import DESIGNED, NOISE_FLOOR, NUM_RB, WRITABLE, active_config
from model.tables import SYMBOL_SECONDS

SCENARIOS = {
    "shift": (dict(shift_hz=1000, snr_db=30), 4, {"mean_hz": 1000, "doppler_code": 0}),
    "spread": (dict(doppler_hz=300, delay_seconds=300e-9, snr_db=20), 6, {"doppler_code": 30, "delay_code": 30}),
    "flat10": (dict(snr_db=10), 4, {"doppler_code": 0, "delay_code": 0}),
}


def estimate(seed, channel_args, bursts, num_rb=50):
    case = Case("measure", "")
    case.table()
    case.write(NUM_RB, num_rb)
    channel = Channel(seed, **channel_args)
    for _ in range(bursts):
        case.burst(channel, num_rb)
    record = case.model.bursts[-1]
    if not record["flags"] & DESIGNED:
        raise RuntimeError(f"seed {seed}: flags {record['flags']:#x}")
    result = dict(record["estimate"])
    result["mean_hz"] = result["mean_doppler"] / 65536 / (4 * SYMBOL_SECONDS)
    return result


def least_eigenvalue(matrix, size):
    full = np.zeros((size, size), dtype=complex)
    for (i, j), (re, im) in matrix.items():
        full[i, j] = complex(re, im) / (1 << 20)
        full[j, i] = full[i, j].conjugate()
    return np.linalg.eigvalsh(full)[0]


# least eigenvalue over all codes and time systems, with the least load
def matrices():
    shadow = {address: value for address, (_, value) in WRITABLE.items()}
    shadow[NOISE_FLOOR] = 0x0020
    cfg = active_config(shadow)
    table = tables.table_words()
    print(f"{'matrix':9} {'codes':>8} {'least eigenvalue':>17} {'at code':>8}")
    for name, code in (("frequency", "delay_code"), ("time", "doppler_code")):
        values = []
        for value in range(256):
            est = {"doppler_code": 0, "delay_code": 0, "noise": 0, code: value}
            built = cov.build(est, cfg, table)
            if name == "frequency":
                least = least_eigenvalue(built["freq_matrix"], 10)
            else:
                least = min(least_eigenvalue(system["matrix"], 4) for system in built["time_systems"])
            values.append((least, value))
        for low, high in ((0, 60), (0, 255)):
            worst = min(values[low:high + 1])
            print(f"{name:9} {low:3} {high:3} {worst[0]:17.4f} {worst[1]:8}")


def main():
    parser = argparse.ArgumentParser(description="estimation error over channel seeds")
    parser.add_argument("--seeds", type=int, default=20)
    parser.add_argument("--first", type=int, default=1000)
    parser.add_argument("--matrices", action="store_true", help="least eigenvalue of the model matrices")
    args = parser.parse_args()
    if args.matrices:
        matrices()
        return
    print(f"{'scenario':8} {'quantity':13} {'truth':>6} {'min':>8} {'max':>8} {'mean':>8} {'worst':>7}")
    for name, (channel_args, bursts, truths) in SCENARIOS.items():
        results = [estimate(seed, channel_args, bursts) for seed in range(args.first, args.first + args.seeds)]
        for quantity, truth in truths.items():
            values = [r[quantity] for r in results]
            worst = max(abs(v - truth) for v in values)
            print(f"{name:8} {quantity:13} {truth:6} {min(values):8.1f} {max(values):8.1f} "
                  f"{sum(values) / len(values):8.1f} {worst:7.1f}")


if __name__ == "__main__":
    main()
