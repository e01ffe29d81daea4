"""Symbol-spaced line for the model: echo path, far-end transmitter and channel, noise."""

from collections import deque

import numpy as np

from xcvr_model import (
    MARKER, PHASE_DATA, PHASE_ECHO, PHASE_IDLE, Precoder, TrainingSource, TrellisEncoder, sat,
)

# Echo in levels at the receive input per level of transmit sample. Most of the
# energy sits in three taps, which keeps the data-mode peak near the range of
# the 16-bit receive sample, and a slow tail covers much of the canceller span.
ECHO_PULSE = [1.0, 5.5, 6.0, 4.5, 1.5, -1.0, -1.5, -1.0, -0.5]
ECHO_TAIL_START = 0.12
ECHO_TAIL_DECAY = 0.99
ECHO_SPAN = 600

FAR_CHANNEL = [1.0, 0.5, 0.2, -0.1]

# Far-end sequence offset so that its training symbols are unrelated to ours.
FAR_TRAINING_OFFSET = 11111


def echo_response():
    response = np.zeros(ECHO_SPAN)
    response[:len(ECHO_PULSE)] = ECHO_PULSE
    tail = np.arange(ECHO_SPAN - len(ECHO_PULSE))
    response[len(ECHO_PULSE):] += ECHO_TAIL_START * ECHO_TAIL_DECAY ** tail
    return response


class FarEndTransmitter:
    """The far end's transmit path. On entering data it sends the 52 marker elements, then
    precoded data with its trellis encoder cleared."""

    def __init__(self, rng):
        self.rng = rng
        self.training = TrainingSource()
        self.trellis = TrellisEncoder()
        self.precoder = Precoder()
        self.phase = PHASE_IDLE
        self.marker_element = 0

    def set_phase(self, phase, precoder_coefficients=None):
        if phase == PHASE_ECHO and self.phase != PHASE_ECHO:
            self.training.load()
            for _ in range(FAR_TRAINING_OFFSET):
                self.training.next_symbol()
        if phase == PHASE_DATA and self.phase != PHASE_DATA:
            self.marker_element = 1
            self.precoder.load(precoder_coefficients)
        if phase != PHASE_DATA:
            self.marker_element = 0
        self.phase = phase

    def sending_data(self):
        return self.phase == PHASE_DATA and self.marker_element == 0

    def next_sample(self):
        """Returns the far-end transmit value (256 LSB a level), its level and its bits."""
        bits = None
        data = self.sending_data()
        if self.phase == PHASE_IDLE:
            level = 0
        elif data:
            bits = int(self.rng.integers(16))
            level = 2 * self.trellis.encode(bits) - 31
        elif self.marker_element:
            level = MARKER[self.marker_element - 1]
            self.marker_element = (self.marker_element + 1) % (len(MARKER) + 1)
            if not self.marker_element:
                self.trellis.clear()
        else:
            level = self.training.next_symbol()
        return self.precoder.step(level, data), level, bits


class Line:
    """Forms fe_rx_sample from our transmit samples and the far end's."""

    def __init__(self, seed=1, snr_db=40.0, echo_gain=1.0, far_channel=FAR_CHANNEL, far_delay=0,
                 sample_bits=16):
        self.rng = np.random.default_rng(seed)
        self.echo_taps = echo_gain * echo_response()
        self.far_taps = np.asarray(far_channel, dtype=float)
        self.far_gain = 1.0
        self.far = FarEndTransmitter(self.rng)
        self.far_delay = deque([0.0] * far_delay)
        self.near_history = np.zeros(len(self.echo_taps))
        self.far_history = np.zeros(len(self.far_taps))
        self.noise_rms = np.sqrt((32 * 32 - 1) / 3 * 10 ** (-snr_db / 10))
        self.sample_bits = sample_bits
        self.clipped = 0
        self.last_echo = 0.0
        self.last_value = 0

    def step(self, near_sample):
        """Takes our fe_tx_sample of this strobe, returns fe_rx_sample, the far-end level and bits."""
        self.near_history[1:] = self.near_history[:-1]
        self.near_history[0] = near_sample / 256
        far_sample, level, bits = self.far.next_sample()
        self.far_delay.append(self.far_gain * far_sample / 256)
        self.far_history[1:] = self.far_history[:-1]
        self.far_history[0] = self.far_delay.popleft()

        self.last_echo = 64 * float(np.dot(self.echo_taps, self.near_history))
        far = 64 * float(np.dot(self.far_taps, self.far_history))
        noise = 64 * self.noise_rms * self.rng.standard_normal()
        value = int(np.round(self.last_echo + far + noise))
        self.last_value = value

        # Samples beyond 16 bits count as clipped also where a study widens the sample.
        if sat(value, 16) != value:
            self.clipped += 1
        return sat(value, self.sample_bits), level, bits

    def echo_to_far_db(self):
        """Echo power over far-end power at the receive input, for equal symbol power."""
        return 10 * np.log10(np.sum(self.echo_taps ** 2) / np.sum(self.far_taps ** 2))
