from model import chol, cov, spread
from model import fixed
from model import packets as pk

LANES = 4
FULL_MASK = (1 << 64) - 1

# ID version field: 1 in A0 to C0, 2 in C1
VERSION = 1
VERSION_C1 = 2

# registers
ID = 0x00
NUM_RB = 0x01
NUM_LAGS = 0x02
TRS_POS = 0x03
CLASS_SEP = 0x04
ALPHA = 0x05
POWER_MIN = 0x06
NOISE_FLOOR = 0x07
TARGET_START = 0x08
STATUS = 0x10
BURST_COUNT = 0x11
DROPPED = 0x12
SEQUENCE_ERRORS = 0x13
CLAMP_COUNT = 0x14
LOW_POWER_COUNT = 0x15
SYMBOL_CYCLES = 0x16
FILTER_CYCLES = 0x17
SPREAD = 0x18
DOPPLER_NOISE = 0x19

# field mask and reset value of every writable register
WRITABLE = {
    NUM_RB: (0x1FF, 273),
    NUM_LAGS: (0xF, 8),
    TRS_POS: (0x1F1F1F1F, 0x16120804),
    CLASS_SEP: (0x1F1F1F1F, 0x120E0A04),
    ALPHA: (0x1FF, 64),
    POWER_MIN: (0xFFFFFFFF, 0x1000),
    NOISE_FLOOR: (0xFFFF, 0x0040),
    TARGET_START: (0x1F, 0),
}

MIN_LOAD = 0x0020

# report flags
DESIGNED = 0x01
LOW_POWER = 0x02
CANCELLED = 0x04
TABLE_INVALID = 0x08
CLAMPED = 0x10

# registers whose value waits on a design in flight
DESIGN_REGISTERS = (BURST_COUNT, CLAMP_COUNT, LOW_POWER_COUNT, SPREAD, DOPPLER_NOISE)

# status bits that only settle once every design has ended
STATUS_TIMED = 0b110110

# C1's sticky stall flags
STATUS_COEF_HELD = 6
STATUS_REPORT_HELD = 7

# downstream readies that a stimulus holds low. Stalls of rpt_ready for 8 cycles in 9 hold no
# word for long and leave the flags as they are
HOLD_COEF = 1
HOLD_REPORT = 2
HOLD_STALLS = 4


def bytes_of(value):
    return [(value >> (8 * n)) & 0x1F for n in range(4)]


def active_config(shadow):
    trs_pos = bytes_of(shadow[TRS_POS])
    class_sep = bytes_of(shadow[CLASS_SEP])
    pair_class = []
    pair_valid = []
    for later, earlier in fixed.PAIRS:
        separation = trs_pos[later] - trs_pos[earlier]
        matches = [c for c in range(4) if class_sep[c] == separation]
        pair_valid.append(bool(matches))
        pair_class.append(matches[0] if matches else 0)
    return {
        "num_rb": min(max(shadow[NUM_RB], 1), 273),
        "num_lags": min(max(shadow[NUM_LAGS], 1), 8),
        "trs_pos": trs_pos,
        "class_sep": class_sep,
        "pair_class": pair_class,
        "pair_valid": pair_valid,
        "alpha": min(max(shadow[ALPHA], 1), 256),
        "power_min": shadow[POWER_MIN],
        "noise_floor": max(shadow[NOISE_FLOOR], MIN_LOAD),
        "target_start": shadow[TARGET_START],
    }


def history_key(cfg):
    return (cfg["num_rb"], cfg["num_lags"], tuple(cfg["trs_pos"]), tuple(cfg["class_sep"]))


def pack_taps(taps):
    words = []
    for n in range(0, len(taps), 2):
        word = 0
        for half, (re, im) in enumerate(taps[n:n + 2]):
            word |= (((re & 0xFFFF) << 16) | (im & 0xFFFF)) << (32 * half)
        words.append(word)
    return words


class HatvanModel:
    def __init__(self, lanes=LANES, c1=False):
        self.lanes = lanes
        self.c1 = c1
        self.coef_sets = []
        self.reports = []
        self.packets = 0
        self.overflows = []
        self.bursts = []
        self.holds = 0
        self.reset()

    def reset(self):
        self.shadow = {address: value for address, (_, value) in WRITABLE.items()}
        self.active = active_config(self.shadow)
        self.change_pending = False
        self.table = [0] * 256
        self.table_valid = False
        self.history = [(0, 0)] * fixed.ACC_WORDS
        self.history_valid = False
        self.filters_valid = False
        self.estimates = {"doppler_code": 0, "delay_code": 0, "mean_doppler": 0, "noise": 0}
        self.counters = {name: 0 for name in
                         ("burst_count", "dropped", "sequence_errors", "clamp_count", "low_power_count")}
        self.burst_open = False
        self.next_pos = 0
        self.acc = [(0, 0)] * fixed.ACC_WORDS
        self.stored = [None] * 4
        self.state = "header"
        self.packet = None
        self.pending = []
        self.coef_held = False
        self.report_held = False
        self.sets_unsent = 0
        self.bursts_unsent = 0
        self.commit_blocked = False
        self.reports_deferred = 0

    # stimulus

    def feed(self, items):
        for item in items:
            if item[0] == "W":
                self.word(item[1], item[2])
            elif item[0] == "R":
                self.wait(item[1])

    def word(self, last, data):
        if self.state == "discard":
            if last:
                self.state = "header"
        elif self.state == "header":
            self.header(last, data)
        else:
            self.payload(last, data)

    def wait(self, count):
        if count > self.packets:
            raise ValueError(f"wait for {count} report packets, only {self.packets} will come")
        if count == self.packets:
            self.pending = []

    # a ready is held low from its point in the stimulus until its release, which lets every held
    # word leave. The stimulus holds a ready only while its stream is quiet
    def hold(self, holds):
        self.holds = holds
        if not holds & HOLD_COEF:
            self.sets_unsent = 0
            self.commit_blocked = False
            for _ in range(self.reports_deferred):
                self.offer_burst_report()
            self.reports_deferred = 0
        if not holds & HOLD_REPORT:
            self.bursts_unsent = 0

    # parser

    def header(self, last, data):
        head = pk.fields(data)
        kind = head["kind"]
        length = head["length"]
        address = head["address"]
        if kind == pk.TRS:
            self.trs_header(last, head["symbol"], length)
        elif kind in (pk.CFG_WRITE, pk.TABLE_LOAD):
            if length == 0 or address + length > 256 or last:
                self.drop(kind, last, applied=False)
            else:
                self.open_packet(kind, 0, length, address)
        elif kind == pk.CFG_READ:
            if length != 0 or not last:
                self.drop(kind, last)
            else:
                self.readback(address)
        else:
            self.drop(kind, last)

    def trs_header(self, last, pos, length):
        num_rb = active_config(self.shadow)["num_rb"] if pos == 0 else self.active["num_rb"]
        if length != 3 * num_rb or last:
            self.drop(pk.TRS, last)
            return
        if pos != 0 and not (self.burst_open and pos == self.next_pos):
            self.count("sequence_errors")
            if self.burst_open:
                self.cancel()
            self.state = "discard"
            return
        if pos == 0:
            if self.burst_open:
                self.cancel()
            self.start_burst()
        self.open_packet(pk.TRS, pos, length, 0)

    def open_packet(self, kind, pos, length, address):
        self.packet = {"kind": kind, "pos": pos, "length": length, "address": address, "words": []}
        self.state = "payload"

    def payload(self, last, data):
        packet = self.packet
        index = len(packet["words"])
        final = index == packet["length"] - 1
        if last != final:
            self.packet = None
            self.drop(packet["kind"], last)
            return
        packet["words"].append(data)
        if packet["kind"] == pk.CFG_WRITE:
            self.write_register(packet["address"] + index, data & 0xFFFFFFFF)
        elif packet["kind"] == pk.TABLE_LOAD:
            self.table[packet["address"] + index] = data & 0xFFFFFFFF
        if final:
            self.state = "header"
            self.packet = None
            if packet["kind"] == pk.TABLE_LOAD and packet["address"] == 0 and packet["length"] == 256:
                self.table_valid = True
            elif packet["kind"] == pk.TRS:
                self.symbol_end(packet["pos"], packet["words"])

    def drop(self, kind, last, applied=True):
        self.count("dropped")
        if kind == pk.TRS and self.burst_open:
            self.cancel()
        if kind == pk.TABLE_LOAD and applied:
            self.table_valid = False
        self.state = "header" if last else "discard"

    # configuration

    def write_register(self, address, value):
        if address not in WRITABLE:
            return
        self.shadow[address] = value & WRITABLE[address][0]
        self.change_pending = active_config(self.shadow) != self.active

    # readback value, and the mask of its bits that do not depend on timing
    def register(self, address):
        in_flight = bool(self.pending)
        counters = self.counters
        if address == ID:
            version = VERSION_C1 if self.c1 else VERSION
            return 0x48540000 | version << 8 | (self.lanes & 0xF), 0xFFFFFFF0
        if address in WRITABLE:
            return self.shadow[address], 0xFFFFFFFF
        if address == STATUS:
            value = (int(self.table_valid) | int(self.burst_open) << 1
                     | int(self.change_pending) << 3 | int(self.history_valid) << 4
                     | int(self.filters_valid) << 5)
            mask = 0xFFFFFFFF & ~(STATUS_TIMED if in_flight else 0)
            if self.c1:
                value |= int(self.coef_held) << STATUS_COEF_HELD | int(self.report_held) << STATUS_REPORT_HELD
                if self.holds & HOLD_COEF:
                    mask &= ~(1 << STATUS_COEF_HELD)
                if self.holds & HOLD_REPORT:
                    mask &= ~(1 << STATUS_REPORT_HELD)
            return value, mask
        if address in (SYMBOL_CYCLES, FILTER_CYCLES):
            return 0, 0xFFFF0000
        values = {
            BURST_COUNT: counters["burst_count"],
            DROPPED: counters["dropped"],
            SEQUENCE_ERRORS: counters["sequence_errors"],
            CLAMP_COUNT: counters["clamp_count"],
            LOW_POWER_COUNT: counters["low_power_count"],
            SPREAD: self.estimates["doppler_code"] << 16 | self.estimates["delay_code"],
            DOPPLER_NOISE: (self.estimates["mean_doppler"] & 0xFFFF) << 16 | self.estimates["noise"],
        }
        value = values.get(address, 0)
        if in_flight and address in DESIGN_REGISTERS:
            return value, 0
        return value, 0xFFFFFFFF

    def readback(self, address):
        value, mask = self.register(address)
        word = 0x02 << 56 | address << 48 | value
        self.emit("readback", [[1, word, (FULL_MASK & ~0xFFFFFFFF) | mask]])

    # counters and reports

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)
        shift = {"dropped": 48, "sequence_errors": 32}.get(name)
        if shift is not None:
            for entry in self.pending:
                entry["words"][2][2] &= ~(0xFFFF << shift)

    def emit(self, kind, words):
        entry = {"kind": kind, "words": words}
        self.reports.append(entry)
        self.packets += 1
        return entry

    def burst_report(self, flags):
        self.count("burst_count")
        counters = self.counters
        est = self.estimates
        words = [
            0x01 << 56 | flags << 40 | counters["burst_count"] << 16,
            est["doppler_code"] << 48 | est["delay_code"] << 32
            | (est["mean_doppler"] & 0xFFFF) << 16 | est["noise"],
            counters["dropped"] << 48 | counters["sequence_errors"] << 32
            | counters["clamp_count"] << 16 | counters["low_power_count"],
        ]
        entry = self.emit("burst", [[int(n == 2), word, FULL_MASK] for n, word in enumerate(words)])
        entry["flags"] = flags
        self.pending.append(entry)

        # a commit that waits stops the sequencer, so this report and every later one wait for
        # the coefficient port's release
        if self.commit_blocked:
            self.reports_deferred += 1
        else:
            self.offer_burst_report()

    # readbacks never set REPORT_HELD, so only burst reports are counted while the port is held
    def offer_burst_report(self):
        if self.holds & HOLD_REPORT:
            if self.bursts_unsent:
                self.report_held = True
            self.bursts_unsent += 1

    # bursts

    def start_burst(self):
        active = active_config(self.shadow)
        if history_key(active) != history_key(self.active):
            self.history_valid = False
        self.active = active
        self.change_pending = False
        self.burst_open = True
        self.next_pos = 0
        self.stored = [None] * 4

    def cancel(self):
        self.burst_open = False
        self.bursts.append({"flags": CANCELLED})
        self.burst_report(CANCELLED)

    def symbol_end(self, pos, words):
        cfg = self.active
        res = fixed.words_to_array(words)
        averages = fixed.rb_averages(res)
        flush, powers = fixed.symbol_flush(res, averages, self.stored, pos, cfg["num_lags"],
                                        cfg["pair_class"], cfg["pair_valid"])
        self.stored[pos] = averages

        new = []
        for address, (re, im) in enumerate(flush):
            for part in (re, im):
                if fixed.wrap(part, fixed.LANE_BITS) != part:
                    self.overflows.append(f"lane sum {address} of symbol {pos}: {part}")
            new.append((fixed.acc_word(fixed.wrap(re, fixed.LANE_BITS)), fixed.acc_word(fixed.wrap(im, fixed.LANE_BITS))))
        for address, power in enumerate(powers):
            if power >= 1 << fixed.LANE_BITS:
                self.overflows.append(f"power {address} of symbol {pos}: {power}")
            new.append((fixed.acc_word(power & ((1 << fixed.LANE_BITS) - 1)), 0))

        if pos == 0:
            self.acc = new
        else:
            summed = []
            for (re, im), (add_re, add_im) in zip(self.acc, new):
                for part in (re + add_re, im + add_im):
                    if fixed.wrap(part, fixed.WORD_BITS) != part:
                        self.overflows.append(f"accumulator word at symbol {pos}: {part}")
                summed.append((fixed.wrap(re + add_re, fixed.WORD_BITS), fixed.wrap(im + add_im, fixed.WORD_BITS)))
            self.acc = summed

        self.next_pos = pos + 1
        if pos == 3:
            self.burst_open = False
            self.end_burst()

    def end_burst(self):
        cfg = self.active
        first = not self.history_valid
        self.history = [(fixed.fold(h_re, s_re, cfg["alpha"], first), fixed.fold(h_im, s_im, cfg["alpha"], first))
                        for (h_re, h_im), (s_re, s_im) in zip(self.history, self.acc)]
        self.history_valid = True
        record = {"acc": list(self.acc), "history": list(self.history), "cfg": dict(cfg)}

        if not self.table_valid:
            flags = TABLE_INVALID
        else:
            flags, record["estimate"], record["clamps"] = self.design(cfg)
        record["flags"] = flags
        self.bursts.append(record)
        self.burst_report(flags)

    def design(self, cfg):
        estimate = spread.estimate(list(self.history), dict(cfg), list(self.table), dict(self.estimates))
        if estimate["low_power"]:
            self.count("low_power_count")
            return LOW_POWER, estimate, 0
        self.estimates = {key: int(estimate[key]) for key in self.estimates}

        built = cov.build(estimate, dict(cfg), list(self.table))
        taps = [(0, 0)] * 96
        freq_taps, freq_clamps = chol.solve(built["freq_matrix"], 10, built["freq_rhs"])
        for phase, vector in enumerate(freq_taps):
            for i, tap in enumerate(vector):
                taps[10 * phase + i] = tap
        time_clamps = 0
        for system in built["time_systems"]:
            time_taps, clamps = chol.solve(system["matrix"], 4, system["rhs"])
            time_clamps += clamps
            for target, vector in zip(system["targets"], time_taps):
                for i, tap in enumerate(vector):
                    taps[40 + 4 * target + i] = tap

        clamps = freq_clamps + time_clamps
        for _ in range(clamps):
            self.count("clamp_count")
        self.coef_sets.append(pack_taps(taps))
        self.filters_valid = True
        if self.holds & HOLD_COEF:
            if self.sets_unsent:
                self.coef_held = True
                self.commit_blocked = True
            self.sets_unsent += 1
        flags = DESIGNED | (CLAMPED if clamps else 0)
        return flags, estimate, clamps
