"""Bit-exact transaction-level model of Lugworm-CE."""

from collections import deque
from dataclasses import dataclass
from enum import IntFlag

from model.arithmetic import (
    SYMBOL_RECIPROCAL,
    combine,
    cordic_angle,
    cordic_phasor,
    decide,
    derotate,
    refine,
    round_shift,
    saturate,
    wrap,
)
from model.tones import (
    DATA_POSITIONS,
    PILOT_POSITIONS,
    PILOT_SIGNS,
    POSITIONS_PER_SYMBOL,
    SMOOTHING_EDGES,
    TONES_PER_SYMBOL,
    TRAINING_SEQUENCE,
    TYPE_DATA,
    TYPE_MIDAMBLE,
    TYPE_RESERVED,
    TYPE_TRAINING,
    PilotPolarity,
    tone_of,
)

CONFIG_RESET = 0x000C0240
WORD_BITS = 12
DATA_SLOTS = 2 * len(DATA_POSITIONS)


class Status(IntFlag):
    RESYNC = 1
    SEQUENCE = 2
    MISSING = 4
    EARLY = 8


@dataclass(frozen=True)
class InputTone:
    i: int
    q: int
    ant: int
    tone: int
    symbol_type: int
    last: bool = False


@dataclass(frozen=True)
class OutputTone:
    i: int
    q: int
    csi: int
    tone: int
    last: bool


@dataclass(frozen=True)
class Config:
    spacing: int
    modulation: int
    mu_shift: int
    csi_shift: int

    @classmethod
    def from_word(cls, word):
        return cls(word & 3, (word >> 4) & 7, (word >> 8) & 7, (word >> 16) & 31)

    @property
    def word(self):
        return self.spacing | self.modulation << 4 | self.mu_shift << 8 | self.csi_shift << 16

    @property
    def midamble_spacing(self):
        return (4, 8, 16, 16)[self.spacing]


@dataclass
class HeldSymbol:
    values: list
    residual: tuple


@dataclass
class HeldSymbolTrace:
    packet: int
    block: int
    n: int
    k: int
    interpolated: bool
    corrections: list
    estimates: list
    levels: list


@dataclass
class SymbolTrace:
    packet: int
    symbol_type: int
    entry_prediction: int
    residual_phase: int = 0


class PhaseTracker:
    def __init__(self):
        self.start()

    def start(self):
        self.phase = 0
        self.increment = 0
        self.predictions = [0, 0]

    @property
    def entry_prediction(self):
        return self.predictions[0]

    def entry_phasor(self):
        return cordic_phasor(wrap(round_shift(self.entry_prediction, 8), 16))

    def update_data(self, residual, oscillator_word):
        measured = wrap(self.entry_prediction + (residual << 8), 32)
        carried = wrap(self.phase + self.increment, 32)
        error = wrap(measured - carried, 32)
        self.phase = wrap(carried + (error >> 1), 32)
        self.increment = wrap(self.increment + (error >> 3), 32)

        # Move the word the front end will remove from the increment into the phase
        self.phase = wrap(self.phase + (oscillator_word << 8), 32)
        self.increment = wrap(self.increment - (oscillator_word << 8), 32)

        self._predict()

    def update_midamble(self):
        self.phase = wrap(self.phase + self.increment, 32)
        self._predict()

    def _predict(self):
        self.predictions = [self.predictions[1], wrap(self.phase + 2 * self.increment, 32)]


def smooth(least_squares):
    estimate = [None] * POSITIONS_PER_SYMBOL
    for i in range(TONES_PER_SYMBOL):
        for a in range(2):
            centre = least_squares[2 * i + a]
            if i in SMOOTHING_EDGES:
                estimate[2 * i + a] = centre
                continue
            below = least_squares[2 * (i - 1) + a]
            above = least_squares[2 * (i + 1) + a]
            estimate[2 * i + a] = tuple((below[k] + 2 * centre[k] + above[k] + 2) >> 2 for k in range(2))
    return estimate


def pilot_estimates(estimate):
    return [[estimate[2 * i + a] for a in range(2)] for i in PILOT_POSITIONS]


class LugwormModel:
    def __init__(self, configs=(), trace=False):
        self.configs = deque(configs)
        self.register = CONFIG_RESET
        self.config = Config.from_word(CONFIG_RESET)

        self.outputs = []
        self.osc_words = []
        self.status_events = []
        self.packet_starts = []
        self.packet_configs = []
        self.held_trace = [] if trace else None
        self.symbol_trace = [] if trace else None

        self.line = 0
        self.packet_open = False
        self.opening = False
        self.packet_index = -1
        self.block_index = 0
        self.position = 0
        self.symbol_type = TYPE_DATA
        self.samples = []

        self.tracker = PhaseTracker()
        self.polarity = PilotPolarity()
        self.pilots = None
        self.estimates = [None, None]
        self.previous_half = 0
        self.estimate_prediction = 0
        self.since_estimate = 0
        self.block = []

        self.pending_word = None
        self.previous_word = 0
        self.applied_word = 0

        # C keeps its contents through reset; only the marks say what is valid
        self.corrections = [(0, 0)] * DATA_SLOTS
        self.marks = [False] * DATA_SLOTS
        self.pending_writes = []

    @property
    def status(self):
        flags = Status(0)
        for _, flag in self.status_events:
            flags |= flag
        return flags

    def push(self, tone):
        line = self.line
        self.line += 1

        # Hunting
        if not self.packet_open:
            if tone.symbol_type == TYPE_TRAINING and tone.tone == -28 and tone.ant == 0:
                self.packet_open = True
                self.opening = True
                self.position = 0
            else:
                self.status_events.append((line, Status.RESYNC))
                return

        position = self.position
        if position == 0:
            self._start_symbol(tone.symbol_type, line)
            self.opening = False

        if tone.tone != tone_of(position >> 1) or tone.ant != position & 1:
            self.status_events.append((line, Status.SEQUENCE))
        if tone.last and position != POSITIONS_PER_SYMBOL - 1:
            self.status_events.append((line, Status.SEQUENCE))

        self.samples.append((tone.i, tone.q))

        if position == POSITIONS_PER_SYMBOL - 1:
            self.position = 0
            self._finish_symbol(tone.last)
        else:
            self.position = position + 1

    def run(self, tones):
        for tone in tones:
            self.push(tone)
        return self

    # Symbol start
    def _start_symbol(self, symbol_type, line):
        if symbol_type == TYPE_RESERVED:
            symbol_type = TYPE_DATA
        self.symbol_type = symbol_type
        self.samples = []

        if symbol_type == TYPE_TRAINING:
            if not self.opening:
                self.status_events.append((line, Status.EARLY))
                if self.block:
                    self._drain_block(None, last=True)
            self._open_packet(line)
            return

        if symbol_type == TYPE_MIDAMBLE:
            self.pending_word = None
            return

        if self.pending_word is not None:
            self.osc_words.append(self.pending_word)
            self.previous_word = self.pending_word
            self.applied_word = self.pending_word
            self.pending_word = None

        if len(self.block) == self.config.midamble_spacing:
            self.status_events.append((line, Status.MISSING))
            self._drain_block(None, last=False)

    def _open_packet(self, line):
        if self.configs:
            self.register = self.configs.popleft()
        self.config = Config.from_word(self.register)
        self.packet_index += 1
        self.packet_starts.append(line)
        self.packet_configs.append(self.register)

        self.tracker.start()
        self.polarity = PilotPolarity()
        self.block = []
        self.pending_word = None
        self.previous_word = 0
        self.applied_word = 0

    # Symbol end
    def _finish_symbol(self, last):
        if self.symbol_type == TYPE_TRAINING:
            self._finish_training()
        elif self.symbol_type == TYPE_MIDAMBLE:
            self._finish_midamble(last)
        else:
            self._finish_data()

        if last:
            if self.block:
                self._drain_block(None, last=True)
            self.pending_word = None
            self.previous_word = 0
            self.packet_open = False

    def _finish_training(self):
        least_squares = []
        for position, (i, q) in enumerate(self.samples):
            sign = TRAINING_SEQUENCE[position >> 1]
            least_squares.append(derotate(i, q, sign * 1024, 0))
        estimate = smooth(least_squares)

        self._trace_symbol(0)
        self.estimates[0] = estimate
        self.previous_half = 0
        self.pilots = pilot_estimates(estimate)
        self.estimate_prediction = 0
        self.since_estimate = 0

    def _finish_midamble(self, last):
        prediction = self.tracker.entry_prediction
        c, s = self.tracker.entry_phasor()
        least_squares = []
        for position, (i, q) in enumerate(self.samples):
            sign = TRAINING_SEQUENCE[position >> 1]
            least_squares.append(derotate(i, q, sign * c, sign * s))
        estimate = smooth(least_squares)

        self._trace_symbol(0)
        self.tracker.update_midamble()

        next_half = 1 - self.previous_half
        self.estimates[next_half] = estimate
        if self.block:
            self._drain_block(estimate, last=last)

        word = None
        if self.since_estimate == self.config.midamble_spacing:
            word = self._frequency_word(estimate, prediction)
        self.previous_word = 0
        self.pending_word = word

        self.previous_half = next_half
        self.pilots = pilot_estimates(estimate)
        self.estimate_prediction = prediction
        self.since_estimate = 0

    def _finish_data(self):
        c, s = self.tracker.entry_phasor()
        values = [derotate(i, q, c, s) for i, q in self.samples]

        # Pilot correlation against the last estimate
        polarity = self.polarity.next()
        sum_i = 0
        sum_q = 0
        for k, i in enumerate(PILOT_POSITIONS):
            sign = PILOT_SIGNS[k] * polarity
            for a in range(2):
                y = values[2 * i + a]
                g = self.pilots[k][a]
                sum_i += sign * (y[0] * g[0] + y[1] * g[1])
                sum_q += sign * (y[1] * g[0] - y[0] * g[1])
        residual = cordic_angle(sum_i, sum_q)

        self._trace_symbol(residual)
        self.tracker.update_data(residual, self.applied_word)
        self.applied_word = 0

        held = [values[2 * i + a] for i in DATA_POSITIONS for a in range(2)]
        self.block.append(HeldSymbol(held, cordic_phasor(residual)))
        self.since_estimate = min(31, self.since_estimate + 1)

    def _frequency_word(self, next_estimate, prediction):
        previous = self.estimates[self.previous_half]
        sum_i = 0
        sum_q = 0
        for h_next, h_previous in zip(next_estimate, previous):
            sum_i += h_next[0] * h_previous[0] + h_next[1] * h_previous[1]
            sum_q += h_next[1] * h_previous[0] - h_next[0] * h_previous[1]

        advance = wrap(round_shift(wrap(prediction - self.estimate_prediction, 32), 8), 24)

        # The previous word reached only M - 1 of the M + 1 symbol steps
        total = cordic_angle(sum_i, sum_q) + advance - 2 * self.previous_word
        steps = self.config.midamble_spacing + 1

        # The front end's synthesizer takes a step of at most 12 bits
        return saturate(round_shift(total * SYMBOL_RECIPROCAL[steps], 16), WORD_BITS)

    # Interpolation, combining and refinement of one block
    def _drain_block(self, next_estimate, last):
        previous = self.estimates[self.previous_half]
        config = self.config
        count = len(self.block)

        # Block start clears the written-this-block marks
        self.marks = [False] * DATA_SLOTS

        for n, held in enumerate(self.block, start=1):
            # Refiner writes land before the next read of the same block, never earlier
            self._commit_corrections()

            weight = None
            if next_estimate is not None:
                weight = round_shift(n * SYMBOL_RECIPROCAL[count + 1], 4)

            used_corrections = []
            used_estimates = []
            levels = []
            for d, i in enumerate(DATA_POSITIONS):
                antennas = []
                for a in range(2):
                    slot = 2 * d + a
                    correction = self.corrections[slot] if self.marks[slot] else (0, 0)
                    estimate = self._interpolate(previous[2 * i + a], next_estimate, i, a, weight, correction)
                    received = derotate(*held.values[slot], *held.residual)
                    antennas.append((slot, correction, estimate, received))
                    used_corrections.append(correction)
                    used_estimates.append(estimate)

                first, second = antennas
                x_i, x_q, csi = combine(first[2], first[3], second[2], second[3], config.csi_shift)
                decision, level = decide(x_i, x_q, config.modulation)
                levels.append(level)

                # The last symbol of a block writes nothing
                if n < count:
                    for slot, correction, estimate, received in antennas:
                        update = refine(correction, estimate, received, decision, config.mu_shift)
                        self.pending_writes.append((slot, update))

                is_last = last and n == count and d == len(DATA_POSITIONS) - 1
                self.outputs.append(OutputTone(x_i, x_q, csi, tone_of(i), is_last))

            if self.held_trace is not None:
                self.held_trace.append(HeldSymbolTrace(
                    self.packet_index, self.block_index, n, count, next_estimate is not None,
                    used_corrections, used_estimates, levels))

        self.block = []
        self.block_index += 1

    @staticmethod
    def _interpolate(h_previous, next_estimate, i, a, weight, correction):
        if next_estimate is None:
            return tuple(saturate(h_previous[k] + correction[k], 16) for k in range(2))
        h_next = next_estimate[2 * i + a]
        return tuple(
            saturate(h_previous[k] + round_shift(weight * (h_next[k] - h_previous[k]), 12) + correction[k], 16)
            for k in range(2))

    def _commit_corrections(self):
        for slot, value in self.pending_writes:
            self.corrections[slot] = value
            self.marks[slot] = True
        self.pending_writes = []

    def _trace_symbol(self, residual):
        if self.symbol_trace is not None:
            self.symbol_trace.append(SymbolTrace(
                self.packet_index, self.symbol_type, self.tracker.entry_prediction, residual))


def run_model(tones, configs=(), trace=False):
    return LugwormModel(configs, trace).run(tones)
