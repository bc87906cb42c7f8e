# ============================================================================
# ulbf.py : sample-level reference model of the beam combiner
# ============================================================================

from collections import deque

from .arithmetic import (antenna_fields, farrow, mac, magnitude, rotate,
                         saturate, timing_error, vector_angle, weight_fields,
                         wrap)

# ----------------------------------------------------------------------------
# Sizes and constants
# ----------------------------------------------------------------------------

PORT_BEAMS   = 4
ANTENNAS     = 8
FFT_SIZE     = 1024
PREFIX_SHORT = 72
PREFIX_LONG  = 136
LONG_SKIP    = 64
APPLY_INDEX  = 48
WINDOW_HALF  = 16

SHORT_LENGTH = FFT_SIZE + PREFIX_SHORT
LONG_LENGTH  = FFT_SIZE + PREFIX_LONG
MASK32       = 0xFFFFFFFF

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ADDRESS_ID        = 0x000
ADDRESS_CTRL      = 0x004
ADDRESS_STATUS    = 0x008
ADDRESS_BEAM_BASE = 0x100
BEAM_STRIDE       = 0x20
ADDRESS_WEIGHT    = 0x800

OFFSET_LOOP       = 0x00
OFFSET_THRESHOLD  = 0x04
OFFSET_MU_INIT    = 0x08
OFFSET_INC_INIT   = 0x0C
OFFSET_MU         = 0x10
OFFSET_INC        = 0x14
OFFSET_PEAK       = 0x18
OFFSET_SET        = 0x1C

ID_VALUE          = 0x554C4246
LOOP_RESET        = (2 << 4) | (3 << 8) | (1 << 12) | (2 << 16)
STATUS_WRITABLE   = 0xFFF7

STATUS_DIV_MISMATCH = 0
STATUS_MARK_EARLY   = 1
STATUS_MARK_MISSING = 2
STATUS_PARITY       = 4
STATUS_MU_SAT       = 8
STATUS_OVERFLOW     = 12


class ModelError(Exception):
    pass


class Symbol:

    def __init__(self, number, long_prefix, previous_full):
        self.number = number
        self.long_prefix = long_prefix
        self.length = LONG_LENGTH if long_prefix else SHORT_LENGTH
        self.previous_full = previous_full
        self.count = 0

    def window_offset(self, index):
        if index >= self.length - WINDOW_HALF - 1:
            return index - (self.length - 1)
        if index < WINDOW_HALF and self.previous_full:
            return index + 1
        return None


# ----------------------------------------------------------------------------
# Beam: tracker, loop control and egress state
# ----------------------------------------------------------------------------

class Beam:

    def __init__(self, model, index):
        self.model = model
        self.index = index
        config = model.beam_config[index]

        # Words in use and loop words
        self.mu_use = wrap(config["mu_init"], 16)
        self.inc_use = config["inc_init"]
        self.integral_t = self.mu_use
        self.integral_f = self.inc_use
        model.loop_mu[index] = self.mu_use
        model.loop_inc[index] = self.inc_use

        # Resampler history
        self.taps = [(0, 0), (0, 0)]
        self.current = None

        # NCO and correlator
        self.phase = 0
        self.delay_line = deque(maxlen=FFT_SIZE)
        self.written = 0
        self.products = deque(maxlen=PREFIX_SHORT)
        self.sum_i = 0
        self.sum_q = 0
        self.window = []

        # Egress pairing
        self.pending = None

    def push(self, x, symbol, index):
        if self.current is not None:
            x0, symbol0, index0 = self.current
            self.output(x0, symbol0, index0, x, index == 0)
            self.taps = [self.taps[1], x0]
        self.current = (x, symbol, index)

    def output(self, x0, symbol, index, x1, last):
        if index == APPLY_INDEX:
            self.mu_use = self.model.loop_mu[self.index]
            self.inc_use = self.model.loop_inc[self.index]

        # Farrow resampler
        xm2, xm1 = self.taps
        y_i = farrow(xm2[0], xm1[0], x0[0], x1[0], self.mu_use)
        y_q = farrow(xm2[1], xm1[1], x0[1], x1[1], self.mu_use)

        # NCO derotator
        z_i, z_q = rotate(y_i, y_q, self.phase)
        self.phase = (self.phase + self.inc_use) & MASK32

        # Correlator
        product_i = 0
        product_q = 0
        skipped = symbol.long_prefix and FFT_SIZE <= index < FFT_SIZE + LONG_SKIP
        halved = symbol.long_prefix and index == FFT_SIZE + LONG_SKIP
        if self.written >= FFT_SIZE and not skipped:
            d_i, d_q = self.delay_line[0]

            # Half weight for the first long-prefix product, so that the sums
            # at offsets 0 and +1 each hold one half-correlated product
            if halved:
                d_i >>= 1
                d_q >>= 1
            product_i = (z_i * d_i + z_q * d_q + 1) >> 1
            product_q = (z_q * d_i - z_i * d_q + 1) >> 1
        self.delay_line.append((z_i, z_q))
        self.written += 1

        if len(self.products) == PREFIX_SHORT:
            old_i, old_q = self.products[0]
            self.sum_i -= old_i
            self.sum_q -= old_q
        self.products.append((product_i, product_q))
        self.sum_i += product_i
        self.sum_q += product_q

        self.collect(symbol, index)
        self.send(z_i, z_q, last)

    # Correlation window and loop update
    def collect(self, symbol, index):
        offset = symbol.window_offset(index)
        if offset is None:
            self.window = []
            return
        if offset == -WINDOW_HALF:
            self.window = []
        elif len(self.window) != offset + WINDOW_HALF:
            self.window = []
            return

        self.window.append((self.sum_i, self.sum_q, symbol.number))
        if offset == WINDOW_HALF:
            self.update(self.window)
            self.window = []

    def update(self, window):
        model = self.model
        config = model.beam_config[self.index]
        magnitudes = [magnitude(sum_i, sum_q) for sum_i, sum_q, _ in window]

        # Peak magnitude over offsets -15 to 15
        peak_magnitude = max(magnitudes[1:2 * WINDOW_HALF])
        model.loop_peak[self.index] = min(peak_magnitude, MASK32)

        loop = config["loop"]
        if not loop & 1 or peak_magnitude < config["threshold"]:
            return

        # Discriminators half a sample after the expected end
        on_time, late = magnitudes[WINDOW_HALF:WINDOW_HALF + 2]
        error_t = timing_error(on_time, late)
        sum_i, sum_q, number = window[WINDOW_HALF]
        error_f = vector_angle(sum_i, sum_q)

        # Timing filter
        kp_t = (loop >> 4) & 15
        ki_t = (loop >> 8) & 15
        u = error_t * 128
        self.integral_t, saturated_i = saturate(self.integral_t + (u >> ki_t), 16)
        mu, saturated_p = saturate(self.integral_t + (u >> kp_t), 16)
        if saturated_i or saturated_p:
            model.set_status(STATUS_MU_SAT + self.index)

        # Frequency filter
        kp_f = (loop >> 12) & 15
        ki_f = (loop >> 16) & 15
        v = error_f * 64
        self.integral_f = (self.integral_f + (v >> ki_f)) & MASK32
        inc = (self.integral_f + (v >> kp_f)) & MASK32

        model.loop_mu[self.index] = mu
        model.loop_inc[self.index] = inc
        model.words.append((self.index, number, mu, inc))

    # Egress pairing
    def send(self, z_i, z_q, last):
        word = ((z_q & 0xFFFF) << 16) | (z_i & 0xFFFF)
        if self.pending is None:
            if last:
                self.model.beats[self.index].append((word, True))
            else:
                self.pending = word
            return
        self.model.beats[self.index].append(((word << 32) | self.pending, last))
        self.pending = None


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class Ulbf:

    def __init__(self, beams=4):
        self.beams = beams
        self.weights = [[[None] * 64 for _ in range(2)] for _ in range(beams)]
        self.beats = [[] for _ in range(PORT_BEAMS)]
        self.words = []
        self.symbol_number = 0
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.status = 0
        self.beam_config = [
            {"loop": LOOP_RESET, "threshold": 0, "mu_init": 0, "inc_init": 0}
            for _ in range(self.beams)
        ]
        self.loop_mu = [0] * self.beams
        self.loop_inc = [0] * self.beams
        self.loop_peak = [0] * self.beams
        self.pending_set = [0] * self.beams
        self.selection = [0] * self.beams
        self.active_bank = [None] * self.beams
        self.state = [None] * self.beams
        self.symbol = None

    def set_status(self, bit):
        self.status |= 1 << bit

    # Section control
    def section_control(self, beam, selection):
        if beam < self.beams:
            self.pending_set[beam] = selection & 15

    # Antenna sample
    def sample(self, tdata, tuser):
        mark = tuser & 1
        symbol = self.symbol

        if mark:
            full = symbol is not None and symbol.count == symbol.length
            if symbol is not None and not full:
                self.set_status(STATUS_MARK_EARLY)
            symbol = Symbol(self.symbol_number, bool(tuser & 2), full)
            self.selection = list(self.pending_set)
        elif symbol is None:
            return
        elif symbol.count == symbol.length:
            self.set_status(STATUS_MARK_MISSING)
            symbol = Symbol(self.symbol_number, False, True)

        first = symbol is not self.symbol
        if first:
            self.symbol = symbol
            self.symbol_number += 1
        index = symbol.count
        symbol.count += 1

        antennas = [antenna_fields(tdata, k) for k in range(ANTENNAS)]
        for beam in range(self.beams):
            self.beam_sample(beam, antennas, symbol, index, first)

    def beam_sample(self, beam, antennas, symbol, index, first):
        flush = False
        if first:
            enabled = bool(self.ctrl >> beam & 1)
            running = self.state[beam] is not None
            if enabled and not running:
                self.state[beam] = Beam(self, beam)
            flush = running and not enabled

        tracker = self.state[beam]
        if tracker is None:
            self.active_bank[beam] = None
            return

        # Multiply-accumulate on the active set
        selection = self.selection[beam]
        bank = selection >> 3
        self.active_bank[beam] = bank
        weights = []
        for k in range(ANTENNAS):
            word = self.weights[beam][bank][(selection & 7) * 8 + k]
            if word is None:
                raise ModelError(f"beam {beam} reads unwritten weight "
                                 f"bank {bank} word {(selection & 7) * 8 + k}")
            weight_i, weight_q, parity_ok = weight_fields(word)
            if not parity_ok:
                self.set_status(STATUS_PARITY + beam)
            weights.append((weight_i, weight_q))
        x = mac(antennas, weights)

        tracker.push(x, symbol, index)
        if flush:
            self.state[beam] = None

    # APB
    def apb_write(self, address, data):
        address &= 0xFFC
        data &= MASK32

        if address == ADDRESS_ID:
            return False
        if address == ADDRESS_CTRL:
            self.ctrl = data & 15
            return False
        if address == ADDRESS_STATUS:
            self.status &= ~(data & STATUS_WRITABLE)
            return False
        if address >= ADDRESS_WEIGHT:
            beam, bank, word = self.weight_address(address)
            if beam >= self.beams:
                return True
            self.weights[beam][bank][word] = data & 0x1FFFFF
            return False

        beam, offset = self.beam_address(address)
        if beam is None:
            return True
        config = self.beam_config[beam]
        if offset == OFFSET_LOOP:
            config["loop"] = data & 0xFFFF1
        elif offset == OFFSET_THRESHOLD:
            config["threshold"] = data
        elif offset == OFFSET_MU_INIT:
            config["mu_init"] = data & 0xFFFF
        elif offset == OFFSET_INC_INIT:
            config["inc_init"] = data
        return False

    def apb_read(self, address):
        address &= 0xFFC

        if address == ADDRESS_ID:
            return ID_VALUE, False
        if address == ADDRESS_CTRL:
            return self.ctrl, False
        if address == ADDRESS_STATUS:
            return self.status, False
        if address >= ADDRESS_WEIGHT:
            beam, bank, word = self.weight_address(address)
            if beam >= self.beams:
                return 0, True
            value = self.weights[beam][bank][word]
            if value is None:
                raise ModelError(f"read of unwritten weight beam {beam} bank {bank} word {word}")
            return value, False

        beam, offset = self.beam_address(address)
        if beam is None:
            return 0, True
        config = self.beam_config[beam]
        value = {
            OFFSET_LOOP:      config["loop"],
            OFFSET_THRESHOLD: config["threshold"],
            OFFSET_MU_INIT:   config["mu_init"],
            OFFSET_INC_INIT:  config["inc_init"],
            OFFSET_MU:        self.loop_mu[beam] & MASK32,
            OFFSET_INC:       self.loop_inc[beam],
            OFFSET_PEAK:      self.loop_peak[beam],
            OFFSET_SET:       self.selection[beam],
        }[offset]
        return value, False

    def weight_address(self, address):
        beam = (address >> 9) & 3
        bank = (address >> 8) & 1
        word = (address >> 2) & 63
        if beam < self.beams and self.active_bank[beam] == bank:
            raise ModelError(f"weight access to the active bank {bank} of beam {beam}")
        return beam, bank, word

    def beam_address(self, address):
        if not ADDRESS_BEAM_BASE <= address < ADDRESS_BEAM_BASE + PORT_BEAMS * BEAM_STRIDE:
            return None, None
        beam = (address - ADDRESS_BEAM_BASE) // BEAM_STRIDE
        if beam >= self.beams:
            return None, None
        return beam, (address - ADDRESS_BEAM_BASE) % BEAM_STRIDE
