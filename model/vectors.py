"""Vector files read by the testbench with $readmemh."""

from pathlib import Path

from model.lugworm_model import InputTone

CASE_FILES = ("config.hex", "input.hex", "expect.hex", "osc.hex", "count.hex", "packets.hex", "status.hex")


def input_word(tone):
    return (int(tone.last) << 33 | (tone.symbol_type & 3) << 31 | (tone.tone & 63) << 25 | tone.ant << 24
            | (tone.q & 0xFFF) << 12 | (tone.i & 0xFFF))


def output_word(tone):
    return (int(tone.last) << 42 | (tone.tone & 63) << 36 | tone.csi << 24 | (tone.q & 0xFFF) << 12
            | (tone.i & 0xFFF))


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def input_tone(word):
    return InputTone(signed(word & 0xFFF, 12), signed((word >> 12) & 0xFFF, 12), (word >> 24) & 1,
                     signed((word >> 25) & 63, 6), (word >> 31) & 3, bool(word >> 33))


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(folder, lines, model):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    write_lines(folder / "config.hex", model.packet_configs, 8)
    write_lines(folder / "input.hex", [input_word(tone) for tone in lines], 9)
    write_lines(folder / "expect.hex", [output_word(tone) for tone in model.outputs], 11)
    write_lines(folder / "osc.hex", [word & 0xFFFF for word in model.osc_words] or [0], 4)
    write_lines(folder / "count.hex", [len(lines), len(model.outputs), len(model.osc_words)], 8)
    write_lines(folder / "packets.hex", model.packet_starts, 8)
    write_lines(folder / "status.hex", [int(model.status)], 1)


def read_case(folder):
    folder = Path(folder)
    words = [int(line, 16) for line in (folder / "input.hex").read_text().split()]
    configs = [int(line, 16) for line in (folder / "config.hex").read_text().split()]
    return [input_tone(word) for word in words], configs
