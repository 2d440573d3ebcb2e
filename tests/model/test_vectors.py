from pathlib import Path

from model.generate import generate
from model.lugworm_model import LugwormModel
from model.vectors import CASE_FILES, read_case

CASES = Path(__file__).resolve().parents[1] / "cases"
NAMES = ("workload_m16", "latency_m4", "latency_m8", "latency_m16", "stall_m8", "sequence", "modes", "cfo_10mhz",
         "delay_200ns", "osc_step", "reset_mid_packet_pre", "reset_mid_packet_post", "reset_mid_training_pre",
         "reset_mid_training_post", "osc_limit_20mhz_high", "osc_limit_20mhz_low", "osc_limit_10mhz_high",
         "osc_limit_10mhz_low", "osc_limit_20mhz_far_high", "osc_limit_20mhz_far_low", "osc_limit_corrupt_midamble")


def lines_of(path):
    return path.read_text().split()


def test_committed_vectors_are_regenerated_exactly(tmp_path):
    generate(tmp_path)
    for name in NAMES:
        for file_name in CASE_FILES:
            assert (tmp_path / name / file_name).read_bytes() == (CASES / name / file_name).read_bytes(), \
                f"{name}/{file_name}"
    assert (tmp_path / "README.rst").read_bytes() == (CASES / "README.rst").read_bytes()


def test_file_formats_and_counts():
    total = 0
    for name in NAMES:
        folder = CASES / name
        inputs = lines_of(folder / "input.hex")
        expects = lines_of(folder / "expect.hex")
        words = lines_of(folder / "osc.hex")
        counts = [int(value, 16) for value in lines_of(folder / "count.hex")]

        assert all(len(line) == 9 and int(line, 16) < 1 << 34 for line in inputs)
        assert all(len(line) == 11 and int(line, 16) < 1 << 43 for line in expects)
        assert all(len(line) == 4 for line in words)
        assert counts[:2] == [len(inputs), len(expects)]
        assert len(words) == max(counts[2], 1)
        total += sum(path.stat().st_size for path in folder.iterdir())
    assert total < 8 * 1024 * 1024


def test_expected_output_follows_from_the_committed_input():
    for name in ("sequence", "reset_mid_training_post"):
        tones, configs = read_case(CASES / name)
        model = LugwormModel(configs).run(tones)
        expects = [int(line, 16) for line in lines_of(CASES / name / "expect.hex")]
        decoded = [(word >> 42, (word >> 36) & 63, (word >> 24) & 0xFFF, (word >> 12) & 0xFFF, word & 0xFFF)
                   for word in expects]
        produced = [(int(t.last), t.tone & 63, t.csi, t.q & 0xFFF, t.i & 0xFFF) for t in model.outputs]
        assert decoded == produced
