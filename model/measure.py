import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.channel import Channel
from model.gen_cases import Case
from model.hatvan_model import DESIGNED, NUM_RB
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


def main():
    parser = argparse.ArgumentParser(description="estimation error over channel seeds")
    parser.add_argument("--seeds", type=int, default=20)
    parser.add_argument("--first", type=int, default=1000)
    args = parser.parse_args()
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
