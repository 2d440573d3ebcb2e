from model.generate import config, sequence
from model.lugworm_model import InputTone, LugwormModel, Status
from model.scenarios import ChannelSettings, StreamBuilder, packet_plan
from model.tones import TYPE_DATA


def events(model):
    found = {}
    for line, flag in model.status_events:
        found.setdefault(flag, []).append(line)
    return found


def test_sequence_case_flags_and_packet_ends():
    stream = sequence().stream
    model = LugwormModel([word for _, word in stream.packets]).run(stream.lines)
    first, second, third, fourth = [start for start, _ in stream.packets]
    found = events(model)

    assert model.packet_starts == [first, second, third, fourth]
    assert found[Status.RESYNC] == list(range(first)) + list(range(third - 100, third))

    # Symbol 10 of the first packet is a fifth data symbol after its midamble
    assert found[Status.MISSING] == [first + 10 * 112]
    assert found[Status.EARLY] == [second]

    # Tone fault in symbol 5, in_last at position 60 of symbol 7, antenna fault in symbol 9
    assert found[Status.SEQUENCE] == [second + 5 * 112 + 40, second + 7 * 112 + 60, second + 9 * 112 + 1]

    # The third packet ends on a second midamble with nothing held, so it has no out_last
    symbols = [13, 20, 4, 3]
    ends = [52 * sum(symbols[:k + 1]) - 1 for k in range(4)]
    assert [index for index, tone in enumerate(model.outputs) if tone.last] == [ends[0], ends[1], ends[3]]
    assert len(model.outputs) == len(stream.sent) == 52 * sum(symbols)


def test_reserved_type_is_data():
    builder = StreamBuilder(8, ChannelSettings(bandwidth=20, fading=False))
    builder.packet(config(0, 1), packet_plan(4, 1, 2))
    stream = builder.build()
    reserved = [InputTone(t.i, t.q, t.ant, t.tone, 3 if t.symbol_type == TYPE_DATA else t.symbol_type, t.last)
                for t in stream.lines]

    plain = LugwormModel([word for _, word in stream.packets]).run(stream.lines)
    marked = LugwormModel([word for _, word in stream.packets]).run(reserved)
    assert marked.outputs == plain.outputs
    assert marked.status_events == plain.status_events == []


def test_packet_ending_on_its_training_symbol_outputs_nothing():
    builder = StreamBuilder(9, ChannelSettings(bandwidth=20, fading=False))
    builder.packet(config(0, 1), packet_plan(4, 0, 0))
    builder.packet(config(0, 1), packet_plan(4, 0, 2))
    stream = builder.build()
    model = LugwormModel([word for _, word in stream.packets]).run(stream.lines)

    assert len(model.outputs) == 104
    assert model.outputs[-1].last
    assert model.status_events == []
