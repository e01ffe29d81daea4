"""Bit-exact symbol-level model of the Lamproite-XCVR arithmetic."""

from collections import deque

import numpy as np

ECHO_LANES = 8
LANE_TAPS = 90
FFE_TAPS = 32
DFE_TAPS = 128
PRE_TAPS = 128
TRACEBACK = 32
RX_LATENCY = 36

# data marker, Barker 13 under the outer code (+, +, -, +), as training levels
BARKER = (1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1)
MARKER = tuple(16 * outer * element for outer in (1, 1, -1, 1) for element in BARKER)
MARKER_MISSES = 3
MARKER_ERROR_LIMIT = 256

PHASE_IDLE = 0
PHASE_ECHO = 1
PHASE_EQUALIZE = 2
PHASE_DATA = 3

STEP_RESET = 0x000C8468
STEP_FIELDS = {"ECHO_TRAIN": 0, "ECHO_DATA": 4, "FFE": 8, "FFE_DATA": 12, "DFE": 16}
TR_NOMINAL_RESET = 0x80000
TR_GAIN_RESET = 0x00001410
GUARD_BITS = 6
STATUS_BITS = {"RX_EARLY": 0, "TX_EARLY": 1, "FIFO_EMPTY": 2, "FIFO_FULL": 3, "TX_IDLE": 4, "RX_DROP": 5,
               "IMPULSE": 6}


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def error_quarters(error):
    """Magnitude of the 16-bit error in quarter levels, e[15:4] or its one's complement."""
    return (error if error >= 0 else ~error) >> 4


def guarded(error, threshold):
    """Impulse-noise guard: the error's quarter levels strictly over a nonzero threshold."""
    return threshold != 0 and error_quarters(error) > threshold


def scale_error(error, step, shift=12):
    """Scaled error es for a 4-bit step, or None when the unit stands still."""
    if step == 0:
        return None
    if step > shift:
        return sat(error << (step - shift), 12)
    return sat(error >> (shift - step), 12)


# transmit path

class TrellisEncoder:
    def __init__(self):
        self.state = 0

    def clear(self):
        self.state = 0

    @staticmethod
    def coded_bits(state, u):
        s = [(state >> i) & 1 for i in range(6)]
        y1 = u ^ s[0] ^ s[1] ^ s[2] ^ s[5]
        y0 = u ^ s[1] ^ s[2] ^ s[4] ^ s[5]
        return (y1 << 1) | y0

    def encode(self, bits):
        u = bits & 1
        subset = self.coded_bits(self.state, u)
        self.state = ((self.state << 1) | u) & 0x3F
        return ((bits >> 1) << 2) | subset


class TrainingSource:
    def __init__(self):
        self.load()

    def load(self):
        self.register = 0x7FFF

    def next_symbol(self):
        r = ((self.register >> 14) ^ (self.register >> 13)) & 1
        self.register = ((self.register << 1) | r) & 0x7FFF
        return 16 if r else -16


class Precoder:
    def __init__(self):
        self.coefficients = np.zeros(PRE_TAPS, dtype=np.int64)
        self.history = np.zeros(PRE_TAPS, dtype=np.int64)

    def clear(self):
        self.coefficients[:] = 0
        self.history[:] = 0

    def load(self, coefficients):
        self.coefficients[:] = sat(np.asarray(coefficients, dtype=np.int64), 18)

    def step(self, level, feedback):
        total = int(np.dot(self.coefficients, self.history)) if feedback else 0
        v = wrap(256 * level - round_shift(total, 15), 14)
        self.history[1:] = self.history[:-1]
        self.history[0] = v
        return v


class TransmitFifo:
    DEPTH = 4

    def __init__(self):
        self.clear()

    def clear(self):
        self.entries = deque([0, 0])
        self.empty_error = False
        self.full_error = False

    def push(self, value):
        if len(self.entries) == self.DEPTH:
            self.full_error = True
        else:
            self.entries.append(value)

    def pop(self):
        if not self.entries:
            self.empty_error = True
            return 0
        return self.entries.popleft()


# receive loop

class FeedForwardEqualizer:
    """Taps c[j] on x[n - 2 - j]: the input is two frames late, so the echo lanes hold every
    transmit sample whose echo the newest tap can hear."""

    COEFFICIENT_BITS = 21
    FRACTION = 19
    UPDATE_SHIFT = 12
    INPUT_DELAY = 2
    MAIN_TAP = 2

    def __init__(self):
        self.samples = np.zeros(FFE_TAPS, dtype=np.int64)
        self.delayed = deque([0] * self.INPUT_DELAY, maxlen=self.INPUT_DELAY)
        self.clear()

    def clear(self):
        self.reload()
        self.samples[:] = 0
        self.delayed.extend([0] * self.INPUT_DELAY)

    def reload(self):
        self.coefficients = np.zeros(FFE_TAPS, dtype=np.int64)
        self.coefficients[self.MAIN_TAP] = 1 << self.FRACTION

    def update(self, es):
        change = round_shift(es * self.samples, self.UPDATE_SHIFT)
        self.coefficients = sat(self.coefficients - change, self.COEFFICIENT_BITS)

    def output(self, sample):
        entering = self.delayed[0]
        self.delayed.append(sample)
        self.samples[1:] = self.samples[:-1]
        self.samples[0] = entering
        return sat(round_shift(int(np.dot(self.coefficients, self.samples)), self.FRACTION), 20)

    def gain(self):
        return self.coefficients / float(1 << self.FRACTION)


class EchoCanceller:
    """Taps h[i] beside their stored samples t[n - i]; h = 1.0 is one equalized level per transmit level."""

    COEFFICIENT_BITS = 21
    SAMPLE_BITS = 11
    SAMPLE_SHIFT = 3
    UPDATE_SHIFT = 9

    def __init__(self, lanes=ECHO_LANES):
        self.lanes = lanes
        self.taps = lanes * LANE_TAPS
        self.clear()

    def clear(self):
        self.coefficients = np.zeros(self.taps, dtype=np.int64)
        self.samples = np.zeros(self.taps, dtype=np.int64)

    def stored_sample(self, value):
        return sat(round_shift(value, self.SAMPLE_SHIFT), self.SAMPLE_BITS)

    def update(self, es):
        change = round_shift(es * self.samples, self.UPDATE_SHIFT)
        self.coefficients = sat(self.coefficients + change, self.COEFFICIENT_BITS)

    def estimate(self, value):
        """Takes the FIFO's transmit value v of this frame, returns echo[n]."""
        self.samples[1:] = self.samples[:-1]
        self.samples[0] = self.stored_sample(value)
        products = (self.coefficients * self.samples).reshape(self.lanes, LANE_TAPS)
        return int(np.sum(round_shift(products.sum(axis=1), 16)))

    def tap_word(self, tap):
        return (to_unsigned(int(self.coefficients[tap]), self.COEFFICIENT_BITS) << self.SAMPLE_BITS) | \
            to_unsigned(int(self.samples[tap]), self.SAMPLE_BITS)


class DecisionFeedback:
    UPDATE_GAIN = 2

    def __init__(self):
        self.clear()

    def clear(self):
        self.coefficients = np.zeros(DFE_TAPS, dtype=np.int64)
        self.decisions = np.zeros(DFE_TAPS, dtype=np.int64)

    def update(self, es, decision):
        """One pass with the last frame's scaled error (None for a zero step) and decision."""
        if es is not None:
            self.coefficients = sat(self.coefficients + es * self.decisions * self.UPDATE_GAIN, 27)

        # An odd decision (MOD_TRAIN) is halved by an arithmetic shift.
        self.decisions[1:] = self.decisions[:-1]
        self.decisions[0] = decision >> 1

    def output(self):
        return round_shift(int(np.dot(self.coefficients, self.decisions)), 17)

    def precoder_coefficients(self):
        return self.coefficients >> 9


class Slicer:
    @staticmethod
    def decide(z, modulo):
        """Returns the decision d, the error e and the slicer input zm."""
        if modulo:
            zm = ((z + 2048) % 4096) - 2048
            d = 2 * (zm >> 7) + 1
        else:
            zm = z
            d = 16 if z >= 0 else -16
        return d, sat(zm - 64 * d, 16), zm


class ErrorPower:
    def __init__(self):
        self.value = 0

    def clear(self):
        self.value = 0

    def update(self, error):
        self.value = min(self.value + ((error * error) >> 4) - (self.value >> 8), 0xFFFFFFFF)


class TimingRecovery:
    def __init__(self):
        self.nominal = TR_NOMINAL_RESET
        self.kp = TR_GAIN_RESET & 0x1F
        self.ki = (TR_GAIN_RESET >> 8) & 0x1F
        self.clear()

    def clear(self):
        self.accumulator = 0
        self.last_decision = 0
        self.last_input = 0
        self.nco_step = self.nominal

    def update(self, decision, z, active):
        """Takes d[n] and z[n] (zm while the data-mode slicer is on)."""
        ted = self.last_decision * z - decision * self.last_input
        self.last_decision = decision
        self.last_input = z
        if not active:
            self.accumulator = 0
            self.nco_step = self.nominal
            return
        self.accumulator = sat(self.accumulator + ted, 48)
        step = self.nominal + (ted >> self.kp) + (self.accumulator >> (self.ki + 8))
        self.nco_step = min(max(step, 0), (1 << 20) - 1)


class ViterbiDecoder:
    STATES = 64

    def __init__(self):
        states = np.arange(self.STATES)
        self.predecessor = [(states >> 1) | (x << 5) for x in (0, 1)]
        self.branch_subset = [
            np.array([TrellisEncoder.coded_bits(int(p), int(s) & 1) for p, s in zip(self.predecessor[x], states)])
            for x in (0, 1)
        ]
        self.clear()

    def clear(self):
        self.metrics = np.zeros(self.STATES, dtype=np.int64)
        self.survivors = deque([np.zeros(self.STATES, dtype=np.int64)] * TRACEBACK, maxlen=TRACEBACK)
        self.indices = deque([[0, 0, 0, 0]] * TRACEBACK, maxlen=TRACEBACK)

        # zm of frame N belongs to x[N - 4] (two frames of equalizer input delay, main
        # tap 2) and is decided in frame N + 31, so 1 frame of delay makes the 36.
        depth = RX_LATENCY - FeedForwardEqualizer.INPUT_DELAY - FeedForwardEqualizer.MAIN_TAP - (TRACEBACK - 1)
        self.latency = deque([None] * depth, maxlen=depth)

    @staticmethod
    def branch(zm, subset):
        offset = zm - 64 * (2 * subset - 31) + 256
        return abs((offset % 512) - 256), (offset // 512) % 8

    def step(self, zm):
        """Takes zm of one frame, returns the bits leaving in this frame or None."""
        metric = np.zeros(4, dtype=np.int64)
        index = [0, 0, 0, 0]
        for subset in range(4):
            metric[subset], index[subset] = self.branch(zm, subset)

        # add, compare, select; a tie keeps the predecessor whose oldest bit is 0
        candidates = [self.metrics[self.predecessor[x]] + metric[self.branch_subset[x]] for x in (0, 1)]
        choice = (candidates[1] < candidates[0]).astype(np.int64)
        self.metrics = np.where(choice == 1, candidates[1], candidates[0])
        self.survivors.append(choice)
        self.indices.append(index)

        # traceback over 32 survivor words, newest first
        state = int(np.argmin(self.metrics))
        for age in range(TRACEBACK - 1):
            bit = int(self.survivors[TRACEBACK - 1 - age][state])
            state = (state >> 1) | (bit << 5)
        bit = int(self.survivors[0][state])
        previous = (state >> 1) | (bit << 5)
        u = state & 1
        subset = TrellisEncoder.coded_bits(previous, u)
        bits = (self.indices[0][subset] << 1) | u

        leaving = self.latency[0]
        self.latency.append(bits)
        return leaving


class MarkerDetector:
    """Sign and error test of the last 51 decisions against marker elements 1 to 51."""

    CHECKED = len(MARKER) - 1

    def __init__(self):
        self.clear()

    def clear(self):
        self.window = deque([False] * self.CHECKED, maxlen=self.CHECKED)

    def step(self, d, e, counted):
        """Takes one frame's decision and error; True when the marker's element 51 has just been decided."""
        close = counted and abs(e) < MARKER_ERROR_LIMIT
        self.window.append((close, d < 0))
        misses = 0
        for entry, element in zip(self.window, MARKER[:self.CHECKED]):
            if entry is False or not entry[0] or entry[1] != (element < 0):
                misses += 1
        return misses <= MARKER_MISSES


# transceiver

class Transceiver:
    ERROR_SHIFT = 12
    SAMPLE_BITS = 16

    def __init__(self, echo_lanes=ECHO_LANES):
        self.echo_lanes = echo_lanes
        self.trellis = TrellisEncoder()
        self.training = TrainingSource()
        self.precoder = Precoder()
        self.fifo = TransmitFifo()
        self.ffe = FeedForwardEqualizer()
        self.echo = EchoCanceller(echo_lanes)
        self.dfe = DecisionFeedback()
        self.error_power = ErrorPower()
        self.timing = TimingRecovery()
        self.decoder = ViterbiDecoder()
        self.detector = MarkerDetector()
        self.reset()

    def reset(self):
        self.phase = PHASE_IDLE
        self.mod_train = False
        self.step = STEP_RESET
        self.guard_threshold = 0
        self.frames = 0
        self.status = set()
        self.trellis.clear()
        self.training.load()
        self.precoder.clear()
        self.fifo.clear()
        self.ffe.clear()
        self.echo.clear()
        self.dfe.clear()
        self.error_power.clear()
        self.timing.nominal = TR_NOMINAL_RESET
        self.timing.kp = TR_GAIN_RESET & 0x1F
        self.timing.ki = (TR_GAIN_RESET >> 8) & 0x1F
        self.timing.clear()
        self.decoder.clear()
        self.detector.clear()
        self.tx_pipe = [0, 0]
        self.tx_phase = PHASE_IDLE
        self.marker_element = 0
        self.tx_data = False
        self.rx_phase = PHASE_IDLE
        self.pass_view = (PHASE_IDLE, STEP_RESET, False)
        self.frame_phase = PHASE_IDLE
        self.power_phase = PHASE_IDLE
        self.tap_writes = []
        self.pending = {"echo": None, "ffe": None, "dfe": None}
        self.pending_shift = False
        self.pending_decision = 0
        self.rx_valid_holdoff = 0

    # registers

    def set_phase(self, phase):
        """A CTRL.PHASE write. The transmit path takes it at its next frame; RX_PHASE follows it
        at once in idle and echo training, and otherwise waits for the far end's marker."""
        lowered = phase < self.phase
        self.phase = phase
        if phase < PHASE_EQUALIZE:
            self.rx_phase = phase
        elif self.rx_phase < PHASE_EQUALIZE or lowered:
            self.rx_phase = PHASE_EQUALIZE

    def ctrl(self):
        """CTRL as read: PHASE, MOD_TRAIN, TX_DATA and RX_PHASE."""
        return self.phase | (int(self.mod_train) << 4) | (int(self.tx_data) << 8) | (self.rx_phase << 10)

    def read_error_power(self):
        """ERROR_POWER reads 0 until a frame of the present RX_PHASE has updated it."""
        return self.error_power.value if self.power_phase == self.rx_phase else 0

    def step_field(self, name, step=None):
        return ((self.step if step is None else step) >> STEP_FIELDS[name]) & 0xF

    def unit_steps(self, phase, step=None):
        if phase in (PHASE_ECHO, PHASE_EQUALIZE):
            echo = self.step_field("ECHO_TRAIN", step)
        elif phase == PHASE_DATA:
            echo = self.step_field("ECHO_DATA", step)
        else:
            echo = 0
        ffe = {PHASE_EQUALIZE: self.step_field("FFE", step), PHASE_DATA: self.step_field("FFE_DATA", step)}.get(phase, 0)
        dfe = self.step_field("DFE", step) if phase == PHASE_EQUALIZE else 0
        return echo, ffe, dfe

    def status_word(self):
        return sum(1 << STATUS_BITS[name] for name in self.status)

    def clear_status(self, bits):
        self.status = {name for name in self.status if not (bits >> STATUS_BITS[name]) & 1}

    def set_guard(self, threshold):
        """A GUARD write; the guard revision keeps bits 5:0."""
        self.guard_threshold = threshold & ((1 << GUARD_BITS) - 1)

    def set_timing(self, nominal=None, kp=None, ki=None):
        if nominal is not None:
            self.timing.nominal = nominal
        if kp is not None:
            self.timing.kp = kp
        if ki is not None:
            self.timing.ki = ki

    def scaled_error(self, error, step):
        return scale_error(error, step, self.ERROR_SHIFT)

    # transmit frame

    def transmit_frame(self, bits=None):
        """One transmit strobe: returns the sample the front end takes at it, v two frames back.
        The bits are used only in a data frame, the only kind in which the framer is offered a
        transfer."""
        taken = self.tx_pipe[0]
        self.fifo.push(taken)
        if self.fifo.full_error:
            self.status.add("FIFO_FULL")

        # phase and marker element of this frame
        phase = self.phase
        if phase == PHASE_ECHO and self.tx_phase != PHASE_ECHO:
            self.training.load()
        if phase != PHASE_DATA:
            self.marker_element = 0
            self.tx_data = False
        elif self.tx_phase != PHASE_DATA:
            self.marker_element = 1
        elif self.marker_element == len(MARKER):
            self.marker_element = 0
            self.tx_data = True
            self.trellis.clear()
        elif self.marker_element:
            self.marker_element += 1
        self.tx_phase = phase

        if phase == PHASE_IDLE:
            level = 0
        elif self.marker_element:
            level = MARKER[self.marker_element - 1]
        else:
            level = self.training.next_symbol()
        if self.tx_data:
            if bits is None:
                self.status.add("TX_IDLE")
                bits = 0
            level = 2 * self.trellis.encode(bits) - 31

        v = self.precoder.step(level, self.tx_data)
        self.tx_pipe = [self.tx_pipe[1], v]
        return taken

    # receive frame

    def receive_frame(self, sample):
        """One receive strobe with its sample; returns the frame's record. The frame runs in the
        RX_PHASE, with the STEP and MOD_TRAIN, that the loop took during the frame before, before
        that frame's decision, so a marker found on frame g's decision makes frame g + 2 the
        first of RX_PHASE 3."""
        sample = sat(int(sample), self.SAMPLE_BITS)
        phase, step, mod_train = self.pass_view
        self.pass_view = (self.rx_phase, self.step, self.mod_train)
        v = self.fifo.pop()
        if self.fifo.empty_error:
            self.status.add("FIFO_EMPTY")

        # updates with the previous frame's error
        if self.pending["echo"] is not None:
            self.echo.update(self.pending["echo"])
        # The first frame of echo training reloads the equalizer in place of its update.
        if phase == PHASE_ECHO and self.frame_phase != PHASE_ECHO:
            self.ffe.reload()
        elif self.pending["ffe"] is not None:
            self.ffe.update(self.pending["ffe"])
        # Decisions shift after every frame of phase 2, also with a zero step.
        if self.pending_shift:
            self.dfe.update(self.pending["dfe"], self.pending_decision)

        # products and hub
        y = self.ffe.output(sample)
        echo = self.echo.estimate(v)
        dfe = self.dfe.output() if phase == PHASE_EQUALIZE else 0
        z = y - echo - dfe

        modulo = phase == PHASE_DATA or mod_train
        d, e, zm = Slicer.decide(z, modulo)

        # scaled errors for the next frame's updates; a guarded frame sends zero to the echo
        # canceller and the feedback banks, and the equalizer keeps its own
        echo_step, ffe_step, dfe_step = self.unit_steps(phase, step)
        impulse = guarded(e, self.guard_threshold)
        self.pending = {
            "echo": self.scaled_error(e, echo_step),
            "ffe": self.scaled_error(e, ffe_step),
            "dfe": self.scaled_error(e, dfe_step),
        }
        if impulse:
            self.status.add("IMPULSE")
            for unit in ("echo", "dfe"):
                if self.pending[unit] is not None:
                    self.pending[unit] = 0
        self.pending_shift = phase == PHASE_EQUALIZE
        self.pending_decision = d

        if phase != self.power_phase:
            self.error_power.clear()
        self.error_power.update(e)
        self.power_phase = phase
        self.timing.update(d, zm, phase >= PHASE_EQUALIZE)

        # decoder, cleared by the first frame of phase 3
        rx_bits = None
        if phase == PHASE_DATA:
            if self.frame_phase != PHASE_DATA:
                self.decoder.clear()
                self.rx_valid_holdoff = TRACEBACK
            leaving = self.decoder.step(zm)
            if self.rx_valid_holdoff > 0:
                self.rx_valid_holdoff -= 1
            else:
                rx_bits = leaving
        self.frame_phase = phase

        # marker detector, on decisions of phase 2 frames
        found = self.detector.step(d, e, phase == PHASE_EQUALIZE)
        if found and self.rx_phase == PHASE_EQUALIZE:
            self.rx_phase = PHASE_DATA
            self.detector.clear()

        # A write lands after this frame's pass has formed its products, and the next pass
        # updates the written value.
        for unit, tap, coefficient in self.tap_writes:
            unit.coefficients[tap] = coefficient
        self.tap_writes = []

        self.frames += 1
        return {
            "v": v, "y": y, "echo": echo, "dfe": dfe, "z": z, "zm": zm, "d": d, "e": e,
            "nco_step": self.timing.nco_step, "error_power": self.error_power.value,
            "rx_bits": rx_bits, "phase": phase, "rx_phase": self.rx_phase, "found": found,
            "impulse": impulse,
        }

    # bank writes and images as APB sees them

    def write_tap(self, bank, word, half, value):
        """An APB write of bits 31:0 of one tap, which changes only its coefficient field. A loop
        bank takes it in the hold of the next pass, after that frame's products, and the precoder
        before its next transmit frame."""
        index = 2 * word + half
        if bank < self.echo_lanes and index < LANE_TAPS:
            coefficient = wrap(value >> 11, EchoCanceller.COEFFICIENT_BITS)
            self.tap_writes.append((self.echo, bank * LANE_TAPS + index, coefficient))
        elif self.echo_lanes <= bank < self.echo_lanes + 2:
            self.tap_writes.append((self.dfe, (bank - self.echo_lanes) * 64 + index, wrap(value >> 5, 27)))
        elif self.echo_lanes + 2 <= bank < self.echo_lanes + 4:
            self.precoder.coefficients[(bank - self.echo_lanes - 2) * 64 + index] = wrap(value >> 14, 18)
        else:
            raise ValueError("only used taps of the echo, feedback and precoder banks are modelled")

    def bank_half(self, bank, word, half):
        """Bits 31:0 of one tap, as the last completed pass left it (used words only)."""
        index = 2 * word + half
        if bank < self.echo_lanes:
            if index >= LANE_TAPS:
                return 0
            return self.echo.tap_word(bank * LANE_TAPS + index)
        if bank < self.echo_lanes + 2:
            tap = (bank - self.echo_lanes) * 64 + index
            coefficient, decision = self.dfe.coefficients[tap], self.dfe.decisions[tap]
            return (to_unsigned(int(coefficient), 27) << 5) | to_unsigned(int(decision), 5)
        if bank < self.echo_lanes + 4:
            tap = (bank - self.echo_lanes - 2) * 64 + index
            coefficient, output = self.precoder.coefficients[tap], self.precoder.history[tap]
            return (to_unsigned(int(coefficient), 18) << 14) | to_unsigned(int(output), 14)
        raise ValueError("the Viterbi bank image is not modelled")


def run_frames(transceiver, samples, bits=None):
    """Drives one transmit and one receive frame per symbol, transmit first."""
    records = []
    for n, sample in enumerate(samples):
        transceiver.transmit_frame(None if bits is None else bits[n])
        records.append(transceiver.receive_frame(sample))
    return records
