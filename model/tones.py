"""Tone numbering and the known sequences of a packet."""

TONES_PER_SYMBOL = 56
POSITIONS_PER_SYMBOL = 112

TYPE_DATA = 0
TYPE_MIDAMBLE = 1
TYPE_TRAINING = 2
TYPE_RESERVED = 3

TRAINING_SEQUENCE = (
    +1, +1, +1, +1, -1, -1, +1, +1, -1, +1, -1, +1, +1, +1, +1, +1, +1, -1, -1, +1, +1, -1, +1, -1, +1, +1, +1, +1,
    +1, -1, -1, +1, +1, -1, +1, -1, +1, -1, -1, -1, -1, -1, +1, +1, -1, -1, +1, -1, +1, -1, +1, +1, +1, +1, -1, -1,
)

PILOT_POSITIONS = (7, 21, 34, 48)
PILOT_SIGNS = (+1, +1, +1, -1)
DATA_POSITIONS = tuple(i for i in range(TONES_PER_SYMBOL) if i not in PILOT_POSITIONS)

# Tones -28, -1, 1 and 28 keep the unsmoothed estimate
SMOOTHING_EDGES = (0, 27, 28, 55)


def tone_of(position):
    return position - 28 if position < 28 else position - 27


def position_of(tone):
    return tone + 28 if tone < 0 else tone + 27


class PilotPolarity:
    """802.11 pilot polarity from the scrambler x^7 + x^4 + 1, started at all ones."""

    def __init__(self):
        self.register = 0x7F

    def next(self):
        bit = ((self.register >> 6) ^ (self.register >> 3)) & 1
        self.register = ((self.register << 1) | bit) & 0x7F
        return 1 - 2 * bit
