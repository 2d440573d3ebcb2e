#!/usr/bin/env python3
"""Read access, output slew and the valid time after the next rising edge, one corner and clock slew."""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import spice  # noqa: E402

PERIOD = 12.5
FIRST_RISE = 3.5
ADDRESS_DELAY = 2.0
# The wired netlist at ss holds dout for over 5 ns after the last rising edge
TAIL = 8.0
WORD_A = 0x55555555
WORD_B = 0xAAAAAAAA
LOADS = (0.002, 0.007, 0.020, 0.028)
MAX_STEP = int(os.environ.get("CHAR_MAX_STEP_PS", "50"))

# Port 0 reads rows 0, 1, 0 and port 1 rows 2, 3, 2, so that each bit
# alternates between a 1 and a 0 and each word uses the other column.
READS = {0: (0, 3, 0), 1: (4, 7, 4)}
DATA = {0: WORD_A, 1: WORD_B, 2: WORD_A, 3: WORD_B}


def load_of(bit):
    return LOADS[bit * len(LOADS) // spice.BITS]


def edges(period=PERIOD):
    rises = [FIRST_RISE + cycle * period for cycle in range(3)]
    falls = [rise + period / 2 for rise in rises[:2]]
    return rises, falls


def write_deck(path, waves, corner_name, netlist_kind, netlist, devices, clock_slew, rises, falls, stop):
    vdd = spice.corner(corner_name)["vdd"]
    lines = spice.header(f"SRAM read bench, {corner_name}, clock slew {clock_slew} ns", corner_name, netlist, devices)

    # Clocks start high so that no word line opens before the bitlines are set
    clock_edges = [(1.5, False)]
    for index, rise in enumerate(rises):
        clock_edges.append((rise, True))
        if index < len(falls):
            clock_edges.append((falls[index], False))
    for port in (0, 1):
        lines.append(spice.clock_source(f"clk{port}", vdd, clock_edges, clock_slew))

    for port, addresses in READS.items():
        for bit in range(8):
            changes = [(0.0, (addresses[0] >> bit) & 1)]
            for cycle, address in enumerate(addresses[1:]):
                changes.append((rises[cycle] + ADDRESS_DELAY, (address >> bit) & 1))
            lines.append(spice.bus_source(f"addr{port}_{bit}", vdd, changes))

    lines.append("Vcsb0 csb0 0 0")
    lines.append("Vcsb1 csb1 0 0")
    lines.append(f"Vweb0 web0 0 {vdd:.3f}")
    for bit in range(spice.BITS):
        lines.append(f"Vdin0_{bit} din0_{bit} 0 0")
    for bit in range(4):
        lines.append(f"Vwmask0_{bit} wmask0_{bit} 0 0")
    for port in (0, 1):
        for bit in range(spice.BITS):
            lines.append(f"Cload{port}_{bit} dout{port}_{bit} 0 {load_of(bit)}p")

    lines.append("Xsram " + " ".join(spice.macro_pins()) + f" {spice.MACRO}")
    lines += spice.cell_conditions(vdd, DATA, netlist_kind == "whole")
    for port in (0, 1):
        for column in range(2 * spice.BITS):
            for side in ("bl", "br"):
                lines.append(f".ic v(xsram.xbank0.{side}_{port}_{column})={vdd:.3f}")

    vectors = ["clk0", "clk1"] + [f"dout{port}_{bit}" for port in (0, 1) for bit in range(spice.BITS)]
    for port in (0, 1):
        vectors += [f"xsram.{net}{port}" for net in ("clk_buf", "wl_en", "s_en", "p_en_bar", "rbl_bl")]
        vectors += [f"xsram.xbank0.{side}_{port}_{column}" for side in ("bl", "br") for column in (0, 1)]
    lines += [
        f".tran 20p {stop}n 0 {MAX_STEP}p uic",
        ".control",
        "set num_threads=1",
        "set wr_singlescale",
        "set wr_vecnames",
        "option numdgt=7",
        "run",
        "rusage time",
        f"wrdata {waves} " + " ".join(f"v({vector})" for vector in vectors),
        "quit",
        ".endc",
        ".end",
    ]
    with open(path, "w") as deck:
        deck.write("\n".join(lines) + "\n")


def measure(waves_path, corner_name, period):
    vdd = spice.corner(corner_name)["vdd"]
    times, waves = spice.read_waves(waves_path)
    rises, falls = edges(period)
    samples = []

    for port in (0, 1):
        for bit in range(spice.BITS):
            trace = waves[f"v(dout{port}_{bit})"]
            for cycle in range(2):
                row = READS[port][cycle] >> 1
                expected = (DATA[row] >> bit) & 1
                fall = falls[cycle]
                rise = rises[cycle + 1]
                if not expected:
                    # A read of 0 leaves dout low, as the last rising edge left it
                    window = [v for t, v in zip(times, trace) if fall <= t <= rise]
                    if max(window) > 0.1 * vdd:
                        raise spice.BenchError(f"dout{port}_{bit} rose to {max(window):.3f} V reading 0 in cycle {cycle + 1}")
                    continue
                # dout follows the bitline through the open sense amplifier before
                # s_en latches it, so the rise can stall or dip; the last crossings count
                end = spice.last_crossing(times, trace, 0.9 * vdd, True, fall, rise)
                middle = spice.last_crossing(times, trace, 0.5 * vdd, True, fall, rise)
                if None in (end, middle):
                    raise spice.BenchError(f"dout{port}_{bit} did not rise after falling edge {cycle + 1}")
                start = spice.last_crossing(times, trace, 0.1 * vdd, True, fall, end)
                if start is None or min(v for t, v in zip(times, trace) if end <= t <= rise) < 0.9 * vdd:
                    raise spice.BenchError(f"dout{port}_{bit} did not hold its 1 until rising edge {cycle + 2}")
                drop_start = spice.crossing(times, trace, 0.9 * vdd, False, rise)
                drop_middle = spice.crossing(times, trace, 0.5 * vdd, False, rise)
                drop_end = spice.crossing(times, trace, 0.1 * vdd, False, rise)
                if None in (drop_start, drop_middle, drop_end):
                    raise spice.BenchError(f"dout{port}_{bit} did not fall after rising edge {cycle + 2}")
                samples.append(
                    {
                        "port": port,
                        "bit": bit,
                        "load": load_of(bit),
                        "access": middle - fall,
                        "slew": end - start,
                        "valid": drop_middle - rise,
                        "valid_slew": drop_end - drop_start,
                    }
                )
    return samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--clock-slew", type=float, required=True)
    parser.add_argument("--netlist", required=True, help="whole or reduced")
    parser.add_argument("--netlist-file", required=True, help="netlist written by flatten_devices.py")
    parser.add_argument("--devices", required=True, help="device models written by flatten_devices.py")
    parser.add_argument("--run", required=True, help="run record row id")
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--period", type=float, default=PERIOD,
                        help="clock period in ns, longer than the design's where a read outlasts its low phase")
    parser.add_argument("--measure-only", action="store_true",
                        help="measure the waveforms of an earlier run of the same deck without running ngspice")
    arguments = parser.parse_args()

    try:
        spice.corner(arguments.corner)
        os.makedirs(arguments.work, exist_ok=True)
        stem = os.path.join(arguments.work, f"read_{arguments.corner}_{arguments.netlist}_{arguments.clock_slew}")
        rises, falls = edges(arguments.period)
        write_deck(stem + ".sp", stem + ".dat", arguments.corner, arguments.netlist, arguments.netlist_file,
                   arguments.devices, arguments.clock_slew, rises, falls, rises[-1] + TAIL)
        if arguments.measure_only:
            elapsed = 0.0
        else:
            elapsed = spice.run(stem + ".sp", stem + ".log", arguments.timeout)
        samples = measure(stem + ".dat", arguments.corner, arguments.period)
    except spice.BenchError as error:
        sys.exit(f"read bench failed: {error}")

    with open(stem + "_bits.csv", "w", newline="") as detail:
        writer = csv.DictWriter(detail, fieldnames=list(samples[0]))
        writer.writeheader()
        writer.writerows(samples)

    rows = []
    for port in (0, 1):
        for load in LOADS:
            group = [s for s in samples if s["port"] == port and s["load"] == load]
            if not group:
                sys.exit(f"read bench failed: no samples for port {port} load {load}")
            slowest = max(group, key=lambda s: s["access"])
            fastest = min(group, key=lambda s: s["valid"])
            figures = {
                "access_rise": slowest["access"],
                "slew_rise": max(s["slew"] for s in group),
                "valid_fall": fastest["valid"],
                "valid_slew_fall": max(s["valid_slew"] for s in group),
            }
            for quantity, value in figures.items():
                rows.append(
                    [arguments.corner, quantity, f"dout{port}", f"clk{port}", arguments.clock_slew, "", load,
                     f"{value:.4f}", arguments.netlist, arguments.run]
                )

    with open(arguments.output, "w", newline="") as output:
        csv.writer(output).writerows(rows)
    print(f"{stem}: {len(rows)} rows, {elapsed:.0f} s")


if __name__ == "__main__":
    main()
