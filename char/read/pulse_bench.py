#!/usr/bin/env python3
"""Minimum high or low pulse width of a port clock at which reads stay right, by bisection."""

import argparse
import concurrent.futures
import csv
import math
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


def every_read_right(waves_path, corner_name, rises, falls, window, netlist, warmup):
    """Joint phases: every read after the first is judged as the cut read of a single-phase search is. Every 1
    reaches 90% of the supply within window after its rising edge, before the precharge takes dout back, and every
    0 stays under 10% in the last 0.5 ns before its rising edge. Also returns the number of 1s under 90% at their
    rising edge and the latest 90% crossing of a 1 after its rising edge, which concern the read test and not the
    phases, and the wrong bits of each port."""
    vdd = spice.corner(corner_name)["vdd"]
    times, waves = spice.read_waves(waves_path)
    wrong = {0: 0, 1: 0}
    late_ones = 0
    latest = None
    for port in (0, 1):
        for bit in range(spice.BITS):
            trace = waves[f"v(dout{port}_{bit})"]
            for cycle in range(1, warmup + 2):
                expected = netlist.expected(port, cycle, warmup, bit)
                start = falls[cycle]
                edge = rises[cycle + 1]
                during = [v for t, v in zip(times, trace) if start <= t <= edge + window]
                settled = [v for t, v in zip(times, trace) if edge - 0.5 <= t <= edge]
                at_edge = trace[max(position for position, time in enumerate(times) if time <= edge)]
                if not during or not settled:
                    raise spice.BenchError("no samples in a read window")
                if not expected:
                    if max(settled) > 0.1 * vdd:
                        wrong[port] += 1
                    continue
                if max(during) < 0.9 * vdd:
                    wrong[port] += 1
                    continue
                if at_edge < 0.9 * vdd:
                    late_ones += 1
                crossed = spice.crossing(times, trace, 0.9 * vdd, True, start, edge + window)
                if crossed is not None and (latest is None or crossed - edge > latest):
                    latest = crossed - edge
    return not any(wrong.values()), late_ones, latest, wrong


def phases(arguments, width):
    """High and low phase of a joint trial: the searched phase is width and the other one fixed."""
    if arguments.pulse == "high":
        return width, arguments.low_phase
    if arguments.pulse == "low":
        return arguments.high_phase, width
    return arguments.high_phase, arguments.low_phase


def joint_trial(arguments, netlist, width):
    high, low = phases(arguments, width)
    rises, falls = read_bench.edges(high + low, arguments.warmup, high)
    window = (high + low) / 2
    stem = os.path.join(
        arguments.work, f"{arguments.run}_{arguments.netlist}_{arguments.clock_slew}_high{high:.4f}_low{low:.4f}"
    )
    read_bench.write_deck(
        stem + ".sp", stem + ".dat", arguments.corner, netlist, arguments.netlist_file,
        arguments.devices, arguments.clock_slew, rises, falls, rises[-1] + window + 0.1, arguments.warmup,
    )
    elapsed = spice.run(stem + ".sp", stem + ".log", arguments.timeout)
    right, late_ones, latest, _ = every_read_right(stem + ".dat", arguments.corner, rises, falls, window, netlist,
                                                   arguments.warmup)
    latest_text = "" if latest is None else f"{latest:.4f}"
    print(f"high {high:.4f} ns, low {low:.4f} ns: {'right' if right else 'wrong'} ({elapsed:.0f} s), "
          f"{late_ones} ones under 90% at their rising edge, latest 90% crossing {latest_text or 'none'} ns after it",
          flush=True)
    arguments.trials.append([arguments.run, "trial", arguments.corner, arguments.netlist, arguments.clock_slew,
                             arguments.pulse or "", f"{high:.4f}", f"{low:.4f}", f"{high + low:.4f}",
                             "right" if right else "wrong", "", "", late_ones, latest_text, f"{elapsed:.0f}"])
    return right


def trial(arguments, netlist, width):
    if arguments.joint:
        return joint_trial(arguments, netlist, width)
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


JOINT_FIELDS = ["run", "step", "corner", "netlist", "clock_slew_ns", "searched", "high_ns", "low_ns", "period_ns",
                "outcome", "passing_ns", "failing_ns", "ones_late_at_edge", "latest_one_after_edge_ns", "run_time_s"]


def joint_search(arguments, netlist):
    """Search one phase with the other fixed, every cycle alike, or judge one pair of phases. A bound that does not
    behave as expected is an outcome here, not a fault of the bench."""
    if arguments.pulse is None:
        right = trial(arguments, netlist, None)
        return "right" if right else "wrong", "", ""
    if not trial(arguments, netlist, arguments.high):
        return "wrong at the passing bound", "", f"{arguments.high:.4f}"
    if trial(arguments, netlist, arguments.low):
        return "right at the failing bound", f"{arguments.low:.4f}", ""
    failing, passing = arguments.low, arguments.high
    while passing - failing > arguments.resolution:
        middle = (failing + passing) / 2
        if trial(arguments, netlist, middle):
            passing = middle
        else:
            failing = middle
    return "bisected", f"{passing:.4f}", f"{failing:.4f}"


def write_joint(arguments, outcome, passing, failing):
    fixed_high = arguments.high_phase if arguments.high_phase is not None else ""
    fixed_low = arguments.low_phase if arguments.low_phase is not None else ""
    elapsed = sum(int(row[-1]) for row in arguments.trials)
    with open(arguments.output, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(JOINT_FIELDS)
        writer.writerows(arguments.trials)
        if arguments.pulse is not None or outcome.startswith("error"):
            step = "search" if arguments.pulse else "check"
            writer.writerow([arguments.run, step, arguments.corner, arguments.netlist, arguments.clock_slew,
                             arguments.pulse, fixed_high, fixed_low, "", outcome, passing, failing, "", "", elapsed])


def side_by_side(arguments, netlist):
    """Search in rounds of up to --parallel widths at once, evenly spaced inside the bracket, the bounds in the
    first round unless they are known. The passing width is the least one above which every width read right,
    the failing width the largest one below it that read wrong."""
    outcomes = {}
    failing, passing = arguments.low, arguments.high
    first = not (arguments.bounds_known and passing - failing <= arguments.resolution)
    while first or passing - failing > arguments.resolution:
        bounds = [] if (arguments.bounds_known or not first) else [failing, passing]
        room = max(1, arguments.parallel - len(bounds))
        needed = max(1, math.ceil((passing - failing) / arguments.resolution) - 1)
        count = min(room, needed)
        step = (passing - failing) / (count + 1)
        widths = bounds + [round(failing + step * (index + 1), 4) for index in range(count)]
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(widths)) as pool:
            for width, right in zip(widths, pool.map(lambda width: trial(arguments, netlist, width), widths)):
                outcomes[width] = right
        if first and not arguments.bounds_known:
            if not outcomes[arguments.high]:
                raise spice.BenchError(f"reads wrong at the passing bound {arguments.high} ns")
            if outcomes[arguments.low]:
                raise spice.BenchError(f"reads right at the failing bound {arguments.low} ns")
        first = False
        tried = sorted(outcomes)
        passing = arguments.high
        for width in reversed(tried):
            if not outcomes[width]:
                break
            passing = min(passing, width)
        below = [width for width in tried if width < passing]
        failing = max(below) if below else arguments.low
        wrong_above = [width for width in tried if width > passing and not outcomes[width]]
        right_below = [width for width in below if outcomes[width]]
        if right_below:
            print(f"note: reads right at {', '.join(f'{width:.4f}' for width in right_below)} ns, below a width "
                  f"that reads wrong", flush=True)
        if wrong_above:
            raise spice.BenchError("a width above the passing one reads wrong")
    return passing, failing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--clock-slew", type=float, required=True)
    parser.add_argument("--pulse", choices=("high", "low"),
                        help="phase to search; without it, --high-phase and --low-phase are judged as they are")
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
    parser.add_argument("--period", type=float, help="clock period in ns of the phases that are not cut")
    parser.add_argument("--parallel", type=int, default=1,
                        help="widths tried at once in each round of a single-phase search, one ngspice each")
    parser.add_argument("--bounds-known", action="store_true",
                        help="take --low as failing and --high as passing without running them, where earlier "
                             "trials on the same netlist and deck showed so")
    parser.add_argument("--warmup", type=int, default=read_bench.WARMUP, help="reads on both ports before the measured two")
    parser.add_argument("--high-phase", type=float,
                        help="high phase of every cycle in ns: fixed while --pulse low searches the low phase")
    parser.add_argument("--low-phase", type=float,
                        help="low phase of every cycle in ns: fixed while --pulse high searches the high phase")
    arguments = parser.parse_args()
    arguments.joint = arguments.high_phase is not None or arguments.low_phase is not None
    arguments.trials = []

    try:
        spice.corner(arguments.corner)
        netlist = read_bench.Netlist(arguments.netlist, arguments.map)
        if arguments.joint:
            fixed = {"high": arguments.low_phase, "low": arguments.high_phase, None: None}[arguments.pulse]
            given = [phase for phase in (arguments.high_phase, arguments.low_phase) if phase is not None]
            if arguments.pulse is None and len(given) != 2:
                raise spice.BenchError("without --pulse, both --high-phase and --low-phase are needed")
            if arguments.pulse is not None and (fixed is None or len(given) != 1):
                raise spice.BenchError(f"--pulse {arguments.pulse} searches that phase and takes only the other one")
            if arguments.period is not None:
                raise spice.BenchError("with joint phases the period is their sum, not a third figure")
        elif arguments.pulse is None:
            raise spice.BenchError("--pulse is needed unless both phases are given")
        elif arguments.period is None:
            arguments.period = read_bench.PERIOD
        os.makedirs(arguments.work, exist_ok=True)
        if arguments.joint:
            outcome, passing, failing = joint_search(arguments, netlist)
            write_joint(arguments, outcome, passing, failing)
            print(f"joint {arguments.pulse or 'check'}: {outcome}, passes at {passing or '-'}, "
                  f"fails at {failing or '-'}", flush=True)
            return
        if arguments.parallel > 1:
            passing, failing = side_by_side(arguments, netlist)
        else:
            if not arguments.bounds_known:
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
        # The trials that finished stay on record beside the error
        if arguments.joint and arguments.trials:
            write_joint(arguments, f"error: {error}", "", "")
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
