import functools
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import chol, cov, fixed, gen_cases, tables
from model.channel import BURST_PERIOD_SECONDS, Channel, constant_symbol
from model.fixed import PAIRS, WORD_RE_POWER
from model.gen_cases import Case, moderate, step_table
from model.hatvan_model import (ALPHA, CLAMPED, DESIGNED, HOLD_COEF, HOLD_REPORT, HOLD_STALLS, ID, LOW_POWER,
                                NOISE_FLOOR, NUM_RB, STATUS, STATUS_COEF_HELD, STATUS_REPORT_HELD)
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
NOISE_FLOOR_RESET = 0x0040

PRODUCT_SUM = fixed.product_sum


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
    time_clamps = sum(chol.factor(system["matrix"], 4)[2] for system in built["time_systems"])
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


# time systems over every Doppler code, each position set at three target starts
TABLE_REACH = 127 * 8
POSITION_SETS = [(4, 8, 18, 22), (18, 8, 22, 4), (3, 7, 11, 5), (4, 4, 18, 22), (0, 1, 2, 3), (0, 10, 20, 30)]
TARGET_STARTS = (0, 7, 28)
DOPPLER_HZ_PER_CODE = 10
NOISE_SHARE = 0x0148
ANGLES = np.arange(128) * 2 * np.pi / 128

# taps are rounded to Q2.13, so a filter may miss its bound by this much
NMSE_TOLERANCE_DB = 0.01


def inside(code, separation):
    return code * abs(separation) <= TABLE_REACH


def used_positions(code, positions, symbol):
    """Positions nearest first, the lower index on a tie, each kept while all its reads stay inside."""
    order = sorted(range(4), key=lambda i: (abs(symbol - positions[i]), i))
    kept = []
    for i in order:
        if inside(code, symbol - positions[i]) and all(inside(code, positions[i] - positions[j]) for j in kept):
            kept.append(i)
    return tuple(i in kept for i in range(4))


def time_value(table, code, separation):
    position = code * abs(separation)
    n = min(position >> 3, 127)
    fraction = 0 if position >> 3 >= 127 else position & 7
    low = fixed.wrap(table[n], 16)
    high = fixed.wrap(table[min(n + 1, 127)], 16)
    return (low + (((high - low) * fraction + 4) >> 3)) << 5, 0


@functools.cache
def time_designs():
    table = tables.table_words()
    designs = []
    for positions in POSITION_SETS:
        for start in TARGET_STARTS:
            cfg = {"noise_floor": NOISE_FLOOR_RESET, "trs_pos": list(positions), "target_start": start}
            for code in range(256):
                est = {"doppler_code": code, "delay_code": 0, "noise": NOISE_SHARE}
                designs.append((cfg, est, cov.build(est, cfg, table)["time_systems"]))
    return designs


def test_time_systems_read_inside_the_table():
    for cfg, est, systems in time_designs():
        code = est["doppler_code"]
        positions = cfg["trs_pos"]
        where = f"code {code}, positions {positions}, start {cfg['target_start']}"
        for system in systems:
            for (i, j), value in system["matrix"].items():
                if i != j and value != (0, 0):
                    assert inside(code, positions[i] - positions[j]), f"{where}: matrix ({i}, {j})"
            for target, vector in zip(system["targets"], system["rhs"]):
                for i, value in enumerate(vector):
                    if value != (0, 0):
                        separation = cfg["target_start"] + target - positions[i]
                        assert inside(code, separation), f"{where}: target {target}, entry {i}"


def test_unused_positions_get_zero_taps():
    targets = empty = 0
    for cfg, est, systems in time_designs():
        for system in systems:
            taps, _ = chol.solve(system["matrix"], cov.TIME_SIZE, system["rhs"])
            for target, vector in zip(system["targets"], taps):
                used = used_positions(est["doppler_code"], cfg["trs_pos"], cfg["target_start"] + target)
                targets += 1
                empty += not any(used)
                for i, tap in enumerate(vector):
                    if not used[i]:
                        assert tap == (0, 0), f"code {est['doppler_code']}, {cfg}, target {target}: {vector}"
    assert 0 < empty < targets


def test_designs_inside_the_table_are_unchanged():
    table = tables.table_words()
    inside_designs = 0
    for cfg, est, systems in time_designs():
        code = est["doppler_code"]
        positions = cfg["trs_pos"]
        symbols = [cfg["target_start"] + target for target in range(cov.TIME_TARGETS)]
        reads = [p - q for p in positions for q in positions] + [s - p for s in symbols for p in positions]
        if not all(inside(code, separation) for separation in reads):
            continue
        inside_designs += 1
        load = max(est["noise"], cfg["noise_floor"], 0x0020) << 5
        matrix = {}
        for i in range(4):
            for j in range(i + 1):
                re, im = time_value(table, code, positions[i] - positions[j])
                matrix[(i, j)] = (re + load, im) if i == j else (re, im)
        rhs = [[time_value(table, code, s - p) for p in positions] for s in symbols]
        assert len(systems) == 1
        assert systems[0]["used"] == (True,) * 4
        assert systems[0]["targets"] == list(range(cov.TIME_TARGETS))
        assert systems[0]["matrix"] == matrix
        assert systems[0]["rhs"] == rhs
    assert inside_designs > 0


def test_time_system_count_rule():
    several = 0
    for cfg, est, systems in time_designs():
        expected = []
        for target in range(cov.TIME_TARGETS):
            used = used_positions(est["doppler_code"], cfg["trs_pos"], cfg["target_start"] + target)
            if not expected or (used != expected[-1][0] and any(used)):
                expected.append((used, []))
            expected[-1][1].append(target)
        got = [(system["used"], system["targets"]) for system in systems]
        assert got == expected, f"code {est['doppler_code']}, {cfg}"
        several += len(systems) > 1
    assert several > 0


def correlation(code, separation):
    x = 2 * np.pi * DOPPLER_HZ_PER_CODE * code * separation * SYMBOL_SECONDS
    return np.mean(np.cos(x * np.sin(ANGLES)))


@pytest.mark.parametrize("start", [0, 28])
def test_time_filters_beat_nearest_symbol(start):
    positions = [4, 8, 18, 22]
    cfg = {"noise_floor": NOISE_FLOOR_RESET, "trs_pos": positions, "target_start": start}
    share = NOISE_SHARE / 32768
    table = tables.table_words()
    for code in range(256):
        est = {"doppler_code": code, "delay_code": 0, "noise": NOISE_SHARE}
        covariance = np.array([[correlation(code, p - q) for q in positions] for p in positions])
        covariance += share * np.eye(4)
        for system in cov.build(est, cfg, table)["time_systems"]:
            taps, _ = chol.solve(system["matrix"], cov.TIME_SIZE, system["rhs"])
            for target, vector in zip(system["targets"], taps):
                symbol = start + target
                weights = np.array([complex(re, im) / 8192 for re, im in vector])
                cross = np.array([correlation(code, symbol - p) for p in positions])
                error = 1 - 2 * np.real(weights @ cross) + np.real(np.conj(weights) @ covariance @ weights)
                nearest = min(range(4), key=lambda i: (abs(symbol - positions[i]), i))
                alone = 2 * (1 - cross[nearest]) + share
                where = f"code {code}, target {target}: {nmse_db(error, 1):+.2f} dB, alone {nmse_db(alone, 1):+.2f} dB"
                assert nmse_db(error, alone) <= NMSE_TOLERANCE_DB, where
                assert nmse_db(error, 1) <= NMSE_TOLERANCE_DB, where


# revision C1

def c1_status(model):
    word, mask = model.reports[-1]["words"][0][1:]
    assert word >> 48 == 0x0210, f"last packet {word:016x} is no STATUS readback"
    return word & 0xFFFFFFFF, mask & 0xFFFFFFFF


def held_case(holds, bursts, reads=0):
    case = Case("test", "", c1=True)
    case.table()
    case.write(NUM_RB, 10)
    case.hold(holds)
    channel = moderate(21)
    for _ in range(bursts):
        case.burst(channel, 10)
        case.read(*[STATUS] * reads)
    case.hold(0)
    case.wait()
    case.read(STATUS)
    return case


def test_c1_id_reads_version_2():
    for c1, version in ((False, 1), (True, 2)):
        case = Case("test", "", c1=c1)
        case.read(ID)
        word, mask = case.model.reports[-1]["words"][0][1:]
        assert (word >> 8) & 0xFFFFFF == 0x485400 | version
        assert mask & 0xFFFFFF00 == 0xFFFFFF00


@pytest.mark.parametrize("holds, bursts, coef_held, report_held", [
    (HOLD_REPORT, 3, 0, 1),
    (HOLD_REPORT, 1, 0, 0),
    (HOLD_COEF, 2, 1, 0),
    (HOLD_COEF, 1, 0, 0),
    (HOLD_COEF | HOLD_REPORT, 2, 1, 0),
    (HOLD_STALLS, 3, 0, 0),
])
def test_c1_holds_set_one_flag(holds, bursts, coef_held, report_held):
    value, mask = c1_status(held_case(holds, bursts).model)
    assert (value >> STATUS_COEF_HELD) & 1 == coef_held
    assert (value >> STATUS_REPORT_HELD) & 1 == report_held
    assert mask == 0xFFFFFFFF


# both readies held over two bursts, then coef_ready released alone
def both_held_case():
    case = Case("test", "", c1=True)
    case.table()
    case.write(NUM_RB, 10)
    case.hold(HOLD_COEF | HOLD_REPORT)
    channel = moderate(21)
    for _ in range(2):
        case.burst(channel, 10)
    assert case.model.coef_held and not case.model.report_held
    case.hold(HOLD_REPORT)
    return case


def test_c1_report_waits_behind_a_held_commit():
    case = held_case(HOLD_COEF | HOLD_REPORT, 3)
    assert case.model.coef_held and not case.model.report_held
    case = both_held_case()
    assert case.model.coef_held and case.model.report_held


def test_c1_readbacks_leave_report_held_clear():
    case = held_case(HOLD_STALLS, 2, reads=16)
    readbacks = [entry for entry in case.model.reports if entry["kind"] == "readback"]
    assert len(readbacks) == 33
    for entry in readbacks:
        word, mask = entry["words"][0][1:]
        assert (word >> STATUS_REPORT_HELD) & 1 == 0
        assert (mask >> STATUS_REPORT_HELD) & 1 == 1


def test_c1_flags_clear_only_with_core_reset():
    model = both_held_case().model
    assert model.coef_held and model.report_held
    model.hold(0)
    model.reset()
    assert not model.coef_held and not model.report_held
    value, _ = model.register(STATUS)
    assert value >> STATUS_COEF_HELD == 0


def test_c1_flags_masked_while_held():
    case = Case("test", "", c1=True)
    case.hold(HOLD_COEF)
    case.read(STATUS)
    _, mask = c1_status(case.model)
    assert (mask >> STATUS_COEF_HELD) & 1 == 0
    assert (mask >> STATUS_REPORT_HELD) & 1 == 1


def test_c1_cases_are_current():
    for build in gen_cases.C1_BUILDERS:
        case = build()
        folder = gen_cases.CASES / gen_cases.C1_FOLDER / case.name
        stimulus = (folder / "stimulus.txt").read_text().splitlines()[1:]
        assert stimulus == case.lines, f"{folder} is older than its builder"
        report = (folder / "expected_report.txt").read_text().partition("\n")[2]
        assert report == gen_cases.report_text(case.model), f"{folder} is older than the model"


def test_c1_reports_of_the_other_cases_are_current():
    written = set()
    for folder in sorted(gen_cases.CASES.iterdir()):
        if folder.name == gen_cases.C1_FOLDER or not (folder / "stimulus.txt").exists():
            continue
        report = gen_cases.c1_report(folder)
        own = gen_cases.CASES / gen_cases.C1_FOLDER / folder.name / "expected_report.txt"
        if report is None:
            assert not own.exists(), f"{own} is left over"
        else:
            assert own.read_text() == report, f"{own} is older than the model"
            written.add(folder.name)
    assert written == {"config", "workload"}


# C0's mutant 9: bit 2 of lane 0's low partial product xi * yi[5:0] stuck at 0 takes 4 off the real
# part of about half the products of antennas 0 and 1 (LANES = 2). The estimator scales every sum
# so that the RE power has 18 bits, which drops that bias at -12 dBFS but not at -36 dBFS
def lane0_bias(x, y):
    re, im = PRODUCT_SUM(x, y)
    bias = ((x[..., 0] * (y[..., 0] & 63)) & 4).sum(axis=0)
    re = re.copy()
    re[:2] -= bias[:2]
    return re, im


@pytest.mark.parametrize("level, seen", [(-12.0, False), (-36.0, True)])
def test_weak_burst_shows_lane0_low_product_bit(monkeypatch, level, seen):
    def outputs(bias):
        if bias:
            monkeypatch.setattr(fixed, "product_sum", lane0_bias)
        case = Case("test", "")
        case.table()
        case.write(NUM_RB, gen_cases.FLAG_NUM_RB)
        channel = moderate(1313, level=level)
        for _ in range(2):
            case.burst(channel, gen_cases.FLAG_NUM_RB)
        monkeypatch.setattr(fixed, "product_sum", PRODUCT_SUM)
        return gen_cases.report_text(case.model), case.model.coef_sets

    assert (outputs(False) != outputs(True)) == seen
