#!/usr/bin/env python3
"""Minimum high or low pulse width of a port clock at which reads stay right, by bisection."""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import spice  # noqa: E402
import read_bench  # noqa: E402

def schedule(pulse, width, half, warmup):
    """Edges of the warm-up reads and the two measured reads, with one phase cut to width: the high phase
    between the measured reads (precharge) or the low phase of the first (the read itself)."""
    rises, falls = read_bench.edges(2 * half, warmup)
    cut = warmup + 1 if pulse == "high" else warmup
    shift = width - half
    if pulse == "high":
        falls = falls[:cut] + [fall + shift for fall in falls[cut:]]
        rises = rises[:cut + 1] + [rise + shift for rise in rises[cut + 1:]]
    else:
        rises = rises[:cut + 1] + [rise + shift for rise in rises[cut + 1:]]
        falls = falls[:cut + 1] + [fall + shift for fall in falls[cut + 1:]]
    return rises, falls


def read_right(waves_path, corner_name, rises, falls, half, netlist, warmup):
    """Both measured reads deliver their word. Every 1 of the first read reaches 90% of the supply before the
    precharge after it takes dout back, every 1 of the second is above 90% at the rising edge after it, and
    every 0 stays under 10% in the last 0.5 ns before that edge. A warm-up read that goes wrong at the full
    phases stops the bench, since the width does not explain it."""
    vdd = spice.corner(corner_name)["vdd"]
    times, waves = spice.read_waves(waves_path)
    read_bench.check_reads(times, waves, netlist, vdd, rises[:warmup + 1], falls[:warmup], warmup)
    for port in (0, 1):
        for bit in range(spice.BITS):
            trace = waves[f"v(dout{port}_{bit})"]
            for index in range(2):
                cycle = warmup + index
                expected = netlist.expected(port, cycle, warmup, bit)
                start = falls[cycle]
                edge = rises[cycle + 1]
                during = [v for t, v in zip(times, trace) if start <= t <= edge + (half if index == 0 else 0.0)]
                settled = [v for t, v in zip(times, trace) if edge - 0.5 <= t <= edge]
                at_edge = trace[max(position for position, time in enumerate(times) if time <= edge)]
                if not during or not settled:
                    raise spice.BenchError("no samples in a read window")
                if expected and max(during) < 0.9 * vdd:
                    return False
                if expected and index == 1 and at_edge < 0.9 * vdd:
                    return False
                if not expected and max(settled) > 0.1 * vdd:
                    return False
    return True


def trial(arguments, netlist, width):
    rises, falls = schedule(arguments.pulse, width, arguments.period / 2, arguments.warmup)
    stem = os.path.join(
        arguments.work, f"pulse_{arguments.corner}_{arguments.netlist}_{arguments.clock_slew}_{arguments.pulse}_{width:.4f}"
    )
    read_bench.write_deck(
        stem + ".sp", stem + ".dat", arguments.corner, netlist, arguments.netlist_file,
        arguments.devices, arguments.clock_slew, rises, falls, rises[-1] + 0.1, arguments.warmup,
    )
    elapsed = spice.run(stem + ".sp", stem + ".log", arguments.timeout)
    right = read_right(stem + ".dat", arguments.corner, rises, falls, arguments.period / 2, netlist, arguments.warmup)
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
    parser.add_argument("--map", help="node map of the extracted netlist")
    parser.add_argument("--run", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--low", type=float, default=0.2, help="a width expected to fail")
    parser.add_argument("--high", type=float, default=4.0, help="a width expected to pass")
    parser.add_argument("--resolution", type=float, default=0.02)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--period", type=float, default=read_bench.PERIOD,
                        help="clock period in ns of the phases that are not cut")
    parser.add_argument("--warmup", type=int, default=read_bench.WARMUP, help="reads on both ports before the measured two")
    arguments = parser.parse_args()

    try:
        spice.corner(arguments.corner)
        netlist = read_bench.Netlist(arguments.netlist, arguments.map)
        os.makedirs(arguments.work, exist_ok=True)
        if not trial(arguments, netlist, arguments.high):
            raise spice.BenchError(f"reads wrong at the passing bound {arguments.high} ns")
        if trial(arguments, netlist, arguments.low):
            raise spice.BenchError(f"reads right at the failing bound {arguments.low} ns")
        failing, passing = arguments.low, arguments.high
        while passing - failing > arguments.resolution:
            middle = (failing + passing) / 2
            if trial(arguments, netlist, middle):
                passing = middle
            else:
                failing = middle
    except spice.BenchError as error:
        sys.exit(f"pulse bench failed: {error}")

    print(f"min_pulse_{arguments.pulse}: passes at {passing:.4f} ns, fails at {failing:.4f} ns", flush=True)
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
