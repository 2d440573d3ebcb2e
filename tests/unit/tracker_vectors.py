#!/usr/bin/env python3
"""Vectors for the phase tracker and midamble estimator unit bench, from a small reference of their arithmetic.

The tone streams come from the model's scenario builder. The expected values come from the reference below,
which follows the specification's sections on the CORDIC, de-rotation, phase tracker, midamble estimator and
frequency re-estimation. Its entry predictions, residual angles and oscillator words are compared with the
reference model before any file is written. Usage: tracker_vectors.py OUTPUT_FOLDER
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.lugworm_model import Config, LugwormModel  # noqa: E402
from model.scenarios import ChannelSettings, StreamBuilder, SymbolPlan, packet_plan  # noqa: E402

ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
TRAINING = (
    "++++--++-+-++++++--++-+-++++"
    "+--++-+-+-----++--+-+-++++--"
)
PILOTS = (7, 21, 34, 48)
OUTER = (0, 27, 28, 55)
DATA, MIDAMBLE, TRAINING_TYPE = 0, 1, 2
WORD_LOW, WORD_HIGH = -2048, 2047


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def angle(x, y):
    if x == 0 and y == 0:
        return 0
    shift = 0
    while max(x >> shift, y >> shift) >= 1 << 14 or min(x >> shift, y >> shift) < -(1 << 14):
        shift += 1
    x, y, z = x >> shift, y >> shift, 0
    if x < 0:
        x, y, z = -x, -y, 1 << 15
    for k, step in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + step
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - step
    return wrap(z, 16)


def phasor(phase):
    z = wrap(phase, 16)
    x = 9949
    if not -(1 << 14) <= z < 1 << 14:
        x, z = -9949, wrap(z - (1 << 15), 16)
    y = 0
    for k, step in enumerate(ANGLES):
        if z >= 0:
            x, y, z = x - (y >> k), y + (x >> k), z - step
        else:
            x, y, z = x + (y >> k), y - (x >> k), z + step
    return round_shift(x, 4), round_shift(y, 4)


def derotate(i, q, c, s):
    return round_shift(i * c + q * s, 10), round_shift(q * c - i * s, 10)


def sign(position):
    return -1 if TRAINING[position] == "-" else 1


def data_index(position):
    return position - sum(1 for pilot in PILOTS if pilot < position)


class Reference:
    """Tracker and estimator of one well-formed stream, symbol by symbol."""

    def __init__(self):
        self.rot = []
        self.resid = []
        self.handoff = []
        self.osc = []
        self.predictions = []
        self.residual_angles = []
        self.estimates = [[(0, 0)] * 112, [(0, 0)] * 112]
        self.half = 0
        self.pending = None
        self.previous_word = 0

    def symbol(self, tones, kind, since, spacing, packet_start):
        if packet_start:
            self.phase = 0
            self.increment = 0
            self.queue = [0, 0]
            self.polarity = 0x7F
            self.pending = None
            self.previous_word = 0
            prediction = 0
            c, s = 1024, 0
        else:
            prediction = self.queue.pop(0)
            c, s = phasor(round_shift(prediction, 8))
        self.predictions.append(prediction)

        values = []
        for position, (i, q) in enumerate(tones):
            flip = sign(position >> 1) if kind != DATA else 1
            values.append(derotate(i, q, flip * c, flip * s))
            self.rot.append((position, kind, *values[-1]))

        if kind == DATA:
            self._data(values)
        else:
            self._estimate(values, kind, since, spacing, prediction)

    def _data(self, values):
        word = 0
        if self.pending is not None:
            word = self.pending
            self.osc.append(word)
            self.previous_word = word
            self.pending = None

        bit = ((self.polarity >> 6) ^ (self.polarity >> 3)) & 1
        self.polarity = ((self.polarity << 1) | bit) & 0x7F
        total_i = 0
        total_q = 0
        for k, tone in enumerate(PILOTS):
            negative = (k == 3) != (bit == 1)
            for a in range(2):
                y = values[2 * tone + a]
                g = self.pilots[2 * k + a]
                term_i = y[0] * g[0] + y[1] * g[1]
                term_q = y[1] * g[0] - y[0] * g[1]
                total_i += -term_i if negative else term_i
                total_q += -term_q if negative else term_q
        theta = angle(total_i, total_q)
        self.residual_angles.append(theta)
        self.resid.append(phasor(theta))

        measured = wrap(self.predictions[-1] + (theta << 8), 32)
        carried = wrap(self.phase + self.increment, 32)
        error = wrap(measured - carried, 32)
        self.phase = wrap(carried + (error >> 1), 32)
        self.increment = wrap(self.increment + (error >> 3), 32)
        self.phase = wrap(self.phase + (word << 8), 32)
        self.increment = wrap(self.increment - (word << 8), 32)
        self.queue.append(wrap(self.phase + 2 * self.increment, 32))

    def _estimate(self, values, kind, since, spacing, prediction):
        self.pending = None
        smoothed = []
        for position in range(112):
            tone = position >> 1
            if tone in OUTER:
                smoothed.append(values[position])
            else:
                below, centre, above = values[position - 2], values[position], values[position + 2]
                smoothed.append(tuple((below[k] + 2 * centre[k] + above[k] + 2) >> 2 for k in range(2)))

        if kind == TRAINING_TYPE:
            self.half = 0
            self.estimate_prediction = 0
        else:
            previous = self.estimates[self.half]
            for position in range(112):
                if (position >> 1) not in PILOTS:
                    self.handoff.append((position & 1, data_index(position >> 1), previous[position],
                                         smoothed[position]))
            if since == spacing:
                self.pending = self._word(smoothed, previous, prediction, spacing)
            self.previous_word = 0
            self.half ^= 1
            self.phase = wrap(self.phase + self.increment, 32)
            self.queue.append(wrap(self.phase + 2 * self.increment, 32))
            self.estimate_prediction = prediction

        self.estimates[self.half] = smoothed
        self.pilots = [smoothed[2 * tone + a] for tone in PILOTS for a in range(2)]

    def _word(self, new, previous, prediction, spacing):
        total_i = sum(n[0] * p[0] + n[1] * p[1] for n, p in zip(new, previous))
        total_q = sum(n[1] * p[0] - n[0] * p[1] for n, p in zip(new, previous))
        advance = wrap(round_shift(wrap(prediction - self.estimate_prediction, 32), 8), 24)
        total = angle(total_i, total_q) + advance - 2 * self.previous_word
        reciprocal = (2 * 65536 + spacing + 1) // (2 * (spacing + 1))
        return max(WORD_LOW, min(WORD_HIGH, round_shift(total * reciprocal, 16)))


def scenario_streams():
    """Packets covering full blocks, an early midamble, back-to-back midambles, a missing midamble, early
    training, a packet that ends on a midamble and a turned midamble whose words stop at both limits."""
    settings = ChannelSettings(bandwidth=20, delays_ns=(0.0, 150.0), powers_db=(0.0, -6.0), doppler_hz=300.0,
                               offset_hz=2000.0, snr_db=30.0)
    builder = StreamBuilder(11, settings)
    builder.packet(Config(0, 4, 2, 12), packet_plan(4, 4, 2))

    plan = [SymbolPlan(TRAINING_TYPE)] + [SymbolPlan(DATA) for _ in range(3)] + [SymbolPlan(MIDAMBLE)]
    plan += [SymbolPlan(DATA) for _ in range(8)] + [SymbolPlan(MIDAMBLE), SymbolPlan(MIDAMBLE)]
    plan += [SymbolPlan(DATA) for _ in range(8)] + [SymbolPlan(MIDAMBLE)]
    plan += [SymbolPlan(DATA) for _ in range(2)]
    plan[-1].last = True
    builder.packet(Config(1, 4, 2, 12), plan)

    plan = [SymbolPlan(TRAINING_TYPE)] + [SymbolPlan(DATA) for _ in range(17)] + [SymbolPlan(MIDAMBLE)]
    plan += [SymbolPlan(DATA) for _ in range(3)]
    builder.packet(Config(2, 4, 2, 12), plan)
    builder.packet(Config(0, 4, 2, 12), packet_plan(4, 2, 0))

    # The second midamble turned by 0.3 of a turn
    plan = packet_plan(4, 3, 2)
    plan[10].turns = 0.3
    builder.packet(Config(0, 4, 2, 12), plan)
    return builder.build()


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    stream = scenario_streams()

    reference = Reference()
    model = LugwormModel(configs=[config for _, config in stream.packets], trace=True)
    stimulus = []
    spacing = 4
    position = 0
    kind = DATA
    since = 0
    samples = []
    for line, tone in enumerate(stream.lines):
        model.push(tone)
        packet_start = position == 0 and tone.symbol_type == TRAINING_TYPE
        if position == 0:
            kind = DATA if tone.symbol_type == 3 else tone.symbol_type
            if packet_start:
                spacing = Config.from_word(stream.packets[[start for start, _ in stream.packets].index(line)][1]
                                           ).midamble_spacing
                since = 0
            samples = []
        samples.append((tone.i, tone.q))
        stimulus.append((packet_start, kind, position, since, spacing, tone.i, tone.q))
        if position == 111:
            reference.symbol(samples, kind, since, spacing, kind == TRAINING_TYPE)
            if kind == DATA:
                since = min(31, since + 1)
            else:
                since = 0
        position = 0 if tone.last or position == 111 else position + 1

    # Cross-check with the reference model
    model_predictions = [trace.entry_prediction for trace in model.symbol_trace]
    model_angles = [trace.residual_phase for trace in model.symbol_trace if trace.symbol_type == DATA]
    checks = (
        ("entry predictions", reference.predictions, model_predictions),
        ("residual angles", reference.residual_angles, model_angles),
        ("oscillator words", reference.osc, model.osc_words),
    )
    for what, ours, theirs in checks:
        if ours != theirs:
            sys.exit(f"reference and model disagree on {what}")
    if len(reference.osc) < 3:
        sys.exit("the scenario sends fewer than three oscillator words")
    if WORD_LOW not in reference.osc or WORD_HIGH not in reference.osc:
        sys.exit("no oscillator word of the scenario stops at each limit")

    with open(os.path.join(folder, "stimulus.hex"), "w") as file:
        for packet_start, kind, position, since, spacing, i, q in stimulus:
            word = (packet_start << 43 | kind << 41 | position << 34 | since << 29 | spacing << 24
                    | (q & 0xFFF) << 12 | (i & 0xFFF))
            file.write(f"{word:011x}\n")
    with open(os.path.join(folder, "rot.hex"), "w") as file:
        for position, kind, i, q in reference.rot:
            file.write(f"{position << 34 | kind << 32 | (i & 0xFFFF) << 16 | (q & 0xFFFF):012x}\n")
    with open(os.path.join(folder, "resid.hex"), "w") as file:
        for c, s in reference.resid:
            file.write(f"{(c & 0xFFF) << 12 | (s & 0xFFF):06x}\n")
    with open(os.path.join(folder, "handoff.hex"), "w") as file:
        for ant, d, previous, new in reference.handoff:
            word = ant << 70 | d << 64
            word |= (previous[0] & 0xFFFF) << 48 | (previous[1] & 0xFFFF) << 32
            word |= (new[0] & 0xFFFF) << 16 | (new[1] & 0xFFFF)
            file.write(f"{word:018x}\n")
    with open(os.path.join(folder, "osc.hex"), "w") as file:
        for word in reference.osc:
            file.write(f"{word & 0xFFFF:04x}\n")
    with open(os.path.join(folder, "count.hex"), "w") as file:
        for count in (len(stimulus), len(reference.rot), len(reference.resid), len(reference.handoff),
                      len(reference.osc)):
            file.write(f"{count:x}\n")
    print(f"{len(stimulus)} tones, {len(reference.resid)} data symbols, {len(reference.handoff)} hand-off "
          f"entries, oscillator words {reference.osc}")


if __name__ == "__main__":
    main()
