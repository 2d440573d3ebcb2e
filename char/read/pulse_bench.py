#!/usr/bin/env python3
"""Minimum high or low pulse width of a port clock at which reads stay right, by bisection."""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import spice  # noqa: E402
import read_bench  # noqa: E402

def schedule(pulse, width, half):
    """Rising and falling edges with one high or low phase cut to width; every other phase is half the period."""
    first = read_bench.FIRST_RISE
    if pulse == "high":
        rises = [first, first + 2 * half]
        falls = [first + half, rises[1] + width]
        rises.append(falls[1] + half)
    else:
        rises = [first, first + half + width]
        falls = [first + half, rises[1] + half]
        rises.append(falls[1] + half)
    return rises, falls


def read_right(waves_path, corner_name, rises, falls, half):
    """Both reads deliver their word: every 1 reaches 90% of the supply, every 0 stays under 10%."""
    vdd = spice.corner(corner_name)["vdd"]
    times, waves = spice.read_waves(waves_path)
    for port in (0, 1):
        for bit in range(spice.BITS):
            trace = waves[f"v(dout{port}_{bit})"]
            for cycle in range(2):
                row = read_bench.READS[port][cycle] >> 1
                expected = (read_bench.DATA[row] >> bit) & 1
                start = falls[cycle]
                edge = rises[cycle + 1]
                during = [v for t, v in zip(times, trace) if start <= t <= edge + (half if cycle == 0 else 0.0)]
                settled = [v for t, v in zip(times, trace) if edge - 0.5 <= t <= edge]
                if not during or not settled:
                    raise spice.BenchError("no samples in a read window")
                if expected and max(during) < 0.9 * vdd:
                    return False
                if expected and cycle == 1 and min(settled) < 0.9 * vdd:
                    return False
                if not expected and max(settled) > 0.1 * vdd:
                    return False
    return True


def trial(arguments, width):
    rises, falls = schedule(arguments.pulse, width, arguments.period / 2)
    stem = os.path.join(
        arguments.work, f"pulse_{arguments.corner}_{arguments.netlist}_{arguments.clock_slew}_{arguments.pulse}_{width:.4f}"
    )
    read_bench.write_deck(
        stem + ".sp", stem + ".dat", arguments.corner, arguments.netlist, arguments.netlist_file,
        arguments.devices, arguments.clock_slew, rises, falls, rises[-1] + 0.1,
    )
    elapsed = spice.run(stem + ".sp", stem + ".log", arguments.timeout)
    right = read_right(stem + ".dat", arguments.corner, rises, falls, arguments.period / 2)
    print(f"{arguments.pulse} {width:.4f} ns: {'right' if right else 'wrong'} ({elapsed:.0f} s)", flush=True)
    return right


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--clock-slew", type=float, required=True)
    parser.add_argument("--pulse", choices=("high", "low"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-file", required=True)
    parser.add_argument("--devices", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--low", type=float, default=0.2, help="a width expected to fail")
    parser.add_argument("--high", type=float, default=4.0, help="a width expected to pass")
    parser.add_argument("--resolution", type=float, default=0.02)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--period", type=float, default=read_bench.PERIOD,
                        help="clock period in ns of the phases that are not cut")
    arguments = parser.parse_args()

    try:
        spice.corner(arguments.corner)
        os.makedirs(arguments.work, exist_ok=True)
        if not trial(arguments, arguments.high):
            raise spice.BenchError(f"reads wrong at the passing bound {arguments.high} ns")
        if trial(arguments, arguments.low):
            raise spice.BenchError(f"reads right at the failing bound {arguments.low} ns")
        failing, passing = arguments.low, arguments.high
        while passing - failing > arguments.resolution:
            middle = (failing + passing) / 2
            if trial(arguments, middle):
                passing = middle
            else:
                failing = middle
    except spice.BenchError as error:
        sys.exit(f"pulse bench failed: {error}")

    quantity = f"min_pulse_{arguments.pulse}"
    with open(arguments.output, "w", newline="") as output:
        writer = csv.writer(output)
        for port in (0, 1):
            writer.writerow(
                [arguments.corner, quantity, f"clk{port}", f"clk{port}", arguments.clock_slew, "", "",
                 f"{passing:.4f}", arguments.netlist, arguments.run]
            )


if __name__ == "__main__":
    main()
