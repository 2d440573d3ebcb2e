"""Writes the testbench vectors in tests/cases from fixed seeds: python3 -m model.generate [--output DIR]."""

import argparse
import shutil
from dataclasses import dataclass
from pathlib import Path

from model.lugworm_model import Config, LugwormModel
from model.scenarios import ChannelSettings, StreamBuilder, SymbolPlan, packet_plan
from model.tones import TYPE_DATA, TYPE_MIDAMBLE, TYPE_RESERVED, TYPE_TRAINING
from model.vectors import CASE_FILES, write_case

REPOSITORY = Path(__file__).resolve().parent.parent
DEFAULT_OUTPUT = REPOSITORY / "tests" / "cases"

MILD_STATIC = dict(fading=False, delays_ns=(0.0, 100.0), powers_db=(0.0, -10.0), amplitude=900.0)
VEHICULAR = dict(delays_ns=(0.0, 50.0, 150.0, 300.0), powers_db=(0.0, -3.0, -8.0, -15.0), amplitude=450.0)


@dataclass
class Case:
    name: str
    description: str
    bandwidth: int
    stream: object


def config(spacing=2, modulation=4, mu_shift=2, csi_shift=12):
    return Config(spacing, modulation, mu_shift, csi_shift).word


def workload_m16():
    settings = ChannelSettings(bandwidth=20, doppler_hz=1000.0, offset_hz=1200.0, snr_db=35.0, **VEHICULAR)
    builder = StreamBuilder(1601, settings)
    builder.packet(config(2, 4), packet_plan(16, 11, 0))
    builder.packet(config(2, 4), packet_plan(16, 10, 4))
    return Case("workload_m16", "sustained workload, 22 blocks at M = 16, 256-QAM, Doppler, noise, residual offset",
                20, builder.build())


def latency(spacing, seed, packets):
    settings = ChannelSettings(bandwidth=20, doppler_hz=300.0, offset_hz=500.0, snr_db=32.0, **VEHICULAR)
    builder = StreamBuilder(seed, settings)
    for modulation, plan in packets:
        builder.packet(config(spacing, modulation), plan)
    return builder.build()


def latency_m4():
    stream = latency(0, 401, [(1, packet_plan(4, 3, 2)), (3, packet_plan(4, 2, 0))])
    return Case("latency_m4", "M = 4, QPSK then 64-QAM", 20, stream)


def latency_m8():
    stream = latency(1, 801, [(2, packet_plan(8, 3, 1)), (4, packet_plan(8, 2, 0))])
    return Case("latency_m8", "M = 8, 16-QAM then 256-QAM", 20, stream)


def latency_m16():
    stream = latency(2, 1602, [(4, packet_plan(16, 2, 0)), (0, packet_plan(16, 1, 3))])
    return Case("latency_m16", "M = 16, 256-QAM then BPSK", 20, stream)


def stall_m8():
    settings = ChannelSettings(bandwidth=20, doppler_hz=500.0, offset_hz=800.0, snr_db=30.0, **VEHICULAR)
    builder = StreamBuilder(802, settings)
    builder.packet(config(1, 3), packet_plan(8, 2, 3))
    builder.packet(config(1, 4), packet_plan(8, 3, 0))
    builder.packet(config(1, 2), packet_plan(8, 1, 5))
    return Case("stall_m8", "M = 8, three packets, for output stalls", 20, builder.build())


def sequence():
    settings = ChannelSettings(bandwidth=20, offset_hz=400.0, snr_db=35.0, **VEHICULAR)
    builder = StreamBuilder(3, settings)
    builder.gap(20)

    # Missing midamble at M = 4, then an early training symbol
    data = [SymbolPlan(TYPE_DATA) for _ in range(13)]
    plan = [SymbolPlan(TYPE_TRAINING)] + data[:4] + [SymbolPlan(TYPE_MIDAMBLE)] + data[4:11]
    plan += [SymbolPlan(TYPE_MIDAMBLE)] + data[11:]
    builder.packet(config(0, 2, 3), plan)

    # Ends four data symbols after a midamble at M = 16, with stream faults inside
    plan = packet_plan(16, 1, 4)
    plan[3].type_code = TYPE_RESERVED
    plan[5].tone_error_at = 40
    plan[7].early_last_at = 60
    plan[9].antenna_error_at = 1
    builder.packet(config(2, 4, 2), plan)

    builder.gap(100, TYPE_TRAINING, first_position=1)

    # Ends on a second midamble with nothing held
    builder.packet(config(0, 3), packet_plan(4, 1, 0, last=False) + [SymbolPlan(TYPE_MIDAMBLE, last=True)])
    builder.packet(config(0, 1), packet_plan(4, 0, 3))
    return Case("sequence", "missing midamble, early training, type 3, tone and last faults, gaps", 20,
                builder.build())


def modes():
    settings = ChannelSettings(bandwidth=20, doppler_hz=200.0, offset_hz=300.0, snr_db=30.0, **VEHICULAR)
    builder = StreamBuilder(7, settings)
    settings_list = [(0, 0, 0), (1, 7, 31), (2, 2, 12), (3, 0, 31), (4, 7, 0), (5, 1, 8), (6, 3, 16), (7, 4, 20)]
    for modulation, mu_shift, csi_shift in settings_list:
        builder.packet(config(0, modulation, mu_shift, csi_shift), packet_plan(4, 1, 1))
    builder.packet(config(3, 4, 2, 12), packet_plan(16, 0, 9))
    return Case("modes", "one packet for each MOD, MU_SHIFT 0 and 7, CSI_SHIFT 0 and 31, SPACING 3", 20,
                builder.build())


def cfo_10mhz(offset_hz=2000.0):
    settings = ChannelSettings(bandwidth=10, offset_hz=offset_hz, **MILD_STATIC)
    builder = StreamBuilder(10, settings)
    builder.packet(config(2, 4), packet_plan(16, 2, 4))
    return Case("cfo_10mhz", "10 MHz, 256-QAM, 2 kHz residual offset, no noise", 10, builder.build())


def delay_200ns():
    settings = ChannelSettings(bandwidth=20, fading=False, delays_ns=(200.0,), powers_db=(0.0,), amplitude=900.0)
    builder = StreamBuilder(200, settings)
    builder.packet(config(1, 4), packet_plan(8, 2, 4))
    return Case("delay_200ns", "single path 200 ns into the window, 256-QAM, no noise", 20, builder.build())


def osc_step():
    settings = ChannelSettings(bandwidth=10, offset_hz=3000.0, **MILD_STATIC)
    builder = StreamBuilder(30, settings)
    builder.packet(config(1, 4), packet_plan(8, 4, 3))
    return Case("osc_step", "10 MHz, 3 kHz offset at M = 8, four oscillator words applied by the front end", 10,
                builder.build())


def reset_mid_packet():
    settings = ChannelSettings(bandwidth=20, offset_hz=600.0, snr_db=32.0, **VEHICULAR)
    builder = StreamBuilder(61, settings)
    builder.packet(config(0, 2), packet_plan(4, 3, 2), reset_at=(7, 50))
    builder.packet(config(0, 3), packet_plan(4, 2, 1))
    return Case("reset_mid_packet", "rst_n in a data symbol, then the rest of the packet and a new one", 20,
                builder.build())


def reset_mid_training():
    settings = ChannelSettings(bandwidth=20, offset_hz=600.0, snr_db=32.0, **VEHICULAR)
    builder = StreamBuilder(62, settings)
    builder.packet(config(1, 2), packet_plan(8, 1, 2))
    builder.packet(config(1, 4), packet_plan(8, 2, 1), reset_at=(0, 40))
    builder.packet(config(1, 1), packet_plan(8, 1, 3))
    return Case("reset_mid_training", "rst_n in a training symbol, then the rest of its packet and a new one", 20,
                builder.build())


# Oscillator words past the 12-bit limit
def osc_limit(name, description, bandwidth, offset_hz, spacing, blocks, seed):
    settings = ChannelSettings(bandwidth=bandwidth, offset_hz=offset_hz, snr_db=30.0, **VEHICULAR)
    builder = StreamBuilder(seed, settings)
    builder.packet(config(spacing, 4), packet_plan((4, 8, 16)[spacing], blocks, 2))
    return Case(name, description, bandwidth, builder.build())


def osc_limit_20mhz_high():
    return osc_limit("osc_limit_20mhz_high", "12 kHz offset at M = 4, first word held at +2047", 20, 12000.0, 0, 2, 1)


def osc_limit_20mhz_low():
    return osc_limit("osc_limit_20mhz_low", "-20 kHz offset at M = 4, two words held at -2048", 20, -20000.0, 0, 3, 2)


def osc_limit_10mhz_high():
    return osc_limit("osc_limit_10mhz_high", "5.5 kHz offset at M = 8, first word held at +2047", 10, 5500.0, 1, 2, 3)


def osc_limit_10mhz_low():
    return osc_limit("osc_limit_10mhz_low", "-7 kHz offset at M = 8, first word held at -2048", 10, -7000.0, 1, 2, 4)


def osc_limit_far(sign):
    settings = ChannelSettings(bandwidth=20, offset_hz=sign * 49000.0, snr_db=30.0, **VEHICULAR)
    builder = StreamBuilder(11, settings)
    plan = packet_plan(4, 3, 2)

    # The first midamble turned as well, so that the words pass the range by bits 12, 14 and 13 of 16
    plan[5].turns = sign * 0.45
    builder.packet(config(0, 4), plan)
    return builder.build()


def osc_limit_20mhz_far_high():
    return Case("osc_limit_20mhz_far_high", "49 kHz offset at M = 4, first midamble turned by 0.45 turn, three words "
                "held at +2047", 20, osc_limit_far(1))


def osc_limit_20mhz_far_low():
    return Case("osc_limit_20mhz_far_low", "-49 kHz offset at M = 4, first midamble turned by -0.45 turn, three words "
                "held at -2048", 20, osc_limit_far(-1))


def osc_limit_corrupt_midamble():
    settings = ChannelSettings(bandwidth=20, offset_hz=1000.0, snr_db=30.0, **VEHICULAR)
    builder = StreamBuilder(5, settings)
    plan = packet_plan(4, 3, 2)

    # The second midamble arrives turned by 0.3 of a turn
    plan[10].turns = 0.3
    builder.packet(config(0, 4), plan)
    return Case("osc_limit_corrupt_midamble", "M = 4, second midamble turned by 0.3 turn, words held at +2047 then "
                "-2048", 20, builder.build())


CASES = (workload_m16, latency_m4, latency_m8, latency_m16, stall_m8, sequence, modes, cfo_10mhz, delay_200ns,
         osc_step, reset_mid_packet, reset_mid_training, osc_limit_20mhz_high, osc_limit_20mhz_low,
         osc_limit_10mhz_high, osc_limit_10mhz_low, osc_limit_20mhz_far_high, osc_limit_20mhz_far_low,
         osc_limit_corrupt_midamble)


def case_runs(case):
    """Yield (folder name, input lines, model) for one case, split in two at a reset."""
    stream = case.stream
    configs = [word for _, word in stream.packets]
    if stream.reset_line is None:
        yield case.name, stream.lines, LugwormModel(configs).run(stream.lines)
        return

    cut = stream.reset_line
    before = stream.lines[:cut]
    after = stream.lines[cut:]
    yield case.name + "_pre", before, LugwormModel([w for start, w in stream.packets if start < cut]).run(before)
    yield case.name + "_post", after, LugwormModel([w for start, w in stream.packets if start >= cut]).run(after)


def clear_generated(output):
    for folder in output.iterdir():
        if folder.is_dir() and {path.name for path in folder.iterdir()} <= set(CASE_FILES):
            shutil.rmtree(folder)


def write_readme(output, rows):
    table = ["   * - " + "\n     - ".join(row) for row in rows]
    output.joinpath("README.rst").write_text(
        "Generated vectors\n"
        "=================\n\n"
        "Every file here is generated by ``python3 -m model.generate`` from fixed seeds. Do not edit them by hand.\n\n"
        "Each folder holds ``config.hex`` (one CONFIG word per packet), ``input.hex`` (one antenna-tone per line),\n"
        "``expect.hex`` (one output tone per line), ``osc.hex`` (one word per ``osc_valid`` pulse, or a single\n"
        "``0000`` when there is none), ``count.hex`` (input, output and oscillator line counts), ``packets.hex``\n"
        "(the first input line of each packet) and ``status.hex`` (the ``STATUS`` flags that the whole input\n"
        "raises). A ``_pre`` and ``_post`` pair is one stream cut by a core reset. The model runs each half from\n"
        "reset.\n\n"
        ".. list-table::\n"
        "   :header-rows: 1\n\n"
        "   * - Case\n     - Width\n     - Input lines\n     - Output tones\n     - Oscillator words\n     - Content\n"
        + "\n".join(table) + "\n")


def generate(output):
    output.mkdir(parents=True, exist_ok=True)
    clear_generated(output)
    rows = []
    for make_case in CASES:
        case = make_case()
        for name, lines, model in case_runs(case):
            write_case(output / name, lines, model)
            rows.append([name, f"{case.bandwidth} MHz", str(len(lines)), str(len(model.outputs)),
                         str(len(model.osc_words)), case.description])
    write_readme(output, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT)
    arguments = parser.parse_args()
    generate(arguments.output)


if __name__ == "__main__":
    main()
