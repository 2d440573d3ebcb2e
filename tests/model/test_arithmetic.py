import math
import random

from model.arithmetic import (
    RECIPROCAL_SEED,
    SLICER_TABLE,
    SYMBOL_RECIPROCAL,
    combine,
    cordic_angle,
    cordic_phasor,
    decide,
    reciprocal,
)
from model.tones import PilotPolarity

TURN = 65536


def phase_error(measured, reference):
    return abs((measured - reference + TURN // 2) % TURN - TURN // 2)


def test_angle_matches_atan2():
    generator = random.Random(11)
    worst = 0.0
    for _ in range(20000):
        radius = generator.uniform(2 ** 14, 2 ** 40)
        direction = generator.uniform(-math.pi, math.pi)
        x = round(radius * math.cos(direction))
        y = round(radius * math.sin(direction))
        reference = math.atan2(y, x) / (2 * math.pi) * TURN
        worst = max(worst, phase_error(cordic_angle(x, y), reference))

    # Eight units of 2^-16 turn is 0.044 degrees
    assert worst <= 8.0


def test_angle_of_axes_and_zero():
    assert cordic_angle(0, 0) == 0
    assert phase_error(cordic_angle(1 << 20, 0), 0) <= 8
    assert phase_error(cordic_angle(0, 1 << 20), TURN // 4) <= 8
    assert phase_error(cordic_angle(-(1 << 20), 0), TURN // 2) <= 8
    assert phase_error(cordic_angle(0, -(1 << 20)), -TURN // 4) <= 8


def test_phasor_matches_cos_and_sin():
    worst = 0.0
    for phase in range(-TURN // 2, TURN // 2):
        c, s = cordic_phasor(phase)
        angle = 2 * math.pi * phase / TURN
        worst = max(worst, abs(c - 1024 * math.cos(angle)), abs(s - 1024 * math.sin(angle)))
    assert worst <= 1.5


def test_reciprocal_within_two_hundredths_of_a_percent():
    worst = 0.0
    for normalized in range(1 << 15, 1 << 16):
        _, inverse = reciprocal(normalized)
        worst = max(worst, abs(inverse * normalized / 2 ** 30 - 1))
    assert worst <= 2e-4

    for power in (1, 3, 12345, (1 << 20) + 7, (1 << 33) - 1):
        exponent, inverse = reciprocal(power)
        assert abs(inverse * power * 2.0 ** (-15 - exponent) - 1) <= 2e-4


def test_tables_hold_the_specified_values():
    assert (SYMBOL_RECIPROCAL[5], SYMBOL_RECIPROCAL[9], SYMBOL_RECIPROCAL[17]) == (13107, 7282, 3855)
    assert (RECIPROCAL_SEED[0], RECIPROCAL_SEED[63]) == (32514, 16448)


def test_pilot_polarity_sequence():
    polarity = PilotPolarity()
    sequence = [polarity.next() for _ in range(254)]
    assert sequence[:8] == [1, 1, 1, 1, -1, -1, -1, 1]
    assert sequence[:127] == sequence[127:]


def test_slicer_returns_every_constellation_point():
    for modulation, (levels, _, spacing) in enumerate(SLICER_TABLE):
        energy = 1.0 if modulation == 0 else 2 * (levels * levels - 1) / 3
        for level_i in range(-(levels - 1), levels, 2):
            for level_q in ([0] if modulation == 0 else range(-(levels - 1), levels, 2)):
                x_i = round(1024 * level_i / math.sqrt(energy))
                x_q = round(1024 * level_q / math.sqrt(energy))
                point, decided = decide(x_i, x_q, modulation)
                assert decided == (level_i, level_q)
                assert point == (level_i * spacing, level_q * spacing)


def test_combiner_equalizes_a_known_channel():
    channel = [(700, -300), (-250, 500)]
    generator = random.Random(5)
    for _ in range(200):
        x = complex(generator.uniform(-1.2, 1.2), generator.uniform(-1.2, 1.2))
        received = []
        for h_i, h_q in channel:
            value = complex(h_i, h_q) * x
            received.append((round(value.real), round(value.imag)))
        x_i, x_q, csi = combine(channel[0], received[0], channel[1], received[1], 12)
        assert abs(x_i - 1024 * x.real) <= 3
        assert abs(x_q - 1024 * x.imag) <= 3
        assert csi == (700 ** 2 + 300 ** 2 + 250 ** 2 + 500 ** 2) >> 12
