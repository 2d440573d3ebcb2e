"""FFT-domain stimulus: QAM data, pilots and training through a Doppler channel with a closed oscillator loop."""

import cmath
import math
from dataclasses import dataclass, field

import numpy as np

from model.lugworm_model import Config, InputTone, LugwormModel
from model.tones import (
    DATA_POSITIONS,
    PILOT_POSITIONS,
    PILOT_SIGNS,
    TONES_PER_SYMBOL,
    TRAINING_SEQUENCE,
    TYPE_DATA,
    TYPE_MIDAMBLE,
    TYPE_TRAINING,
    PilotPolarity,
    tone_of,
)

SUBCARRIER_SPACING = {20: 312.5e3, 10: 156.25e3}
SYMBOL_DURATION = {20: 4e-6, 10: 8e-6}
FULL_SCALE = 2047

# Constellation levels per axis and mean energy on the odd-integer grid, by MOD
CONSTELLATIONS = {0: (2, 1.0), 1: (2, 2.0), 2: (4, 10.0), 3: (8, 42.0), 4: (16, 170.0)}


def constellation(modulation):
    return CONSTELLATIONS[min(modulation, 4)]


@dataclass
class ChannelSettings:
    bandwidth: int = 20
    delays_ns: tuple = (0.0,)
    powers_db: tuple = (0.0,)
    doppler_hz: float = 0.0
    fading: bool = True
    offset_hz: float = 0.0
    snr_db: float = None
    amplitude: float = 500.0


class MultipathChannel:
    """Tapped delay line per antenna, each tap a sum of sinusoids with the given maximum Doppler."""

    SINUSOIDS = 16

    def __init__(self, rng, settings):
        self.settings = settings
        powers = [10 ** (p / 10) for p in settings.powers_db]
        total = sum(powers)
        self.tap_scale = [math.sqrt(p / total) for p in powers]
        self.taps = []
        for _ in range(2):
            antenna = []
            for _ in settings.delays_ns:
                if settings.fading:
                    angles = rng.uniform(0, 2 * math.pi, self.SINUSOIDS)
                    phases = rng.uniform(0, 2 * math.pi, self.SINUSOIDS)
                else:
                    angles = np.zeros(1)
                    phases = rng.uniform(0, 2 * math.pi, 1)
                antenna.append(list(zip(angles.tolist(), phases.tolist())))
            self.taps.append(antenna)

    def tap_gain(self, antenna, tap, time):
        sinusoids = self.taps[antenna][tap]
        doppler = self.settings.doppler_hz
        gain = 0j
        for angle, phase in sinusoids:
            gain += cmath.exp(1j * (2 * math.pi * doppler * math.cos(angle) * time + phase))
        return gain * self.tap_scale[tap] / math.sqrt(len(sinusoids))

    def response(self, time):
        spacing = SUBCARRIER_SPACING[self.settings.bandwidth]
        response = []
        for antenna in range(2):
            gains = [self.tap_gain(antenna, tap, time) for tap in range(len(self.settings.delays_ns))]
            tones = []
            for position in range(TONES_PER_SYMBOL):
                frequency = tone_of(position) * spacing
                value = 0j
                for gain, delay in zip(gains, self.settings.delays_ns):
                    value += gain * cmath.exp(-2j * math.pi * frequency * delay * 1e-9)
                tones.append(value)
            response.append(tones)
        return response


@dataclass
class SymbolPlan:
    kind: int
    type_code: int = None
    tone_error_at: int = None
    antenna_error_at: int = None
    early_last_at: int = None
    last: bool = False
    turns: float = 0.0


def packet_plan(spacing, blocks, tail, last=True):
    """Training, `blocks` runs of `spacing` data symbols each closed by a midamble, then `tail` data symbols."""
    plan = [SymbolPlan(TYPE_TRAINING)]
    for _ in range(blocks):
        plan += [SymbolPlan(TYPE_DATA) for _ in range(spacing)]
        plan.append(SymbolPlan(TYPE_MIDAMBLE))
    plan += [SymbolPlan(TYPE_DATA) for _ in range(tail)]
    plan[-1].last = last
    return plan


@dataclass
class Stream:
    lines: list = field(default_factory=list)
    packets: list = field(default_factory=list)
    sent: list = field(default_factory=list)
    reset_line: int = None


class StreamBuilder:
    """Builds an input stream symbol by symbol while a model of the block closes the oscillator loop."""

    def __init__(self, seed, settings):
        self.rng = np.random.default_rng(seed)
        self.settings = settings
        self.channel = MultipathChannel(self.rng, settings)
        self.stream = Stream()
        self.model = LugwormModel()

        self.symbol_clock = 0
        self.carrier_phase = 0.0
        self.correction = 0
        self.scheduled_words = []
        self.reset_line = None

    # Packets and gaps
    def packet(self, config, plan, reset_at=None):
        if isinstance(config, Config):
            config = config.word
        start = len(self.stream.lines)
        self.stream.packets.append((start, config))
        self.model.configs.append(config)
        if reset_at is not None:
            symbol, position = reset_at
            self.reset_line = start + 112 * symbol + position

        modulation = Config.from_word(config).modulation
        polarity = PilotPolarity()
        self.carrier_phase = self.rng.uniform(0, 1)
        for symbol in plan:
            self._symbol(symbol, modulation, polarity)

    def gap(self, count, symbol_type=TYPE_DATA, first_position=0):
        tones = []
        for k in range(count):
            i, q = self._quantize(complex(*self.rng.normal(0, self.settings.amplitude / 2, 2)))
            position = (first_position + k) % 112
            tones.append(InputTone(i, q, position & 1, tone_of(position >> 1), symbol_type))
        self._feed(tones)

    def build(self):
        self.stream.reset_line = self.reset_line
        return self.stream

    # One symbol
    def _symbol(self, plan, modulation, polarity):
        self._advance_time()
        duration = SYMBOL_DURATION[self.settings.bandwidth]
        response = self.channel.response(self.symbol_clock * duration)
        rotation = cmath.exp(2j * math.pi * (self.carrier_phase + plan.turns))

        points = self._points(plan.kind, modulation, polarity)
        noise = 0.0
        if self.settings.snr_db is not None:
            noise = self.settings.amplitude / math.sqrt(2) * 10 ** (-self.settings.snr_db / 20)

        type_code = plan.kind if plan.type_code is None else plan.type_code
        tones = []
        for position in range(112):
            i, a = position >> 1, position & 1
            value = self.settings.amplitude * response[a][i] * points[i] * rotation
            if noise:
                value += complex(*self.rng.normal(0, noise, 2))
            in_i, in_q = self._quantize(value)
            tone = tone_of(i)
            if plan.tone_error_at == position:
                tone = -tone
            antenna = a
            if plan.antenna_error_at == position:
                antenna = 1 - a
            last = (plan.last and position == 111) or plan.early_last_at == position
            tones.append(InputTone(in_i, in_q, antenna, tone, type_code, last))
        self._feed(tones)

    def _points(self, kind, modulation, polarity):
        if kind != TYPE_DATA:
            return [complex(sign) for sign in TRAINING_SEQUENCE]

        levels, energy = constellation(modulation)
        scale = 1 / math.sqrt(energy)
        points = [0j] * TONES_PER_SYMBOL
        pilot = polarity.next()
        for k, i in enumerate(PILOT_POSITIONS):
            points[i] = complex(PILOT_SIGNS[k] * pilot)

        level_i = 2 * self.rng.integers(0, levels, len(DATA_POSITIONS)) - (levels - 1)
        level_q = 2 * self.rng.integers(0, levels, len(DATA_POSITIONS)) - (levels - 1)
        if modulation == 0:
            level_q = 0 * level_q
        for d, i in enumerate(DATA_POSITIONS):
            points[i] = complex(int(level_i[d]), int(level_q[d])) * scale
            self.stream.sent.append((int(level_i[d]), int(level_q[d])))
        return points

    def _advance_time(self):
        self.symbol_clock += 1
        for when, word in list(self.scheduled_words):
            if when == self.symbol_clock:
                self.correction += word
                self.scheduled_words.remove((when, word))
        duration = SYMBOL_DURATION[self.settings.bandwidth]
        advance = self.settings.offset_hz * duration - self.correction / 65536
        self.carrier_phase = (self.carrier_phase + advance) % 1.0

    @staticmethod
    def _quantize(value):
        i = min(max(math.floor(value.real + 0.5), -FULL_SCALE - 1), FULL_SCALE)
        q = min(max(math.floor(value.imag + 0.5), -FULL_SCALE - 1), FULL_SCALE)
        return i, q

    def _feed(self, tones):
        start = len(self.stream.lines)
        self.stream.lines += tones
        words_before = len(self.model.osc_words)
        for offset, tone in enumerate(tones):
            if self.reset_line == start + offset:
                self.model = LugwormModel()
                words_before = 0
            self.model.push(tone)

        # A word leaves at the first tone of the symbol after its midamble and acts two symbols later
        for word in self.model.osc_words[words_before:]:
            self.scheduled_words.append((self.symbol_clock + 2, word))
