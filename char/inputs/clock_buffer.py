#!/usr/bin/env python3
"""Compare the periphery netlist with the kit's whole SRAM netlist on clk_buf0 and the address registers at tt."""

import argparse
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import spice  # noqa: E402

CLOCK_SLEW = 0.1
EDGE = 0.2
STOP = 1.0

# Address bit 1 starts at 1 and captures 0, bit 5 starts at 0 and captures 1; both are read on the node
# inside the register that drives its output through one inverter
FALLING_REGISTER = "xdff_r0_c0"
RISING_REGISTER = "xdff_r4_c0"


def flatten(netlist, build, name):
    """The netlist with every transistor on top-level models, which ngspice parses in seconds."""
    devices = os.path.join(build, f"devices_{name}.sp")
    flat = os.path.join(build, f"{name}_flat.sp")
    subprocess.run([sys.executable, os.path.join(HERE, "flatten_devices.py"), netlist, "tt", flat, devices],
                   check=True, capture_output=True)
    return [f".include {devices}", f".include {flat}"]


def stimulus(corner):
    ramp = CLOCK_SLEW / 0.8
    supply = spice.CORNERS[corner]["supply"]
    lines = [
        f"vclk0 clk0 0 pwl(0 0 {EDGE}n 0 {EDGE + ramp:.4f}n {supply} {STOP}n {supply})",
        f"vclk1 clk1 0 0",
        f"vcsb0 csb0 0 0",
        f"vcsb1 csb1 0 {supply}",
        f"vweb0 web0 0 {supply}",
    ]
    for bit in range(8):
        level = supply if bit == 5 else 0
        lines.append(f"vaddr0_{bit} addr0_{bit} 0 {level}")
        lines.append(f"vaddr1_{bit} addr1_{bit} 0 0")
    for bit in range(32):
        lines.append(f"vdin0_{bit} din0_{bit} 0 0")
    for bit in range(4):
        lines.append(f"vwmask0_{bit} wmask0_{bit} 0 0")
    return lines


def whole_deck(corner, build):
    din = " ".join(f"din0_{bit}" for bit in reversed(range(32)))
    addr0 = " ".join(f"addr0_{bit}" for bit in reversed(range(8)))
    addr1 = " ".join(f"addr1_{bit}" for bit in reversed(range(8)))
    wmask = " ".join(f"wmask0_{bit}" for bit in reversed(range(4)))
    dout0 = " ".join(f"dout0_{bit}" for bit in reversed(range(32)))
    dout1 = " ".join(f"dout1_{bit}" for bit in reversed(range(32)))
    lines = spice.header("whole macro, clk_buf0 and address registers", corner)
    lines += flatten(spice.KIT_NETLIST, build, "whole")
    lines += stimulus(corner)
    lines.append(f"xsram {din} {addr0} {addr1} csb0 csb1 web0 clk0 clk1 {wmask} {dout0} {dout1} vdd 0 {spice.MACRO}")
    for bit in range(32):
        lines.append(f"cdout0_{bit} dout0_{bit} 0 10f")
        lines.append(f"cdout1_{bit} dout1_{bit} 0 10f")
    prefix = "xsram.xrow_address0"
    return lines, "xsram.clk_buf0", prefix


def periphery_deck(corner, build):
    din = " ".join(f"din0_{bit}" for bit in range(32))
    addr0 = " ".join(f"addr0_{bit}" for bit in range(8))
    addr1 = " ".join(f"addr1_{bit}" for bit in range(8))
    wmask = " ".join(f"wmask0_{bit}" for bit in range(4))
    lines = spice.header("periphery, clk_buf0 and address registers", corner)
    library = os.path.join(build, "periphery_kit.sp")
    spice.extract(spice.KIT_NETLIST, spice.PERIPHERY_CELLS, library)
    lines += flatten(library, build, "periphery")
    lines.append(f".include {os.path.join(HERE, 'periphery.sp')}")
    lines += stimulus(corner)
    lines.append(f"xport0 clk0 csb0 web0 {addr0} {din} {wmask} vdd 0 periphery_rw")
    lines.append(f"xport1 clk1 csb1 {addr1} vdd 0 periphery_r")
    return lines, "xport0.clk_buf", "xport0.xrow_address"


def run(name, lines, clock_buffer, registers, build, timeout):
    falling = f"{registers}.{FALLING_REGISTER}.on"
    rising = f"{registers}.{RISING_REGISTER}.on"
    lines.append(f".ic v({falling})=0 v({rising})={spice.CORNERS['tt']['supply']}")
    lines.append(".control")
    lines.append("set num_threads=1")
    lines.append(f"tran 1p {STOP}n 0 5p")
    half = spice.CORNERS["tt"]["supply"] / 2
    lines.append(f"meas tran clock when v(clk0)={half} rise=1")
    lines.append(f"meas tran buffer when v({clock_buffer})={half} rise=1")
    lines.append(f"meas tran register_rise when v({falling})={half} rise=1")
    lines.append(f"meas tran register_fall when v({rising})={half} fall=1")
    lines.append("rusage time")
    lines.append("quit")
    lines.append(".endc")
    lines.append(".end")
    deck = os.path.join(build, f"{name}.sp")
    with open(deck, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    start = time.time()
    result = subprocess.run(["ngspice", "-b", deck], capture_output=True, text=True, timeout=timeout, cwd=build)
    elapsed = time.time() - start
    with open(os.path.join(build, f"{name}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    values = spice.measurements(result.stdout + result.stderr, ["clock", "buffer", "register_rise", "register_fall"])
    if result.returncode != 0:
        raise spice.BenchError(f"{name}: ngspice exited with {result.returncode}")
    return values, elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=float, default=4 * 3600)
    parser.add_argument("--netlist", choices=["whole", "periphery", "both"], default="both")
    arguments = parser.parse_args()
    arguments.build = os.path.abspath(arguments.build)
    os.makedirs(arguments.build, exist_ok=True)

    decks = {"periphery": periphery_deck, "whole": whole_deck}
    names = ["periphery", "whole"] if arguments.netlist == "both" else [arguments.netlist]
    try:
        for name in names:
            lines, clock_buffer, registers = decks[name]("tt", arguments.build)
            values, elapsed = run(f"clock_buffer_{name}", lines, clock_buffer, registers, arguments.build,
                                  arguments.timeout)
            clock = values["clock"]
            print(f"{name} clk_buf0 {1e9 * (values['buffer'] - clock):.4f} ns,"
                  f" addr0[1] register falling {1e9 * (values['register_rise'] - clock):.4f} ns,"
                  f" addr0[5] register rising {1e9 * (values['register_fall'] - clock):.4f} ns,"
                  f" run {elapsed:.0f} s")
    except (spice.BenchError, subprocess.TimeoutExpired, subprocess.CalledProcessError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
