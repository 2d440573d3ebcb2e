#!/usr/bin/env python3
"""Pulse width search of one case netlist at ss, started from the committed search's bracket."""

import argparse
import csv
import fcntl
import os
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "common"))
sys.path.insert(0, os.path.join(HERE, "..", "read"))
import spice  # noqa: E402
import read_bench  # noqa: E402
import pulse_bench  # noqa: E402

# The committed searches on the extracted netlist at ss, 0.155 ns of clock slew and a 25 ns period
# (run record SRAM read on the extracted netlist): last passing and last failing width in ns, exactly as the
# bisection reached them, so that a case's first decks differ from the committed ones only in the netlist
COMMITTED = {"low": (8.40625, 8.328125), "high": (3.046875, 2.9765625)}


def take_slot(folder, slots):
    """Hold one of a fixed number of lock files, so that all searches together run at most that many ngspice.
    Waiting runs queue by their ticket's time, so that a search that has just released a slot cannot take it
    straight back from one that has waited."""
    queue = os.path.join(folder, "queue")
    os.makedirs(queue, exist_ok=True)
    ticket = os.path.join(queue, f"{time.time_ns()}_{os.getpid()}")
    open(ticket, "w").close()
    try:
        while True:
            waiting = []
            for name in sorted(os.listdir(queue)):
                pid = int(name.split("_")[1])
                if os.path.exists(f"/proc/{pid}"):
                    waiting.append(name)
                else:
                    os.remove(os.path.join(queue, name))
            if waiting and waiting[0] == os.path.basename(ticket):
                for index in range(slots):
                    handle = open(os.path.join(folder, f"slot{index}"), "w")
                    try:
                        fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
                        return handle
                    except BlockingIOError:
                        handle.close()
            time.sleep(0.2)
    finally:
        if os.path.exists(ticket):
            os.remove(ticket)


def next_widths(results, start, count, step, resolution, rounds=0):
    """Widths of the next round: out from the widths tried so far while every one passed or every one failed,
    doubling the step each round, and then spread evenly inside the bracket."""
    passed = sorted(width for width, right in results.items() if right)
    failed = sorted(width for width, right in results.items() if not right)
    if not passed and not failed:
        return [round(start + step * index, 6) for index in range(count)]
    if not passed:
        reach = step * 2 ** rounds
        return [round(failed[-1] + reach * (index + 1) / count, 6) for index in range(count)]
    lowest = passed[0]
    below = [width for width in failed if width < lowest]
    if not below:
        reach = step * 2 ** rounds
        return [round(max(lowest - reach * (index + 1) / count, 0.05), 6) for index in range(count)]
    highest = below[-1]
    if lowest - highest <= resolution:
        return []
    return [round(highest + (lowest - highest) * (index + 1) / (count + 1), 6) for index in range(count)]


def parallel_search(arguments, trial, results, start):
    """Rounds of widths run side by side, each transient in its own slot."""
    import concurrent.futures
    rounds = 0
    try:
        while True:
            if rounds == 0 and arguments.first:
                widths = [float(width) for width in arguments.first.split(",")]
            else:
                widths = next_widths(results, start, arguments.parallel, arguments.step, arguments.resolution, rounds)
            rounds += 1
            if not widths:
                break
            with concurrent.futures.ThreadPoolExecutor(max_workers=len(widths)) as pool:
                list(pool.map(trial, widths))
    except spice.BenchError as error:
        with open(arguments.trials, "a", newline="") as record:
            csv.writer(record).writerow([arguments.case, arguments.pulse, "", "failed", "", str(error)])
        sys.exit(f"margin search failed: {error}")
    passing = min(width for width, right in results.items() if right)
    failing = max(width for width, right in results.items() if not right and width < passing)
    print(f"{arguments.case} min_pulse_{arguments.pulse}: passes at {passing:.4f} ns, fails at {failing:.4f} ns", flush=True)
    with open(arguments.trials, "a", newline="") as record:
        csv.writer(record).writerow([arguments.case, arguments.pulse, f"{passing:.6g}", "result", f"{failing:.6g}", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--pulse", choices=("high", "low"), required=True)
    parser.add_argument("--netlist-file", required=True)
    parser.add_argument("--devices", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--trials", required=True, help="CSV that every trial is appended to")
    parser.add_argument("--slots", default=None, help="folder of the lock files that limit ngspice runs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--resolution", type=float, default=0.05)
    parser.add_argument("--step", type=float, default=0.08, help="first step out of the committed bracket")
    parser.add_argument("--period", type=float, default=25.0,
                        help="clock period in ns of the phases that are not cut, longer where a read outlasts 12.5 ns")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--bracket", help="passing and failing width to start from, instead of the committed ones")
    parser.add_argument("--parallel", type=int, default=1,
                        help="widths run at once in each round, for a netlist whose transients are slow")
    parser.add_argument("--first", help="widths of the first round of a side-by-side search, comma separated")
    parser.add_argument("--known", default="",
                        help="widths already run on this netlist, as width:right or width:wrong, comma separated")
    arguments = parser.parse_args()
    arguments.corner = "ss"
    arguments.clock_slew = 0.155
    arguments.warmup = read_bench.WARMUP
    arguments.netlist = "extracted"

    if arguments.period != 25.0:
        arguments.case = f"{arguments.case}_{arguments.period:g}ns"
    netlist = read_bench.Netlist("extracted", arguments.map)
    os.makedirs(arguments.work, exist_ok=True)
    results = {}
    for entry in filter(None, arguments.known.split(",")):
        width, outcome = entry.split(":")
        results[round(float(width), 6)] = outcome == "right"

    def trial(width):
        width = round(width, 6)
        if width in results:
            return results[width]
        rises, falls = pulse_bench.schedule(arguments.pulse, width, arguments.period / 2, arguments.warmup)
        stem = os.path.join(arguments.work, f"{arguments.case}_{arguments.pulse}_{width:.4f}")
        read_bench.write_deck(stem + ".sp", stem + ".dat", arguments.corner, netlist, arguments.netlist_file,
                              arguments.devices, arguments.clock_slew, rises, falls, rises[-1] + 0.1, arguments.warmup)
        slot = take_slot(arguments.slots, arguments.jobs) if arguments.slots else None
        try:
            elapsed = spice.run(stem + ".sp", stem + ".log", arguments.timeout)
        finally:
            if slot:
                slot.close()
        right = pulse_bench.read_right(stem + ".dat", arguments.corner, rises, falls, arguments.period / 2, netlist,
                                       arguments.warmup)
        results[width] = right
        with open(arguments.trials, "a", newline="") as record:
            csv.writer(record).writerow([arguments.case, arguments.pulse, f"{width:.6g}", "right" if right else "wrong",
                                         f"{elapsed:.0f}", os.path.basename(stem) + ".sp"])
        print(f"{arguments.case} {arguments.pulse} {width:.4f} ns: {'right' if right else 'wrong'} ({elapsed:.0f} s)",
              flush=True)
        return right

    passing, failing = COMMITTED[arguments.pulse]
    if arguments.bracket:
        passing, failing = (float(width) for width in arguments.bracket.split(","))
    if arguments.parallel > 1:
        parallel_search(arguments, trial, results, passing)
        return

    # Out of the committed bracket in the direction the first trial shows, doubling the step, then bisect
    try:
        if trial(passing):
            step = arguments.step
            while trial(failing) and failing > 0:
                passing = failing
                failing = round(failing - step, 6)
                step *= 2
        else:
            step = arguments.step
            failing = passing
            passing = round(passing + step, 6)
            while not trial(passing):
                failing = passing
                step *= 2
                passing = round(passing + step, 6)
        while passing - failing > arguments.resolution:
            middle = round((passing + failing) / 2, 6)
            if trial(middle):
                passing = middle
            else:
                failing = middle
    except spice.BenchError as error:
        with open(arguments.trials, "a", newline="") as record:
            csv.writer(record).writerow([arguments.case, arguments.pulse, "", "failed", "", str(error)])
        sys.exit(f"margin search failed: {error}")
    print(f"{arguments.case} min_pulse_{arguments.pulse}: passes at {passing:.4f} ns, fails at {failing:.4f} ns", flush=True)
    with open(arguments.trials, "a", newline="") as record:
        csv.writer(record).writerow([arguments.case, arguments.pulse, f"{passing:.6g}", "result", f"{failing:.6g}", ""])


if __name__ == "__main__":
    main()
