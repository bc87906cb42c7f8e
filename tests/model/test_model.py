# ============================================================================
# test_model.py : checks of the reference model and its cases
# ============================================================================

import cmath
import math
import os
import random
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, ROOT)
sys.path.insert(0, CASES)

from generate import FRACTIONAL_PATH                                # noqa: E402
from model import arithmetic                                        # noqa: E402
from model.events import (KIND_READ, KIND_WRITE, beat_words,        # noqa: E402
                          decode, read_hex, run, update_words)
from model.ulbf import Beam, Ulbf                                   # noqa: E402

SAMPLE_RATE  = 122.88e6
SHORT_LENGTH = 1096

# Farrow error against the exact cubic: the final rounding 0.5 LSB, the scale
# 43691 / 2^21 against 1/48 up to 0.25 LSB at full scale, and the three
# truncated products under 3/48 LSB
FARROW_BOUND = 0.82

# Occupied bins on one side of the carrier, and the impulse that reads the
# Farrow taps back
OCCUPIED     = 396
TAP_UNIT     = 16384

_runs = {}
_delays = {}


def case_run(name):
    """Model run of a committed case, from its stim.hex."""
    if name not in _runs:
        events = [decode(word) for word in read_hex(os.path.join(CASES, name, "stim.hex"))]
        _runs[name] = (events,) + run(events)
    return _runs[name]


def lagrange(samples, t):
    nodes = (-2, -1, 0, 1)
    total = 0.0
    for i, value in enumerate(samples):
        weight = 1.0
        for j in range(4):
            if i != j:
                weight *= (t - nodes[j]) / (nodes[i] - nodes[j])
        total += weight * value
    return total


def farrow_taps(m):
    """Weights of the kernel on x[n-2] to x[n+1] at MU word m."""
    return [arithmetic.farrow(*(TAP_UNIT if k == j else 0 for k in range(4)), m) / TAP_UNIT
            for j in range(4)]


# The delay d at which the kernel's output best matches x(n - 0.5 + d) on a
# flat occupied band: the peak over d of the sum over the occupied bins of
# Re(H(f) exp(-j 2 pi f (d - 0.5))), found by Newton steps from d = mu
def interpolant_delay(m):
    if m in _delays:
        return _delays[m]
    taps = farrow_taps(m)
    delay = m / 65536
    for _ in range(20):
        slope = 0.0
        curvature = 0.0
        for tap, node in zip(taps, (-2, -1, 0, 1)):
            for k in range(1, OCCUPIED + 1):
                omega = 2 * math.pi * k / 1024
                phase = omega * (node + 0.5 - delay)
                slope += tap * omega * math.sin(phase)
                curvature -= tap * omega * omega * math.cos(phase)
        step = slope / curvature
        delay -= step
        if abs(step) < 1e-9:
            break
    _delays[m] = delay
    return delay


def first_difference(expected, actual):
    for n, (a, b) in enumerate(zip(expected, actual)):
        if a != b:
            return f"entry {n}: {a:x} != {b:x}"
    if len(expected) != len(actual):
        return f"{len(expected)} entries != {len(actual)}"
    return None


def signed(value, bits):
    return arithmetic.wrap(value, bits)


def loop_setting(events, beam, offset):
    """Last value written to one of a beam's registers."""
    address = 0x100 + 0x20 * beam + offset
    return [e[2] for e in events if e[0] == KIND_WRITE and e[1] == address][-1]


def loop_gains(events, beam):
    """KP_T and KI_T of the last LOOP write to a beam."""
    loop = loop_setting(events, beam, 0x00)
    return (loop >> 4) & 15, (loop >> 8) & 15


# ----------------------------------------------------------------------------
# Arithmetic kernels
# ----------------------------------------------------------------------------

class Kernels(unittest.TestCase):

    def test_atan_table(self):
        table = tuple(round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(15))
        self.assertEqual(table, arithmetic.ATAN_TABLE)

    def test_farrow_start_is_previous_sample(self):
        rng = random.Random(1)
        for _ in range(1000):
            samples = [rng.randint(-32768, 32767) for _ in range(4)]
            self.assertEqual(arithmetic.farrow(*samples, -32768), samples[1])

    def test_farrow_keeps_constant(self):
        rng = random.Random(6)
        for value in [-32768, 32767] + [rng.randint(-32768, 32767) for _ in range(200)]:
            for m in (-32768, -1, 0, 1, 32767, rng.randint(-32768, 32767)):
                self.assertEqual(arithmetic.farrow(value, value, value, value, m), value)

    def test_farrow_reproduces_cubic(self):
        rng = random.Random(2)
        worst = 0.0
        for _ in range(2000):
            coefficients = [rng.uniform(-2000, 2000) for _ in range(4)]
            coefficients[0] = rng.randint(-4000, 4000)

            def cubic(t):
                return sum(c * t ** k for k, c in enumerate(coefficients))

            # Integer samples, so the cubic through them is known exactly
            samples = [round(cubic(t)) for t in (-2, -1, 0, 1)]
            m = rng.randint(-32768, 32767)
            exact = lagrange(samples, -0.5 + m / 65536)
            worst = max(worst, abs(arithmetic.farrow(*samples, m) - exact))
        self.assertLessEqual(worst, FARROW_BOUND)

    def test_farrow_matches_lagrange(self):
        rng = random.Random(3)
        worst = 0.0
        for _ in range(20000):
            samples = [rng.randint(-32768, 32767) for _ in range(4)]
            m = rng.randint(-32768, 32767)
            reference = max(-32768.0, min(32767.0, lagrange(samples, -0.5 + m / 65536)))
            worst = max(worst, abs(arithmetic.farrow(*samples, m) - reference))
        print(f"\nFarrow against cubic Lagrange at t = -0.5 + m / 65536: worst {worst:.3f} LSB")
        self.assertLessEqual(worst, FARROW_BOUND)

    # The delay is monotonic in mu, x[n-1] exactly at mu = -0.5, and about
    # 1.2 times mu near the centre, where the cubic's response droops most
    def test_interpolant_delay_curve(self):
        points = (-0.5, -0.375, -0.25, -0.125, 0.0, 0.125, 0.25, 0.375, 0.49)
        delays = [interpolant_delay(round(mu * 65536)) for mu in points]
        centre = (interpolant_delay(512) - interpolant_delay(-512)) / (1024 / 65536)

        print("\n   mu      delay   delay - mu")
        for mu, delay in zip(points, delays):
            print(f"{mu:+7.3f}  {round(delay, 6) + 0.0:+8.4f}  {round(delay - mu, 6) + 0.0:+8.4f}")
        print(f"slope at the centre {centre:.3f}")

        for low, high in zip(delays, delays[1:]):
            self.assertGreater(high, low)
        self.assertLess(abs(delays[0] - points[0]), 0.005)
        self.assertLess(abs(delays[-1] - points[-1]), 0.005)

    def test_nco_matches_rotation(self):
        # The rotation angle is the phase word's upper 16 bits, and the CORDIC
        # angle error grows the error with amplitude, so 2 LSB holds to 4096.
        rng = random.Random(4)
        for limit, bound in ((4096, 2.0), (32767, None)):
            for _ in range(20000):
                y = complex(rng.randint(-limit, limit), rng.randint(-limit, limit))
                if abs(y) > limit:
                    continue
                phase = rng.getrandbits(32)
                reference = y * cmath.exp(-2j * math.pi * (phase >> 16) / 65536)
                z_i, z_q = arithmetic.rotate(int(y.real), int(y.imag), phase)
                error = max(abs(z_i - reference.real), abs(z_q - reference.imag))
                self.assertLessEqual(error, bound if bound else 1.0 + 3.5e-4 * abs(y))

    def test_vector_angle(self):
        rng = random.Random(5)
        for _ in range(5000):
            angle = rng.random()
            radius = 2 ** rng.uniform(15, 36)
            sum_i = round(radius * math.cos(2 * math.pi * angle))
            sum_q = round(radius * math.sin(2 * math.pi * angle))
            expected = angle * 65536
            error = (arithmetic.vector_angle(sum_i, sum_q) - expected + 32768) % 65536 - 32768
            self.assertLessEqual(abs(error), 8)

    def test_timing_error(self):
        self.assertEqual(arithmetic.timing_error(100, 100), 0)
        self.assertEqual(arithmetic.timing_error(72, 71), -230)
        self.assertEqual(arithmetic.timing_error(71, 72), 230)
        self.assertEqual(arithmetic.timing_error(1000000, 1010000), 163)
        self.assertEqual(arithmetic.timing_error(1010000, 1000000), -163)
        self.assertEqual(arithmetic.timing_error(1000, 1064), 1016)
        self.assertEqual(arithmetic.timing_error(1000, 1065), 1024)
        self.assertEqual(arithmetic.timing_error(0, 5), 1024)
        self.assertEqual(arithmetic.timing_error(3, 0), -1024)
        self.assertEqual(arithmetic.timing_error(0, 1), 0)


# ----------------------------------------------------------------------------
# Loop update from one window
# ----------------------------------------------------------------------------

class Discriminator(unittest.TestCase):

    # Largest magnitude at offset +5, a larger one outside the search at +16
    def window(self):
        magnitudes = {w: 1000000 - 3000 * abs(w) for w in range(-16, 17)}
        magnitudes[-1] = 840000
        magnitudes[1] = 853000
        magnitudes[5] = 1100000
        magnitudes[16] = 5000000
        window = [(magnitudes[w] << 6, 0, 7) for w in range(-16, 17)]
        window[16] = (700000 << 6, -400000 << 6, 7)
        return window

    def update(self, threshold):
        model = Ulbf(1)
        model.apb_write(0x100, 1 | (4 << 4) | (4 << 8))
        model.apb_write(0x104, threshold)
        Beam(model, 0).update(self.window())
        return model

    def test_offsets_after_expected_end(self):
        model = self.update(1100000)
        on_time = arithmetic.magnitude(700000 << 6, -400000 << 6)
        u = arithmetic.timing_error(on_time, 853000) * 128
        v = arithmetic.vector_angle(700000 << 6, -400000 << 6) * 64
        self.assertEqual(u, 57 * 128)
        self.assertEqual(model.loop_peak[0], 1100000)
        self.assertEqual(model.words, [(0, 7, (u >> 4) + (u >> 4), (2 * v) & 0xFFFFFFFF)])

    def test_threshold_on_peak(self):
        model = self.update(1100001)
        self.assertEqual(model.loop_peak[0], 1100000)
        self.assertEqual(model.words, [])


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

class CaseFiles(unittest.TestCase):

    def test_files_match_model(self):
        for name in sorted(os.listdir(CASES)):
            if not os.path.isfile(os.path.join(CASES, name, "stim.hex")):
                continue
            with self.subTest(case=name):
                events, model, resolved = case_run(name)
                for file, words in (("expect.hex", beat_words(model)), ("words.hex", update_words(model))):
                    stored = read_hex(os.path.join(CASES, name, file))
                    self.assertIsNone(first_difference(stored, words), file)
                expected_reads = [e for e in resolved if e[0] == KIND_READ]
                stored_reads = [e for e in events if e[0] == KIND_READ]
                self.assertEqual(expected_reads, stored_reads)

    def test_symbol_beats(self):
        _, model, _ = case_run("long_prefix")
        lasts = [n for n, (_, last) in enumerate(model.beats[0]) if last]
        lengths = [b - a for a, b in zip([-1] + lasts, lasts)]
        self.assertEqual(lengths, [548, 580, 548, 548, 548])

    def test_odd_symbol_is_padded(self):
        _, model, _ = case_run("marks")
        beats = model.beats[0]
        lasts = [n for n, (_, last) in enumerate(beats) if last]
        lengths = [b - a for a, b in zip([-1] + lasts, lasts)]
        self.assertEqual(lengths, [548, 548, 500, 548, 548, 548, 11, 548, 548])
        for n in (lasts[2], lasts[6]):
            self.assertEqual(beats[n][0] >> 32, 0)
        self.assertEqual(model.status & 0x6, 0x6)

    def test_flush_ends_with_last(self):
        _, model, _ = case_run("enable")
        beats = model.beats[0]
        lasts = [n for n, (_, last) in enumerate(beats) if last]
        self.assertEqual(len(beats), 5 * 548)
        self.assertEqual(lasts[-1], len(beats) - 1)
        self.assertEqual(len(model.beats[1]), 6 * 548)
        self.assertTrue(model.beats[1][-1][1])


# ----------------------------------------------------------------------------
# Loop behaviour
# ----------------------------------------------------------------------------

class Loops(unittest.TestCase):

    def test_workload_frequency_converges(self):
        _, model, _ = case_run("workload")
        applied = (3000.0, -2000.0, 5000.0, -4000.0)
        for beam, frequency in enumerate(applied):
            words = [w for w in model.words if w[0] == beam]
            first = signed(words[0][3], 32) / 2 ** 32 * SAMPLE_RATE
            last = [signed(w[3], 32) / 2 ** 32 * SAMPLE_RATE for w in words[-4:]]
            mean = sum(last) / len(last)
            with self.subTest(beam=beam, first=round(first), mean=round(mean)):
                self.assertLess(abs(mean - frequency), 600.0)
                self.assertLess(abs(mean - frequency), abs(first - frequency) + 300.0)

    # A hold of one to three symbols on four beams shows only the direction of
    # the pull. Its mean e_t has a noise of about 245 / sqrt(4 n) against a
    # pull of about 500 per sample of delay error, and the loop's time constant
    # is about 15 symbols at KP_T = KI_T = 4. Convergence is judged on the long
    # model-only run in test_timing. With KP_T = KI_T every word is the
    # integral before it plus twice the step, so the integral is read back from
    # the words.
    def test_fractional_pulls_toward_delay(self):
        events, model, _ = case_run("fractional")
        beams = 4
        kp_t, ki_t = loop_gains(events, 0)
        self.assertEqual(kp_t, ki_t)

        # Word and integral after each update
        history = {}
        for beam in range(beams):
            integral = signed(loop_setting(events, beam, 0x08), 16)
            history[beam, -1] = (integral, integral)
            for _, number, mu, _ in (w for w in model.words if w[0] == beam):
                self.assertEqual((mu - integral) % 2, 0)
                integral = (integral + mu) // 2
                history[beam, number] = (mu, integral)

        def mean(number, field):
            return sum(history[b, number][field] for b in range(beams)) / beams / 65536

        rows = []
        for (first, delay), (end, next_delay) in zip(FRACTIONAL_PATH, FRACTIONAL_PATH[1:]):
            if delay != next_delay:
                continue
            numbers = [n for n in range(first, end) if all((b, n) in history for b in range(beams))]
            self.assertTrue(numbers, f"no update in symbols {first} to {end - 1}")
            before = max(n for b, n in history if b == 0 and n < first)
            pull = delay - interpolant_delay(round(mean(before, 0) * 65536))
            step = mean(numbers[-1], 1) - mean(before, 1)
            error_t = step * 65536 * 2 ** ki_t / 128 / len(numbers)
            rows.append((first, end, delay, pull, step, error_t, len(numbers)))

        print("\nsymbols  delay  delay error at start  integral step  mean e_t  words")
        for first, end, delay, pull, step, error_t, count in rows:
            print(f"{first:2d}-{end - 1:<2d}    {delay:+.2f}  {pull:+20.3f}  {step:+13.4f}  "
                  f"{error_t:+8.0f}  {count:5d}")

        self.assertEqual(len(rows), 3)
        for first, end, delay, pull, step, error_t, count in rows:
            with self.subTest(hold=first, delay=delay):
                self.assertGreater(abs(pull), 0.1)
                self.assertGreater(step * pull, 0)

    # Beam 3 of the low-level case runs its integral into the top of the mu
    # range, and the case's own reads of STATUS and MU carry the result
    def test_low_level_sets_mu_sat(self):
        events, model, _ = case_run("low_level")
        reads = [e for e in events if e[0] == KIND_READ]
        status = [e for e in reads if e[1] == 0x008]
        mu = [e for e in reads if e[1] == 0x100 + 0x20 * 3 + 0x10]
        self.assertTrue(status and mu)

        _, _, data, mask, _ = status[-1]
        self.assertEqual((mask >> 8) & 15, 15)
        self.assertEqual((data >> 8) & 15, 1 << 3)
        self.assertEqual((model.status >> 8) & 15, 1 << 3)
        self.assertEqual(mu[-1][2], 0x7FFF)
        self.assertEqual(mu[-1][3], 0xFFFFFFFF)

    def test_noise_gap_holds_words(self):
        _, model, _ = case_run("noise_gap")
        updated = sorted({w[1] for w in model.words})
        self.assertEqual(updated, [0, 1, 6])
        held = [e[2] for e in case_run("noise_gap")[2] if e[0] == KIND_READ]
        last_before_gap = model.words[1]
        self.assertEqual(held[0:2], held[3:5])
        self.assertEqual(held[0:2], held[6:8])
        self.assertEqual(held[0] & 0xFFFF, last_before_gap[2])
        self.assertEqual(held[1], last_before_gap[3])


if __name__ == "__main__":
    unittest.main()
