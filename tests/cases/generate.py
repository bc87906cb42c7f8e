#!/usr/bin/env python3
# ============================================================================
# generate.py : writes the testbench cases from the reference model
# ============================================================================
#
# Case            exercises
# --------------- -------------------------------------------------------------
# workload        four beams with loops on, sustained input, throughput and power
# long_prefix     subframe boundary with a 136-sample prefix, loops on
# fractional      four beams on one delay path: 0.3, through zero to -0.3, back
# noise_gap       locked beam through noise-only and blanked symbols
# enable          weights loaded while disabled, start, flush and restart
# marks           samples before the first mark, early, missing and late marks
# swap            set swaps between banks, loads of the inactive bank
# reset           datapath reset mid-symbol, traffic again from a new mark
# low_level       four beams with loops on, magnitudes below 2^16, gaps in windows,
#                 beam 3 driven into MU_SAT
#
# Usage: python3 tests/cases/generate.py [case ...]

import cmath
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import events                                           # noqa: E402
from model.events import (KIND_IDLE, KIND_READ, KIND_RESET,        # noqa: E402
                          KIND_SAMPLE, KIND_SECTION, KIND_WRITE)

CASE_DIRECTORY = os.path.dirname(os.path.abspath(__file__))

SAMPLE_RATE  = 122.88e6
FFT_SIZE     = 1024
OCCUPIED     = 396
ANTENNAS     = 8
TAPS_HALF    = 16
FULL_SCALE   = 511
WEIGHT_GAIN  = 480

# Between the noise-only peak (about 2e4) and the signal peak (about 5e6)
NOISE_GAP_THRESHOLD = 200000

# Sources at a tenth of the usual level give peaks of about 2e4, below 2^16,
# so the timing discriminator works on unshifted magnitudes
LOW_AMPLITUDE = 7
LOW_THRESHOLD = 1 << 10

# Register addresses
CTRL         = 0x004
STATUS       = 0x008
UNMAPPED     = 0x00C


def beam_register(beam, offset):
    return 0x100 + 0x20 * beam + offset


def loop_word(enable, kp_t=4, ki_t=4, kp_f=1, ki_f=2):
    return int(enable) | (kp_t << 4) | (ki_t << 8) | (kp_f << 12) | (ki_f << 16)


# ----------------------------------------------------------------------------
# Signal synthesis
# ----------------------------------------------------------------------------

def fft(values, inverse=False):
    count = len(values)
    bits = count.bit_length() - 1
    data = [values[int(format(i, f"0{bits}b")[::-1], 2)] for i in range(count)]
    sign = 1 if inverse else -1
    size = 2
    while size <= count:
        step = cmath.exp(sign * 2j * math.pi / size)
        for start in range(0, count, size):
            twiddle = 1
            for k in range(size // 2):
                even = data[start + k]
                odd = data[start + k + size // 2] * twiddle
                data[start + k] = even + odd
                data[start + k + size // 2] = even - odd
                twiddle *= step
        size *= 2
    return data


def ofdm_body(rng):
    spectrum = [0j] * FFT_SIZE
    for k in list(range(1, OCCUPIED + 1)) + list(range(FFT_SIZE - OCCUPIED, FFT_SIZE)):
        spectrum[k] = complex(rng.choice((-1, 1)), rng.choice((-1, 1))) / math.sqrt(2)
    scale = 1 / math.sqrt(2 * OCCUPIED)
    return [value * scale for value in fft(spectrum, inverse=True)]


class Timeline:
    """Symbols of the air interface, each a prefix length and a sample count."""

    def __init__(self):
        self.symbols = []
        self.marks = []

    def add(self, prefix=72, length=None, mark=True):
        self.symbols.append((prefix, prefix + FFT_SIZE if length is None else length))
        self.marks.append(mark)

    def starts(self):
        position = 0
        result = []
        for _, length in self.symbols:
            result.append(position)
            position += length
        return result

    def total(self):
        return sum(length for _, length in self.symbols)


def source_wave(timeline, rng, levels):
    wave = []
    for (prefix, length), level in zip(timeline.symbols, levels):
        body = ofdm_body(rng)
        symbol = body[FFT_SIZE - prefix:] + body
        while len(symbol) < length:
            symbol += body
        wave += [value * level for value in symbol[:length]]
    return wave


def window_taps(fraction):
    taps = []
    for j in range(-TAPS_HALF + 1, TAPS_HALF + 1):
        t = fraction - j
        sinc = 1.0 if t == 0 else math.sin(math.pi * t) / (math.pi * t)
        window = 0.42 + 0.5 * math.cos(math.pi * t / TAPS_HALF) + 0.08 * math.cos(2 * math.pi * t / TAPS_HALF)
        taps.append(sinc * window)
    return taps


def delayed(wave, delay):
    """wave(n - delay(n)) by windowed-sinc interpolation, zero outside the wave."""
    cache = {}
    result = []
    count = len(wave)
    for n in range(count):
        position = n - delay(n)
        base = math.floor(position)
        fraction = position - base
        taps = cache.get(fraction)
        if taps is None:
            taps = window_taps(fraction)
            if len(cache) < 64:
                cache[fraction] = taps
        total = 0j
        for j, tap in zip(range(base - TAPS_HALF + 1, base + TAPS_HALF + 1), taps):
            if 0 <= j < count:
                total += wave[j] * tap
        result.append(total)
    return result


class Source:
    """One beam's transmitter as seen at the array."""

    def __init__(self, direction, amplitude, delay=0.0, frequency=0.0, levels=None):
        self.direction = direction
        self.amplitude = amplitude
        self.delay = delay if callable(delay) else (lambda n, value=delay: value)
        self.frequency = frequency
        self.levels = levels


def antenna_stream(timeline, sources, noise, rng, blank=()):
    total = timeline.total()
    antennas = [[0j] * total for _ in range(ANTENNAS)]

    for source in sources:
        levels = source.levels or [1.0] * len(timeline.symbols)
        wave = delayed(source_wave(timeline, rng, levels), source.delay)
        phase = rng.random()
        step = source.frequency / SAMPLE_RATE
        for n in range(total):
            value = wave[n] * source.amplitude * cmath.exp(2j * math.pi * (phase + step * n))
            for k in range(ANTENNAS):
                antennas[k][n] += value * cmath.exp(2j * math.pi * source.direction * k / ANTENNAS)

    blanked = set()
    for first, last in blank:
        blanked.update(range(first, last))

    stream = []
    for n in range(total):
        tdata = 0
        if n not in blanked:
            for k in range(ANTENNAS):
                value = antennas[k][n] + complex(rng.gauss(0, noise), rng.gauss(0, noise)) / math.sqrt(2)
                tdata |= (quantize(value.real) | (quantize(value.imag) << 10)) << (20 * k)
        stream.append(tdata)
    return stream


def quantize(value):
    return max(-FULL_SCALE - 1, min(FULL_SCALE, round(value))) & 0x3FF


# ----------------------------------------------------------------------------
# Weights
# ----------------------------------------------------------------------------

def weight_word(value):
    i = max(-512, min(511, round(value.real))) & 0x3FF
    q = max(-512, min(511, round(value.imag))) & 0x3FF
    word = i | (q << 10)
    return word | ((bin(word).count("1") & 1) << 20)


def steering_weights(direction, gain=WEIGHT_GAIN, phase=0.0):
    return [weight_word(gain * cmath.exp(1j * phase - 2j * math.pi * direction * k / ANTENNAS))
            for k in range(ANTENNAS)]


def weight_address(beam, bank, word):
    return 0x800 | (beam << 9) | (bank << 8) | (word << 2)


# ----------------------------------------------------------------------------
# Case assembly
# ----------------------------------------------------------------------------

class Case:

    def __init__(self, name, beams=4):
        self.name = name
        self.beams = beams
        self.events = []

    def write(self, address, data):
        self.events.append((KIND_WRITE, address, data))

    def read(self, address, mask=0xFFFFFFFF, error=False):
        self.events.append((KIND_READ, address, 0, mask, error))

    def section(self, beam, selection):
        self.events.append((KIND_SECTION, beam, selection))

    def reset(self):
        self.events.append((KIND_RESET,))

    def idle(self, periods):
        self.events.append((KIND_IDLE, periods))

    def sample(self, tdata, tuser=0):
        self.events.append((KIND_SAMPLE, tdata, tuser))

    def load_weights(self, beam, bank, selection, words):
        for k, word in enumerate(words):
            self.write(weight_address(beam, bank, selection * 8 + k), word)

    def configure(self, beam, loop, threshold=0, mu_init=0, inc_init=0):
        self.write(beam_register(beam, 0x00), loop)
        self.write(beam_register(beam, 0x04), threshold)
        self.write(beam_register(beam, 0x08), mu_init & 0xFFFF)
        self.write(beam_register(beam, 0x0C), inc_init & 0xFFFFFFFF)

    def save(self):
        directory = os.path.join(CASE_DIRECTORY, self.name)
        return events.write_case(directory, self.events, self.beams)


def mark_user(timeline):
    """tuser of every sample: the mark at each symbol start, long prefix with it."""
    users = [0] * timeline.total()
    for start, (prefix, _), mark in zip(timeline.starts(), timeline.symbols, timeline.marks):
        if mark:
            users[start] = 1 | (2 if prefix == 136 else 0)
    return users


def play(case, stream, users, actions):
    """Send the stream, running each action just before the sample it is keyed to."""
    for n, (tdata, tuser) in enumerate(zip(stream, users)):
        for action in actions.get(n, ()):
            action(case)
        case.sample(tdata, tuser)


def increment(frequency):
    return round(frequency / SAMPLE_RATE * 2 ** 32) & 0xFFFFFFFF


def mu_word(delay):
    return round(delay * 65536) & 0xFFFF


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

DIRECTIONS = (1, 3, 5, 7)


def case_workload():
    rng = random.Random(1)
    case = Case("workload")
    delays = (0.3, -0.2, 0.15, -0.35)
    frequencies = (3000.0, -2000.0, 5000.0, -4000.0)

    timeline = Timeline()
    for _ in range(8):
        timeline.add()
    timeline.add(length=1)

    sources = [Source(DIRECTIONS[b], 64, delays[b], frequencies[b]) for b in range(4)]
    stream = antenna_stream(timeline, sources, 12, rng)
    users = mark_user(timeline)

    for beam in range(4):
        case.load_weights(beam, 0, 0, steering_weights(DIRECTIONS[beam]))
        case.configure(beam, loop_word(True, kp_f=2, ki_f=1), threshold=1 << 16)
        case.section(beam, 0)
    case.write(CTRL, 0xF)

    for tdata, tuser in zip(stream, users):
        case.sample(tdata, tuser)

    for beam in range(4):
        case.read(beam_register(beam, 0x10))
        case.read(beam_register(beam, 0x14))
    case.read(STATUS)
    return case


def case_long_prefix():
    rng = random.Random(2)
    case = Case("long_prefix")
    beams = (0, 2)

    timeline = Timeline()
    for prefix in (72, 136, 72, 72, 72):
        timeline.add(prefix)
    timeline.add(length=1)

    sources = [Source(DIRECTIONS[0], 100, 0.2, 2500.0), Source(DIRECTIONS[2], 100, -0.1, -1500.0)]
    stream = antenna_stream(timeline, sources, 15, rng)

    for beam in beams:
        case.load_weights(beam, 0, 0, steering_weights(DIRECTIONS[beam]))
        case.configure(beam, loop_word(True, kp_f=2, ki_f=1), threshold=1 << 16)
    case.write(CTRL, 0x5)

    starts = timeline.starts()
    actions = {starts[2] + 600: [lambda c: [c.read(beam_register(b, r)) for b in beams for r in (0x10, 0x14)]]}
    play(case, stream, mark_user(timeline), actions)
    case.read(STATUS)
    return case


def path_delay(starts, path):
    """Delay at each sample, linear between the (symbol, delay) points of the path."""
    points = [(starts[symbol], value) for symbol, value in path]

    def delay(n):
        for (n0, d0), (n1, d1) in zip(points, points[1:]):
            if n < n1:
                return d0 + (d1 - d0) * (n - n0) / (n1 - n0)
        return points[-1][1]
    return delay


# Delay of every beam, held where two points agree
FRACTIONAL_PATH = ((0, 0.3), (3, 0.3), (5, -0.3), (7, -0.3), (8, 0.3), (10, 0.3))
FRACTIONAL_SYMBOLS = 10


def case_fractional():
    rng = random.Random(3)
    case = Case("fractional")
    frequencies = (1000.0, -1500.0, 2000.0, -500.0)

    timeline = Timeline()
    for _ in range(FRACTIONAL_SYMBOLS):
        timeline.add()
    timeline.add(length=1)
    starts = timeline.starts()

    delay = path_delay(starts, FRACTIONAL_PATH)
    sources = [Source(DIRECTIONS[b], 64, delay, frequencies[b]) for b in range(4)]
    stream = antenna_stream(timeline, sources, 12, rng)

    for beam in range(4):
        case.load_weights(beam, 0, 0, steering_weights(DIRECTIONS[beam]))
        case.configure(beam, loop_word(True, kp_f=2, ki_f=1), threshold=1 << 16)
    case.write(CTRL, 0xF)

    actions = {}
    for symbol in (3, 7, 9):
        actions[starts[symbol] + 500] = [lambda c: [c.read(beam_register(b, 0x10)) for b in range(4)]]
    play(case, stream, mark_user(timeline), actions)
    case.read(STATUS)
    return case


def case_noise_gap():
    rng = random.Random(4)
    case = Case("noise_gap")

    # Signal, noise only, blanked, signal
    timeline = Timeline()
    for _ in range(8):
        timeline.add()
    timeline.add(length=1)
    starts = timeline.starts()
    levels = [1, 1, 0, 0, 0, 0, 1, 1, 1]
    blank = [(starts[4], starts[6])]

    delay = 0.2
    frequency = 2000.0
    sources = [Source(DIRECTIONS[1], 100, delay, frequency, levels)]
    stream = antenna_stream(timeline, sources, 15, rng, blank)

    case.load_weights(1, 0, 0, steering_weights(DIRECTIONS[1]))
    case.configure(1, loop_word(True, kp_f=2, ki_f=2), threshold=NOISE_GAP_THRESHOLD,
                   mu_init=mu_word(delay), inc_init=increment(frequency))
    case.write(CTRL, 0x2)

    actions = {}
    for symbol in (2, 4, 6, 8):
        actions[starts[symbol] + 300] = [
            lambda c: c.read(beam_register(1, 0x10)),
            lambda c: c.read(beam_register(1, 0x14)),
            lambda c: c.read(beam_register(1, 0x18)),
        ]
    play(case, stream, mark_user(timeline), actions)
    return case


def case_enable():
    rng = random.Random(5)
    case = Case("enable")

    timeline = Timeline()
    for _ in range(7):
        timeline.add()
    timeline.add(length=1)
    starts = timeline.starts()

    sources = [Source(DIRECTIONS[0], 100, 0.1, 1200.0), Source(DIRECTIONS[1], 100, -0.25, -800.0)]
    stream = antenna_stream(timeline, sources, 15, rng)

    case.load_weights(0, 0, 0, steering_weights(DIRECTIONS[0]))
    case.configure(0, loop_word(True), threshold=1 << 16)
    case.write(CTRL, 0x1)

    def load_disabled(c):
        c.load_weights(1, 1, 4, steering_weights(DIRECTIONS[1]))
        c.read(weight_address(1, 1, 32))
        c.configure(1, loop_word(True, kp_f=2, ki_f=1), threshold=1 << 16,
                    mu_init=mu_word(-0.125), inc_init=increment(-500.0))
        c.section(1, 12)
        c.write(CTRL, 0x3)

    def restart(c):
        c.configure(0, loop_word(True), threshold=1 << 16, mu_init=mu_word(0.25), inc_init=increment(1000.0))
        c.read(beam_register(0, 0x10))
        c.write(CTRL, 0x3)

    actions = {
        starts[0] + 500: [load_disabled],
        starts[3]: [lambda c: c.write(CTRL, 0x2)],
        starts[4] + 200: [restart],
        starts[7]: [lambda c: c.write(CTRL, 0x0)],
    }
    play(case, stream, mark_user(timeline), actions)
    case.read(CTRL)
    return case


def case_marks():
    rng = random.Random(6)
    case = Case("marks")

    # Tail of a symbol before the first mark, then early, missing and late marks
    timeline = Timeline()
    timeline.add(length=301, mark=False)
    timeline.add()
    timeline.add()
    timeline.add(length=999)
    timeline.add()
    timeline.add(mark=False)
    timeline.add(length=1096 + 21)
    timeline.add()
    timeline.add()
    timeline.add(length=1)
    starts = timeline.starts()
    users = mark_user(timeline)

    sources = [Source(DIRECTIONS[0], 100, 0.15, 1500.0), Source(DIRECTIONS[1], 100, -0.1, -700.0)]
    stream = antenna_stream(timeline, sources, 15, rng)

    case.load_weights(0, 0, 0, steering_weights(DIRECTIONS[0]))
    case.load_weights(1, 0, 0, steering_weights(DIRECTIONS[1]))
    case.configure(0, loop_word(True), threshold=1 << 16)
    case.configure(1, loop_word(False))
    case.write(CTRL, 0x3)

    def arm_flywheel(c):
        c.load_weights(1, 1, 0, steering_weights(DIRECTIONS[1], WEIGHT_GAIN // 2, 1.0))
        c.section(1, 8)

    actions = {
        starts[4] + 400: [lambda c: c.read(STATUS), lambda c: c.write(STATUS, 0xFFFF), lambda c: c.read(STATUS)],
        starts[4] + 700: [arm_flywheel],
        starts[5] + 300: [lambda c: c.read(STATUS), lambda c: c.read(beam_register(1, 0x1C))],
        starts[7] + 300: [lambda c: c.read(beam_register(1, 0x1C))],
    }
    play(case, stream, users, actions)
    case.read(STATUS)
    return case


def case_swap():
    rng = random.Random(7)
    case = Case("swap")

    timeline = Timeline()
    for _ in range(5):
        timeline.add()
    timeline.add(length=1)
    starts = timeline.starts()

    sources = [Source(DIRECTIONS[0], 100, 0.0, 0.0), Source(DIRECTIONS[1], 100, 0.0, 0.0)]
    stream = antenna_stream(timeline, sources, 15, rng)

    case.load_weights(0, 0, 0, steering_weights(DIRECTIONS[0]))
    case.load_weights(1, 0, 0, steering_weights(DIRECTIONS[1]))
    case.configure(0, loop_word(True), threshold=1 << 16)
    case.configure(1, loop_word(False))
    case.write(CTRL, 0x3)

    def first_swap(c):
        c.load_weights(0, 1, 2, steering_weights(DIRECTIONS[0], WEIGHT_GAIN // 2, 0.5))
        c.read(weight_address(0, 1, 2 * 8 + 5))
        c.section(0, 8 | 2)

    def second_swap(c):
        c.read(beam_register(0, 0x1C))
        c.load_weights(0, 0, 3, steering_weights(DIRECTIONS[0], WEIGHT_GAIN, -1.2))
        c.load_weights(1, 1, 1, steering_weights(DIRECTIONS[1], WEIGHT_GAIN // 4))
        c.load_weights(1, 1, 5, steering_weights(DIRECTIONS[0], WEIGHT_GAIN))
        c.section(0, 3)
        c.section(1, 8 | 1)
        c.section(1, 8 | 5)

    actions = {
        starts[0] + 400: [first_swap],
        starts[1] + 400: [second_swap],
        starts[2] + 400: [lambda c: c.read(beam_register(1, 0x1C))],
        starts[3]: [lambda c: c.section(0, 0)],
        starts[3] + 400: [lambda c: c.read(beam_register(0, 0x1C))],
    }
    play(case, stream, mark_user(timeline), actions)
    return case


def case_reset():
    rng = random.Random(8)
    case = Case("reset")

    timeline = Timeline()
    for _ in range(6):
        timeline.add()
    timeline.add(length=1)
    starts = timeline.starts()
    cut = starts[3] + 601

    sources = [Source(DIRECTIONS[0], 100, 0.2, 1800.0), Source(DIRECTIONS[1], 100, -0.15, -900.0)]
    stream = antenna_stream(timeline, sources, 15, rng)

    case.load_weights(0, 0, 0, steering_weights(DIRECTIONS[0]))
    case.load_weights(1, 1, 7, steering_weights(DIRECTIONS[1]))
    case.section(1, 15)
    for beam in (0, 1):
        case.configure(beam, loop_word(True), threshold=1 << 16)
    case.write(CTRL, 0x3)

    def datapath_reset(c):
        c.idle(64)
        c.reset()
        c.read(CTRL)
        c.read(STATUS)
        c.read(beam_register(0, 0x00))
        c.read(beam_register(1, 0x10))
        c.read(weight_address(1, 1, 7 * 8 + 3))
        c.read(UNMAPPED, error=True)

    def restart(c):
        c.section(1, 15)
        for beam in (0, 1):
            c.configure(beam, loop_word(True), threshold=1 << 16, mu_init=mu_word(0.1))
        c.write(CTRL, 0x3)

    actions = {
        cut: [datapath_reset],
        cut + 100: [restart],
    }
    play(case, stream, mark_user(timeline), actions)
    return case


# Beam 3 starts 511 words below the top of the mu range with its source a
# quarter sample beyond the end, so e_t is positive on average (up to about
# 220). At KI_T = 2 an integral step is 32 e_t, and an e_t sum of 16 over the
# case's two updates saturates the integral.
SATURATED_BEAM    = 3
SATURATED_DELAY   = 0.75
SATURATED_MU_INIT = 0x7E00
SATURATED_KI_T    = 2


def case_low_level():
    rng = random.Random(9)
    case = Case("low_level")
    delays = (-0.25, 0.2, -0.1, SATURATED_DELAY)
    frequencies = (-2500.0, 1500.0, 3500.0, -1000.0)

    timeline = Timeline()
    for _ in range(3):
        timeline.add()
    timeline.add(length=1)
    starts = timeline.starts()

    sources = [Source(DIRECTIONS[b], LOW_AMPLITUDE, delays[b], frequencies[b]) for b in range(4)]
    stream = antenna_stream(timeline, sources, 1, rng)

    for beam in range(4):
        case.load_weights(beam, 0, 0, steering_weights(DIRECTIONS[beam]))
        if beam == SATURATED_BEAM:
            case.configure(beam, loop_word(True, ki_t=SATURATED_KI_T), threshold=LOW_THRESHOLD,
                           mu_init=SATURATED_MU_INIT)
        else:
            case.configure(beam, loop_word(True), threshold=LOW_THRESHOLD)
    case.write(CTRL, 0xF)

    def read_words(c):
        for beam in range(4):
            for offset in (0x10, 0x14, 0x18):
                c.read(beam_register(beam, offset))

    # Free transfer slots inside both correlation windows
    actions = {starts[symbol] + 300: [read_words] for symbol in (1, 2)}
    actions[starts[1] - 5] = [lambda c: c.idle(1)]
    actions[starts[2] + 3] = [lambda c: c.idle(3)]
    play(case, stream, mark_user(timeline), actions)
    case.read(STATUS)
    return case


CASES = {
    "workload":    case_workload,
    "long_prefix": case_long_prefix,
    "fractional":  case_fractional,
    "noise_gap":   case_noise_gap,
    "enable":      case_enable,
    "marks":       case_marks,
    "swap":        case_swap,
    "reset":       case_reset,
    "low_level":   case_low_level,
}


def main():
    names = sys.argv[1:] or list(CASES)
    for name in names:
        case = CASES[name]()
        model = case.save()
        counts = [len(model.beats[b]) for b in range(4)]
        print(f"{name:12s} events {len(case.events):6d} beats {counts} updates {len(model.words)}")


if __name__ == "__main__":
    main()
