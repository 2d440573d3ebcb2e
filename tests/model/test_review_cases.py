from model.arithmetic import SLICER_TABLE
from model.generate import MILD_STATIC, case_runs, cfo_10mhz, config, delay_200ns, osc_step, reset_mid_training
from model.lugworm_model import LugwormModel
from model.scenarios import ChannelSettings, StreamBuilder, packet_plan
from model.tones import DATA_POSITIONS, tone_of

EDGE_TONES = (-28, -1, 1, 28)


def run_traced(stream):
    return LugwormModel([word for _, word in stream.packets], trace=True).run(stream.lines)


def decision_errors(stream, model):
    decided = [level for record in model.held_trace for level in record.levels]
    assert len(decided) == len(stream.sent)
    return [index for index, (level, sent) in enumerate(zip(decided, stream.sent)) if level != sent]


def worst_deviation(stream, model):
    """Largest distance of an equalized 256-QAM tone from its sent point, in half decision distances."""
    scale = SLICER_TABLE[4][1] / 2 ** 20
    worst = 0.0
    for output, sent in zip(model.outputs, stream.sent):
        worst = max(worst, abs(output.i * scale - sent[0]), abs(output.q * scale - sent[1]))
    return worst


def test_residual_offset_keeps_one_phase_frame():
    """Review finding R11: 1.5 kHz at 10 MHz and M = 16, no noise."""
    builder = StreamBuilder(1115, ChannelSettings(bandwidth=10, offset_hz=1500.0, **MILD_STATIC))
    builder.packet(config(2, 4), packet_plan(16, 2, 4))
    stream = builder.build()
    model = run_traced(stream)

    assert decision_errors(stream, model) == []

    # A quarter of the distance to the decision boundary; one symbol of lag at the midamble gives about 0.5
    assert worst_deviation(stream, model) <= 0.25


def test_own_symbol_pilot_phase():
    """Review case S1: 2 kHz at 10 MHz, 256-QAM, no noise."""
    stream = cfo_10mhz().stream
    model = run_traced(stream)
    assert decision_errors(stream, model) == []


def test_oscillator_step():
    """Review case S2: every word is applied by the front end from the third symbol after its midamble."""
    stream = osc_step().stream
    model = run_traced(stream)

    assert len(model.osc_words) >= 3
    assert decision_errors(stream, model) == []

    # 3 kHz is 1572.9 units at 8 us; once it is removed the later words only follow the residual
    assert abs(model.osc_words[0] - 1573) <= 8
    assert all(abs(word) <= 4 for word in model.osc_words[1:])


def test_delay_of_200_ns_at_the_band_edges():
    """Review case S3: single path 200 ns into the window, 20 MHz, 256-QAM, no noise."""
    stream = delay_200ns().stream
    model = run_traced(stream)
    errors = decision_errors(stream, model)

    edge_errors = [index for index in errors if tone_of(DATA_POSITIONS[index % 52]) in EDGE_TONES]
    assert edge_errors == []
    assert errors == []


def test_no_late_refiner_write_into_the_next_block():
    """Review case S4: M = 16, the packet ends four data symbols after a midamble."""
    builder = StreamBuilder(44, ChannelSettings(bandwidth=20, snr_db=30.0, **MILD_STATIC))
    builder.packet(config(2, 4), packet_plan(16, 1, 4))
    model = run_traced(builder.build())

    final_block = [record for record in model.held_trace if record.block == 1]
    assert [record.n for record in final_block] == [1, 2, 3, 4]
    assert final_block[0].corrections == [(0, 0)] * 104
    assert any(correction != (0, 0) for correction in final_block[1].corrections)

    for record in model.held_trace:
        if record.n == 1:
            assert record.corrections == [(0, 0)] * 104


def test_reset_in_a_training_symbol():
    """Review case S5: after the reset nothing is output until the next packet."""
    case = reset_mid_training()
    runs = {name: (lines, model) for name, lines, model in case_runs(case)}
    lines, model = runs["reset_mid_training_post"]

    next_packet = [start for start, _ in case.stream.packets][-1] - case.stream.reset_line
    assert model.packet_starts == [next_packet]
    assert all(flag.name == "RESYNC" for line, flag in model.status_events)
    assert [line for line, _ in model.status_events] == list(range(next_packet))

    alone = LugwormModel([case.stream.packets[-1][1]]).run(lines[next_packet:])
    assert model.outputs == alone.outputs
    assert model.osc_words == alone.osc_words
    assert len(model.outputs) == 52 * sum(1 for tone in lines[next_packet:] if tone.symbol_type == 0) // 112
