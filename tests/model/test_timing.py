# ============================================================================
# test_timing.py : timing discriminator and loop on long model runs
# ============================================================================

import math
import os
import random
import statistics
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))
sys.path.insert(0, HERE)

import generate                                                     # noqa: E402
from model import arithmetic                                        # noqa: E402
from model.ulbf import (FFT_SIZE, PREFIX_LONG, PREFIX_SHORT,        # noqa: E402
                        WINDOW_HALF, Beam, Symbol, Ulbf)
from test_model import interpolant_delay                            # noqa: E402

# ----------------------------------------------------------------------------
# Discriminator figures
# ----------------------------------------------------------------------------

# Short-prefix symbols at mu = 0 and no input delay, measured by the
# Response tests below. The noise is the standard deviation of e_t over
# symbols of random data (about 245 e_t) divided by the slope. Consecutive
# symbols share the sample across their boundary, which enters the sum at +1
# of one and the sum at 0 of the next, so their errors are anticorrelated.
TIMING_SLOPE       = 640      # e_t per sample of mu
TIMING_NOISE       = 0.38     # sample of mu per symbol
TIMING_CORRELATION = -0.15    # between consecutive symbols

# Beam sample level, and complex noise about 24 dB below it as in the cases
AMPLITUDE = 2000.0
NOISE     = 130.0

SUBFRAME     = 112
LONG_SYMBOLS = (0, 56)
DELAY_STEPS  = 4096


# ----------------------------------------------------------------------------
# Beam input and model runs
# ----------------------------------------------------------------------------

def delayed(wave, delay):
    """wave(n - delay(n)) by the cases' windowed sinc, the position rounded to 1/4096."""
    cache = {}
    count = len(wave)
    result = []
    for n in range(count):
        base, fraction = divmod(round((n - delay(n)) * DELAY_STEPS), DELAY_STEPS)
        taps = cache.get(fraction)
        if taps is None:
            taps = cache[fraction] = generate.window_taps(fraction / DELAY_STEPS)
        total = 0j
        for j, tap in zip(range(base - generate.TAPS_HALF + 1, base + generate.TAPS_HALF + 1), taps):
            if 0 <= j < count:
                total += wave[j] * tap
        result.append(total)
    return result


def beam_samples(prefixes, seed, delay=None):
    """One beam's samples: random QPSK symbols with their prefixes, delayed, with noise."""
    rng = random.Random(seed)
    timeline = generate.Timeline()
    for prefix in prefixes:
        timeline.add(prefix)
    wave = generate.source_wave(timeline, rng, [1.0] * len(prefixes))
    if delay is not None:
        wave = delayed(wave, generate.path_delay(timeline.starts(), delay))

    samples = []
    for value in wave:
        value = AMPLITUDE * value + complex(rng.gauss(0, NOISE), rng.gauss(0, NOISE)) / math.sqrt(2)
        samples.append((round(value.real), round(value.imag)))
    return samples


class Recorder(Beam):
    """Beam that keeps the timing error of every complete window."""

    def __init__(self, model, index):
        super().__init__(model, index)
        self.errors = {}

    def update(self, window):
        super().update(window)
        on_time, late = (arithmetic.magnitude(sum_i, sum_q)
                         for sum_i, sum_q, _ in window[WINDOW_HALF:WINDOW_HALF + 2])
        self.errors[window[WINDOW_HALF][2]] = arithmetic.timing_error(on_time, late)


def run_beam(samples, prefixes, loop=0, mu_init=0, beam_type=Beam):
    model = Ulbf(1)
    model.apb_write(0x100, loop)
    model.apb_write(0x108, mu_init & 0xFFFF)
    beam = beam_type(model, 0)

    position = 0
    for number, prefix in enumerate(prefixes):
        symbol = Symbol(number, prefix == PREFIX_LONG, number > 0)
        for index in range(FFT_SIZE + prefix):
            beam.push(samples[position], symbol, index)
            position += 1
        model.beats[0].clear()
    return model, beam


def mean_and_error(values):
    return statistics.fmean(values), statistics.pstdev(values) / math.sqrt(len(values))


# ----------------------------------------------------------------------------
# Discriminator response against mu, no input delay
# ----------------------------------------------------------------------------

class Response(unittest.TestCase):

    POINTS  = (-0.5, -0.375, -0.25, -0.125, -0.0625, 0.0, 0.0625, 0.125, 0.25, 0.375, 0.49)
    SYMBOLS = 200

    # Every mu runs on the same symbols, so steps and sums are judged on
    # per-symbol differences, whose noise is far below that of e_t itself.
    # The window of the first symbol is left out, since its prefix follows
    # the beam's start.
    def response(self, prefix, seed):
        prefixes = [prefix] * (self.SYMBOLS + 2)
        samples = beam_samples(prefixes, seed)
        curve = {}
        for mu in self.POINTS:
            _, beam = run_beam(samples, prefixes, mu_init=round(mu * 65536), beam_type=Recorder)
            curve[mu] = [beam.errors[n] for n in range(1, self.SYMBOLS + 1)]
        return curve

    def check(self, name, curve):
        points = self.POINTS
        means = {mu: mean_and_error(curve[mu]) for mu in points}
        steps = [mean_and_error([b - a for a, b in zip(curve[low], curve[high])])
                 for low, high in zip(points, points[1:])]
        slope, slope_error = mean_and_error([(b - a) * 8 for a, b in zip(curve[-0.0625], curve[0.0625])])
        centre, centre_error = means[0.0]
        noise = statistics.pstdev(curve[0.0])
        deviations = [value - centre for value in curve[0.0]]
        correlation = statistics.fmean([a * b for a, b in zip(deviations, deviations[1:])]) / noise ** 2
        zero = -centre / slope
        zero_error = centre_error / abs(slope)
        delay_slope = slope / ((interpolant_delay(4096) - interpolant_delay(-4096)) * 8)

        print(f"\n{name}: e_t against mu over {self.SYMBOLS} symbols, no input delay")
        print("    mu     mean e_t  error  step to next")
        for n, mu in enumerate(points):
            step = f"{steps[n][0]:+8.1f} +- {steps[n][1]:4.1f}" if n < len(steps) else ""
            print(f"{mu:+7.4f}  {means[mu][0]:+8.1f}  {means[mu][1]:5.1f}  {step}")
        print(f"slope at the centre {slope:+.0f} +- {slope_error:.0f} e_t per sample of mu, "
              f"{delay_slope:+.0f} per sample of delay")
        print(f"noise at the centre {noise:.0f} e_t per symbol, {noise / abs(slope):.3f} sample of mu, "
              f"{correlation:+.3f} correlated with the next symbol")
        print(f"zero at mu {zero:+.4f} +- {zero_error:.4f}")

        # Falling through one zero, the loop's sign
        for n, (step, _) in enumerate(steps):
            with self.subTest(step=points[n]):
                self.assertLess(step, 0)
        self.assertGreater(means[points[0]][0], 3 * means[points[0]][1])
        self.assertLess(means[points[-1]][0], -3 * means[points[-1]][1])

        # Zero at mu = 0, symmetric about it
        self.assertLess(abs(zero), 3 * zero_error)
        for mu in (0.0625, 0.125, 0.25, 0.375):
            total, error = mean_and_error([a + b for a, b in zip(curve[-mu], curve[mu])])
            with self.subTest(symmetric=mu):
                self.assertLess(abs(total), 3 * error)
        return slope, noise, correlation

    def test_short_prefix(self):
        slope, noise, correlation = self.check("short prefix", self.response(PREFIX_SHORT, 21))
        self.assertLess(abs(-slope / TIMING_SLOPE - 1), 0.15)
        self.assertLess(abs(noise / TIMING_SLOPE / TIMING_NOISE - 1), 0.25)
        self.assertLess(abs(correlation - TIMING_CORRELATION), 0.2)

    # The sum at offset 0 holds the halved product, whose quadrature part is
    # zero, and the sum at +1 the product across the symbol end, whose
    # quadrature part is random. The magnitude's 3/8 min(|I|, |Q|) term makes
    # the second slightly larger, which puts the zero at about +0.045 sample
    # of mu on 5,000 symbols (about +0.01 with an exact magnitude). That is
    # below this test's resolution of about 0.05.
    def test_long_prefix(self):
        self.check("long prefix", self.response(PREFIX_LONG, 22))


# ----------------------------------------------------------------------------
# Closed timing loop on one beam
# ----------------------------------------------------------------------------

def loop_spread(gain_p, gain_i, correlation, length=4000):
    """Spread of the word for discriminator noise of unit spread, from its impulse response."""
    integral = 0.0
    word = 0.0
    noise = 1.0
    total = 0.0
    for _ in range(length):
        error = noise - word
        integral += gain_i * error
        previous, word = word, integral + gain_p * error
        total += word * word + 2 * correlation * word * previous
        noise = 0.0
    return math.sqrt(total)


class ClosedLoop(unittest.TestCase):

    # KI_T = 5 gives a loop gain of 640 * 128 / 2^16 / 2^5 = 0.039 a symbol
    # (a time constant of 26 symbols) and a residual of about 0.056 sample.
    # KP_T = 15 leaves the proportional path out in effect, because mu acts
    # on the timing directly: the integral alone makes a first-order loop, and
    # a proportional term only adds unfiltered discriminator noise.
    KP_T = 15
    KI_T = 5

    # Delay of the beam: +0.3, a step to -0.3, then a drift back to +0.3
    PATH    = ((0, 0.3), (224, 0.3), (224, -0.3), (448, -0.3), (784, 0.3))
    SYMBOLS = 784

    def test_delays_and_drift(self):
        prefixes = [PREFIX_LONG if n % SUBFRAME in LONG_SYMBOLS else PREFIX_SHORT
                    for n in range(self.SYMBOLS + 1)]
        samples = beam_samples(prefixes, 31, self.PATH)
        loop = 1 | (self.KP_T << 4) | (self.KI_T << 8) | (15 << 12) | (15 << 16)
        model, _ = run_beam(samples, prefixes, loop=loop)

        # Linear loop in mu units: the word of symbol n is in use from symbol
        # n + 1, so e_t(n) = TIMING_SLOPE * (mu* - word(n - 1)) + noise. Each
        # e_t moves the integral by gain_i and the word by gain_i + gain_p.
        # The word's spread is TIMING_NOISE times the square root of the sum
        # of its noise response squared, with the products of neighbours
        # weighted by TIMING_CORRELATION (about sqrt(gain_i / 2) for small
        # gains and white noise). The residual's spread is that times the
        # interpolant's slope at the centre, where it is largest. Long-prefix
        # symbols (2 in 112) pull with half the slope and change this by
        # under 1%.
        gain_p = TIMING_SLOPE * 128 / 65536 / 2 ** self.KP_T
        gain_i = TIMING_SLOPE * 128 / 65536 / 2 ** self.KI_T
        pole = 1 - gain_i / (1 + gain_p + gain_i)
        spread_mu = TIMING_NOISE * loop_spread(gain_p, gain_i, TIMING_CORRELATION)
        delay_per_mu = (interpolant_delay(512) - interpolant_delay(-512)) * 64
        spread = delay_per_mu * spread_mu

        # A step of 0.6 sample of delay decays below a quarter of the spread
        # before a segment is judged. The word follows slow noise fully, so the
        # mean of n settled words has the discriminator's own error over n
        # symbols. On a drift of r sample a symbol the integral must move r
        # every symbol, which takes a steady e_t, so the residual lags by
        # r * (1 / gain_i - 1).
        settle = math.ceil(math.log(0.6 / delay_per_mu / (spread_mu / 4)) / -math.log(pole))
        mean_spread = delay_per_mu * TIMING_NOISE * math.sqrt(1 + 2 * TIMING_CORRELATION)

        table = [interpolant_delay(m) for m in range(-32768, 32768, 512)] + [interpolant_delay(32767)]

        def delay_of(m):
            j = min((m + 32768) // 512, 127)
            low = -32768 + 512 * j
            high = 32767 if j == 127 else low + 512
            return table[j] + (table[j + 1] - table[j]) * (m - low) / (high - low)

        timeline = generate.Timeline()
        for prefix in prefixes:
            timeline.add(prefix)
        starts = timeline.starts()
        applied = generate.path_delay(starts, self.PATH)
        residual = {number: applied(starts[number + 1] - 1) - delay_of(mu)
                    for _, number, mu, _ in model.words}

        segments = []
        for (first, delay), (end, next_delay) in zip(self.PATH, self.PATH[1:]):
            if first == end:
                continue
            rate = (next_delay - delay) / (end - first)
            lag = rate * (1 / gain_i - 1)
            judged = [residual[n] for n in range(first + settle, end) if n in residual]
            segments.append((first, end, delay, next_delay, lag, judged))

        print(f"\nclosed loop over {self.SYMBOLS} symbols, KP_T {self.KP_T}, KI_T {self.KI_T}: "
              f"gain {gain_i:.4f} a symbol, residual spread {spread:.4f} sample, settle {settle} symbols")
        print("symbols  delay           lag      judged  mean     error   spread  worst    tolerance")
        for first, end, delay, next_delay, lag, judged in segments:
            mean = statistics.fmean(judged)
            error = mean_spread / math.sqrt(len(judged))
            worst = max(judged, key=lambda value: abs(value - lag))
            print(f"{first:3d}-{end - 1:<3d}  {delay:+.2f} to {next_delay:+.2f}  {lag:+.4f}  {len(judged):6d}  "
                  f"{mean:+.4f}  {error:.4f}  {statistics.pstdev(judged):.4f}  {worst:+.4f}  "
                  f"{lag:+.4f} +- {4 * spread:.4f}")
        for number in range(0, self.SYMBOLS, 56):
            print(f"symbol {number:3d}: delay {applied(starts[number + 1] - 1):+.3f}, "
                  f"residual {residual.get(number, float('nan')):+.4f}")

        # Every judged word within four spreads, each segment's mean within
        # three of its own error
        self.assertEqual(len(model.words), self.SYMBOLS)
        for first, end, delay, next_delay, lag, judged in segments:
            with self.subTest(segment=first):
                self.assertGreater(len(judged), 100)
                mean = statistics.fmean(judged)
                error = mean_spread / math.sqrt(len(judged))
                self.assertLess(abs(mean - lag), 3 * error)
                self.assertLess(max(abs(value - lag) for value in judged), 4 * spread)


if __name__ == "__main__":
    unittest.main()
