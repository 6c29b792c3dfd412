import math

SLOT_SECONDS = 0.5e-3
SYMBOL_SECONDS = SLOT_SECONDS / 14
SUBCARRIER_HZ = 30e3
ENTRIES = 128

# one Doppler code is 10 Hz and one delay code 10 ns with these steps
TIME_STEP_HZ = 80.0
FREQ_STEP = 0.0048


def bessel_j0(x):
    term = 1.0
    total = 1.0
    half_square = (x / 2) ** 2
    for m in range(1, 60):
        term *= -half_square / (m * m)
        total += term
        if abs(term) < 1e-18:
            break
    return total


def q15(value):
    return max(-32768, min(32767, int(math.floor(value * 32768 + 0.5))))


def time_value(n):
    return bessel_j0(2 * math.pi * TIME_STEP_HZ * SYMBOL_SECONDS * n)


def freq_value(n):
    return 1 / complex(1, 2 * math.pi * FREQ_STEP * n)


def time_table():
    return [q15(time_value(n)) for n in range(ENTRIES)]


def freq_table():
    return [(q15(freq_value(n).real), q15(freq_value(n).imag)) for n in range(ENTRIES)]


def table_words():
    words = [value & 0xFFFF for value in time_table()]
    words += [((re & 0xFFFF) << 16) | (im & 0xFFFF) for re, im in freq_table()]
    return words
