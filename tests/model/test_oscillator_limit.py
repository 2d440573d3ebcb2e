import pytest

import model.lugworm_model as lugworm_model
from model.generate import (
    osc_limit_10mhz_high,
    osc_limit_10mhz_low,
    osc_limit_20mhz_far_high,
    osc_limit_20mhz_far_low,
    osc_limit_20mhz_high,
    osc_limit_20mhz_low,
    osc_limit_corrupt_midamble,
)
from model.lugworm_model import Config, LugwormModel

HIGH = 2047
LOW = -2048
SYMBOL_SECONDS = {20: 4e-6, 10: 8e-6}


OFFSETS_HZ = {
    "osc_limit_20mhz_high": 12000.0,
    "osc_limit_20mhz_low": -20000.0,
    "osc_limit_10mhz_high": 5500.0,
    "osc_limit_10mhz_low": -7000.0,
}


def offset_units(case):
    """The case's carrier offset in units of 2^-16 turn per symbol."""
    return OFFSETS_HZ[case.name] * SYMBOL_SECONDS[case.bandwidth] * 65536


class Recorder(LugwormModel):
    """The model with the uprev of each estimate and the word folded into each tracker update recorded."""

    def __init__(self, configs):
        super().__init__(configs)
        self.uprevs = []
        self.folded = []
        update = self.tracker.update_data

        def record(residual, oscillator_word):
            if oscillator_word:
                self.folded.append(oscillator_word)
            update(residual, oscillator_word)

        self.tracker.update_data = record

    def _frequency_word(self, next_estimate, prediction):
        self.uprevs.append(self.previous_word)
        return super()._frequency_word(next_estimate, prediction)


def run_recorded(case):
    stream = case.stream
    return Recorder([word for _, word in stream.packets]).run(stream.lines)


def word_for(monkeypatch, angle, spacing=0, uprev=0):
    """The word of one estimate with T = angle - 2 uprev, r = 0 and no tracker advance."""
    monkeypatch.setattr(lugworm_model, "cordic_angle", lambda x, y: angle)
    model = LugwormModel()
    model.config = Config(spacing, 4, 2, 12)
    model.estimates = [[(0, 0)] * 112, [(0, 0)] * 112]
    model.previous_word = uprev
    return model._frequency_word([(0, 0)] * 112, 0)


def test_word_stops_at_both_limits(monkeypatch):
    # At M = 4, R(5) = 13107: T = 10235 gives 2047 and 10240 gives 2048 before the limit
    totals = (10230, 10235, 10240, 10246, 40000, 1 << 22, -10240, -10246, -40000, -(1 << 22))
    words = [word_for(monkeypatch, total) for total in totals]
    assert words == [2046, HIGH, HIGH, HIGH, HIGH, HIGH, LOW, LOW, LOW, LOW]


@pytest.mark.parametrize("spacing", (0, 1, 2))
def test_limit_at_every_spacing(monkeypatch, spacing):
    steps = (5, 9, 17)[spacing]
    assert word_for(monkeypatch, 2048 * steps + steps, spacing) == HIGH
    assert word_for(monkeypatch, -2049 * steps - steps, spacing) == LOW


def test_limit_applies_to_the_sum_with_uprev(monkeypatch):
    # 9000 alone gives 1800, and only 2 uprev takes T past the limit
    assert word_for(monkeypatch, 9000) == 1800
    assert word_for(monkeypatch, 9000, uprev=-1000) == HIGH
    assert word_for(monkeypatch, -9000, uprev=1000) == LOW


@pytest.mark.parametrize("make_case, limit", [
    (osc_limit_20mhz_high, HIGH),
    (osc_limit_20mhz_low, LOW),
    (osc_limit_10mhz_high, HIGH),
    (osc_limit_10mhz_low, LOW),
])
def test_offset_past_the_range_at_both_widths(make_case, limit):
    case = make_case()
    model = run_recorded(case)
    offset = offset_units(case)
    assert abs(offset) > 2048

    # The first word is held at the limit, and the front end removes that much
    assert model.osc_words[0] == limit

    # The next estimate takes the limited word as uprev and finds what is left of the offset
    assert model.uprevs[:2] == [0, limit]
    second = model.osc_words[1]
    assert abs(second - max(LOW, min(HIGH, round(offset - limit)))) <= 150

    # The tracker folds in the words as sent
    assert model.folded == model.osc_words


def test_corrupted_midamble_gives_both_limits():
    model = run_recorded(osc_limit_corrupt_midamble())
    assert model.osc_words[1:] == [HIGH, LOW]
    assert model.uprevs == [0, model.osc_words[0], HIGH]
    assert model.folded == model.osc_words


@pytest.mark.parametrize("make_case, limit", [(osc_limit_20mhz_far_high, HIGH), (osc_limit_20mhz_far_low, LOW)])
def test_far_offset_with_a_turned_midamble(make_case, limit):
    model = run_recorded(make_case())
    assert model.osc_words == [limit] * 3
    assert model.uprevs == [0, limit, limit]
    assert model.folded == model.osc_words
