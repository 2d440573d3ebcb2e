import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).parent
ROOT = HERE.parent.parent
GENERATOR = ROOT / "scripts" / "sram_corner_views.py"
FIXTURE = HERE / "fixture.csv"
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
KIT_VIEW = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "sky130A/libs.ref/sky130_sram_macros/lib" / \
    f"{MACRO}_TT_1p8V_25C.lib"
CORNERS = {"ss": ("ss_100C_1v60", "1.6", "100"), "tt": ("tt_025C_1v80", "1.8", "25"),
           "ff": ("ff_n40C_1v95", "1.95", "-40")}
LIMITED = ["addr0", "addr1", "din0", "wmask0", "csb0", "csb1", "web0"]


def generate(table, folder):
    return subprocess.run([sys.executable, str(GENERATOR), str(KIT_VIEW), str(table), str(folder)],
                          capture_output=True, text=True)


def fixture_lines():
    return FIXTURE.read_text().splitlines()


def write_variant(tmp_path, lines):
    path = tmp_path / "variant.csv"
    path.write_text("\n".join(lines) + "\n")
    return path


def test_kit_view_present():
    assert KIT_VIEW.is_file(), f"the kit's typical view is not at {KIT_VIEW}"


def test_fixture_is_current(tmp_path):
    subprocess.run([sys.executable, str(HERE / "make_fixture.py"), str(tmp_path / "fixture.csv")], check=True)
    assert (tmp_path / "fixture.csv").read_text() == FIXTURE.read_text()


# Views of the fixture
@pytest.fixture(scope="module")
def views(tmp_path_factory):
    folder = tmp_path_factory.mktemp("views")
    result = generate(FIXTURE, folder)
    assert result.returncode == 0, result.stderr
    return {corner: (folder / f"{MACRO}_{tag}.lib").read_text() for corner, (tag, _, _) in CORNERS.items()}


def test_corner_headers(views):
    for corner, (tag, voltage, temperature) in CORNERS.items():
        text = views[corner]
        assert text.startswith("/* Written by scripts/sram_corner_views.py")
        assert f"library ({MACRO}_{tag}_lib)" in text
        assert f"operating_conditions ({tag})" in text
        assert f"default_operating_conditions : {tag} ;" in text
        assert f"nom_voltage : {voltage} ;" in text
        assert f"nom_temperature : {temperature} ;" in text


def test_arcs_and_limits(views):
    text = views["ss"]
    assert text.count("timing_type : falling_edge ;") == 2
    assert text.count("timing_type : rising_edge ;") == 2
    assert text.count("timing_type : setup_rising ;") == 7
    assert text.count("timing_type : hold_rising ;") == 7
    for pin in LIMITED:
        block = re.search(rf"(bus|pin) \({pin}\) \{{\n((.*\n){{4}})", text).group(2)
        assert "max_transition : 0.09 ;" in block, pin
    assert text.count("max_transition : 0.3 ;") == 2
    assert "max_transition : 0.04" not in text
    assert "default_max_transition" not in text

    # The fixture has the falling valid time only, so each rising_edge arc has cell_fall alone
    for arc in re.findall(r"timing_type : rising_edge ;(.*?)\n                \}\n            \}", text, re.S):
        assert "cell_fall" in arc and "cell_rise" not in arc


def test_timer_reads_views(views, tmp_path):
    timer = shutil.which("sta")
    assert timer, "OpenSTA (sta) is not on the path"
    paths = []
    for corner, text in views.items():
        path = tmp_path / f"{corner}.lib"
        path.write_text(text)
        paths.append(path)
    script = tmp_path / "read.tcl"
    script.write_text("".join(f"read_liberty {path}\n" for path in paths) + "puts read\n")
    result = subprocess.run([timer, "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    output = result.stdout + result.stderr
    assert result.returncode == 0 and "read" in output, output
    assert "Warning" not in output and "Error" not in output, output


# Tables that must fail, each with its message
def drop(predicate):
    return lambda lines: [line for line in lines if not predicate(line)]


def replace_first(prefix, edit):
    def change(lines):
        changed = list(lines)
        index = next(i for i, line in enumerate(changed) if line.startswith(prefix))
        changed[index] = edit(changed[index])
        return changed
    return change


def with_value(value):
    return lambda line: ",".join(line.split(",")[:7] + [value] + line.split(",")[8:])


VARIANTS = {
    "missing_corner": (drop(lambda line: line.startswith("ff,")), "corner ff is missing"),
    "missing_quantity": (drop(lambda line: line.startswith("tt,hold_fall,web0,")), "tt hold_fall web0/clk0 is missing"),
    "missing_valid": (drop(lambda line: line.startswith("ss,valid_fall,dout1,")),
                      "ss valid_rise and valid_fall dout1/clk1 are both missing"),
    "missing_grid_point": (drop(lambda line: line.startswith("ff,setup_rise,addr1,clk1,0.1,0.05,")),
                           "ff setup_rise addr1/clk1: no figure at grid point (0.1, 0.05)"),
    "short_grid": (drop(lambda line: line.startswith("tt,min_pulse_low,clk1,clk1,0.3,")),
                   "tt min_pulse_low clk1/clk1: clock slew grid lacks 0.3"),
    "not_monotonic": (replace_first("ss,access_fall,dout0,clk0,0.2,,0.028,", with_value("0.3000")),
                      "ss access_fall dout0/clk0: falls from 0.3686 to 0.3 ns as the load grows from 0.007 to 0.028 pF"),
    "negative": (replace_first("ff,valid_fall,dout1,clk1,0.05,,0.002,", with_value("-0.0100")),
                 "ff valid_fall dout1/clk1: -0.01 ns at (0.05, 0.002) must be above 0"),
    "unparsed_row": (replace_first("tt,slew_rise,dout1,", lambda line: line.replace(",dout1,", ",dout2,")),
                     "needs dout0 from clk0 or dout1 from clk1, not dout2 from clk1"),
    "unparsed_value": (replace_first("ss,setup_fall,csb0,", with_value("0.1o3")), "value_ns is not a number: '0.1o3'"),
    "short_row": (replace_first("ff,hold_rise,din0,", lambda line: line.rsplit(",", 1)[0]), "9 fields, not 10"),
    "no_access": (drop(lambda line: line.startswith("tt,access_") and ",dout0," in line),
                  "tt access_rise and access_fall dout0/clk0 are both missing"),
    "access_without_slew": (drop(lambda line: line.startswith("ss,slew_fall,dout1,")), "ss slew_fall dout1/clk1 is missing"),
    "valid_without_slew": (drop(lambda line: (line.startswith("ff,slew_fall,") or line.startswith("ff,access_fall,"))
                                and ",dout0," in line),
                           "ff valid_fall dout0/clk0 has no slew"),
}


@pytest.mark.parametrize("name", sorted(VARIANTS))
def test_variant_fails(name, tmp_path):
    edit, message = VARIANTS[name]
    lines = fixture_lines()
    changed = edit(lines)
    assert changed != lines
    folder = tmp_path / "views"
    result = generate(write_variant(tmp_path, changed), folder)
    assert result.returncode == 1, result.stdout
    assert message in result.stderr, result.stderr
    assert not folder.exists() or not any(folder.iterdir())


# A table with both directions of the valid time and their own slews
def test_both_valid_directions(tmp_path):
    lines = fixture_lines()
    extra = []
    for line in lines:
        if ",valid_fall," in line:
            extra.append(line.replace(",valid_fall,", ",valid_rise,"))
            extra.append(with_value("0.0200")(line.replace(",valid_fall,", ",valid_slew_fall,")))
    folder = tmp_path / "views"
    result = generate(write_variant(tmp_path, lines + extra), folder)
    assert result.returncode == 0, result.stderr
    text = (folder / f"{MACRO}_ff_n40C_1v95.lib").read_text()
    arcs = re.findall(r"timing_type : rising_edge ;(.*?)\n                \}\n            \}", text, re.S)
    assert len(arcs) == 2
    for arc in arcs:
        assert "cell_rise" in arc and "cell_fall" in arc
        assert '"0.0200, 0.0200, 0.0200, 0.0200"' in arc.split("fall_transition")[1]


# Read data that only rise after the falling edge and only fall after the next selected rising edge
def test_one_direction_each(tmp_path):
    lines = [line for line in fixture_lines() if ",access_fall," not in line and ",slew_fall," not in line]
    extra = [with_value("0.0500")(line.replace(",valid_fall,", ",valid_slew_fall,")) for line in lines
             if ",valid_fall," in line]
    folder = tmp_path / "views"
    result = generate(write_variant(tmp_path, lines + extra), folder)
    assert result.returncode == 0, result.stderr
    text = (folder / f"{MACRO}_ss_100C_1v60.lib").read_text()
    access = re.findall(r"timing_type : falling_edge ;(.*?)timing_type", text, re.S)
    valid = re.findall(r"timing_type : rising_edge ;(.*?)\n                \}\n            \}", text, re.S)
    assert len(access) == 2 and len(valid) == 2
    for arc in access:
        assert "cell_rise" in arc and "rise_transition" in arc and "cell_fall" not in arc and "fall_transition" not in arc
    for arc in valid:
        assert "cell_fall" in arc and "fall_transition" in arc and "cell_rise" not in arc
