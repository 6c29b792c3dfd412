import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import chol, cov, fixed
from model.channel import BURST_PERIOD_SECONDS, Channel, constant_symbol
from model.fixed import PAIRS, WORD_RE_POWER
from model.gen_cases import Case, moderate, step_table
from model.hatvan_model import ALPHA, CLAMPED, DESIGNED, LOW_POWER, NOISE_FLOOR, NUM_RB
from model.tables import SYMBOL_SECONDS

# test tolerances
MEAN_DOPPLER_HZ = 10
SHIFT_DOPPLER_CODE = 3
SPREAD_DOPPLER_CODES = 6
SPREAD_DELAY_CODES = 7
FLAT_DOPPLER_CODE = 15
FLAT_DELAY_CODE = 3
FILTER_NMSE_DB = -15
TAP_LIMIT = 32767 / 8192


def taps_of(words):
    taps = []
    for word in words:
        for half in (0, 32):
            re = fixed.wrap(word >> (half + 16), 16)
            im = fixed.wrap(word >> half, 16)
            taps.append(complex(re, im) / 8192)
    return np.array(taps)


def nmse_db(error, power):
    return 10 * np.log10(error / power)


def run(channel, bursts, num_rb=50, writes=()):
    case = Case("test", "")
    case.table()
    case.write(NUM_RB, num_rb)
    for address, value in writes:
        case.write(address, value)
    for _ in range(bursts):
        case.burst(channel, num_rb)
    return case.model


def last_estimate(model):
    record = model.bursts[-1]
    assert record["flags"] & DESIGNED, f"flags {record['flags']:#x}"
    return record["estimate"]


def mean_doppler_hz(estimate, separation=4):
    code = estimate["mean_doppler"]
    return code / 65536 / (separation * SYMBOL_SECONDS)


def test_shift_reads_mean_doppler():
    model = run(Channel(11, shift_hz=1000, snr_db=30), 4)
    estimate = last_estimate(model)
    assert abs(mean_doppler_hz(estimate) - 1000) <= MEAN_DOPPLER_HZ
    assert estimate["doppler_code"] <= SHIFT_DOPPLER_CODE


def test_spread_channel_codes():
    model = run(Channel(12, doppler_hz=300, delay_seconds=300e-9, snr_db=20), 6)
    estimate = last_estimate(model)
    assert abs(estimate["doppler_code"] - 30) <= SPREAD_DOPPLER_CODES
    assert abs(estimate["delay_code"] - 30) <= SPREAD_DELAY_CODES


def test_full_scale_sums_fit():
    case = Case("test", "")
    case.table()
    for pos in range(4):
        case.symbol(pos, constant_symbol(273, (-2048, -2048)))
    model = case.model
    assert model.overflows == []
    per_symbol = (819 * 2 * 2048 * 2048 + 8) >> 4
    assert model.bursts[-1]["acc"][WORD_RE_POWER] == (4 * per_symbol, 0)

    symbols = case.burst(Channel(13, doppler_hz=300, delay_seconds=300e-9, snr_db=30, level_dbfs=-6), 273)
    assert model.overflows == []
    assert len(model.bursts) == 2
    rails = [(word >> shift) & 0xFFF for words in symbols for word in words for shift in range(0, 96, 12)]
    assert 0x800 in rails


def test_flat_noiseless_keeps_pivots():
    model = run(Channel(14), 2, num_rb=20, writes=[(NOISE_FLOOR, 0x0020)])
    record = model.bursts[-1]
    built = cov.build(record["estimate"], record["cfg"], list(model.table))
    freq_clamps = chol.factor(built["freq_matrix"], 10)[2]
    time_clamps = chol.factor(built["time_matrix"], 4)[2]
    assert freq_clamps == time_clamps == 0
    assert record["clamps"] == freq_clamps + time_clamps
    assert record["flags"] == DESIGNED
    assert model.counters["clamp_count"] == 0
    taps = taps_of(model.coef_sets[-1])
    assert np.all(np.isfinite(taps))
    assert np.max(np.abs(np.concatenate([taps.real, taps.imag]))) < TAP_LIMIT


def test_zero_burst_is_low_power():
    model = run(Channel(15, doppler_hz=100, snr_db=20), 1, num_rb=20, writes=[(ALPHA, 256)])
    sets = len(model.coef_sets)
    kept = dict(model.estimates)
    case = Case("test", "")
    case.model = model
    for pos in range(4):
        case.symbol(pos, [0] * 60)
    assert model.bursts[-1]["flags"] == LOW_POWER
    assert len(model.coef_sets) == sets
    assert model.estimates == kept


def test_flat_channel_at_10db_reads_no_spread():
    model = run(Channel(16, snr_db=10), 4)
    estimate = last_estimate(model)
    assert estimate["doppler_code"] <= FLAT_DOPPLER_CODE
    assert estimate["delay_code"] <= FLAT_DELAY_CODE


def test_indefinite_table_clamps():
    case = Case("test", "")
    case.table(step_table())
    case.write(NUM_RB, 20)
    case.write(NOISE_FLOOR, 0x0020)
    case.burst(moderate(17), 20)
    record = case.model.bursts[-1]
    assert record["flags"] == DESIGNED | CLAMPED
    assert record["clamps"] > 0
    assert case.model.counters["clamp_count"] == record["clamps"]


def test_symbol_sums_follow_definitions():
    rng = np.random.default_rng(18)
    num_rb, num_lags, pos = 5, 8, 3
    res = rng.integers(-2048, 2048, (3 * num_rb, 4, 2))
    stored = [rng.integers(-2048, 2048, (num_rb, 4, 2)) for _ in range(3)] + [None]
    pair_class = [0, 1, 2, 1, 3, 3]
    pair_valid = [True, True, True, True, False, True]
    averages = fixed.rb_averages(res)
    flush, powers = fixed.symbol_flush(res, averages, stored, pos, num_lags, pair_class, pair_valid)

    def value(array, *index):
        return tuple(int(v) for v in array[index])

    for rb in range(num_rb):
        for antenna in range(4):
            for part in range(2):
                expected = fixed.rb_average(*(int(res[3 * rb + n, antenna, part]) for n in range(3)))
                assert averages[rb, antenna, part] == expected

    for lag in range(1, num_lags + 1):
        for antenna in range(4):
            total = [0, 0]
            for n in range(lag, 3 * num_rb):
                re, im = fixed.product(value(res, n, antenna), value(res, n - lag, antenna))
                total[0] += re
                total[1] += im
            assert flush[4 * (lag - 1) + antenna] == tuple(total)

    for cls in range(4):
        for antenna in range(4):
            total = [0, 0]
            for index, (later, earlier) in enumerate(PAIRS):
                if later == pos and pair_valid[index] and pair_class[index] == cls:
                    for rb in range(num_rb):
                        re, im = fixed.product(value(averages, rb, antenna), value(stored[earlier], rb, antenna))
                        total[0] += re
                        total[1] += im
            assert flush[32 + 4 * cls + antenna] == tuple(total)

    for antenna in range(4):
        assert powers[antenna] == sum(value(res, n, antenna)[0] ** 2 + value(res, n, antenna)[1] ** 2
                                      for n in range(3 * num_rb))
        assert powers[4 + antenna] == sum(value(averages, rb, antenna)[0] ** 2 + value(averages, rb, antenna)[1] ** 2
                                          for rb in range(num_rb))

    assert fixed.acc_word(-9) == -1 and fixed.acc_word(-8) == 0 and fixed.acc_word(7) == 0 and fixed.acc_word(8) == 1
    assert fixed.fold(100, 200, 64, True) == 200
    assert fixed.fold(100, 200, 64, False) == 125
    assert fixed.fold(-(1 << 31), (1 << 31) - 1, 256, False) == (1 << 31) - 1


@pytest.mark.parametrize("doppler_hz, delay_seconds", [(300, 300e-9), (100, 100e-9)])
def test_designed_filters_interpolate(doppler_hz, delay_seconds):
    channel = Channel(19, doppler_hz=doppler_hz, delay_seconds=delay_seconds, snr_db=20)
    model = run(channel, 4)
    taps = taps_of(model.coef_sets[-1])
    start = 3 * BURST_PERIOD_SECONDS

    # frequency taps weigh the pilots at 4i for the subcarrier 16 + p
    h = channel.response(start, np.arange(600))
    error = power = 0.0
    for phase in range(4):
        weights = taps[10 * phase:10 * phase + 10]
        for first in range(0, 560, 4):
            estimate = h[:, first + 4 * np.arange(10)] @ weights
            error += np.sum(np.abs(estimate - h[:, first + 16 + phase]) ** 2)
            power += np.sum(np.abs(h[:, first + 16 + phase]) ** 2)
    freq_nmse = nmse_db(error, power)

    # time taps weigh the burst's four TRS symbols for OFDM symbol t
    pilots = np.arange(0, 600, 4)
    symbols = [channel.response(start + ofdm * SYMBOL_SECONDS, pilots) for ofdm in (4, 8, 18, 22)]
    error = power = 0.0
    for target in range(14):
        weights = taps[40 + 4 * target:44 + 4 * target]
        estimate = sum(weights[i] * symbols[i] for i in range(4))
        truth = channel.response(start + target * SYMBOL_SECONDS, pilots)
        error += np.sum(np.abs(estimate - truth) ** 2)
        power += np.sum(np.abs(truth) ** 2)
    time_nmse = nmse_db(error, power)

    figures = f"time filters {time_nmse:.1f} dB, frequency filters {freq_nmse:.1f} dB"
    assert time_nmse <= FILTER_NMSE_DB, figures
    assert freq_nmse <= FILTER_NMSE_DB, figures
