#!/usr/bin/env python3
"""Run the read benches of the SRAM over corners and clock slews and write char/results/read_<corner>.csv."""

import argparse
import concurrent.futures
import csv
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(HERE, "..", "common"))
import spice  # noqa: E402
import read_bench  # noqa: E402

CLOCK_SLEWS = (0.02, 0.05, 0.1, 0.155, 0.2, 0.3)
PULSE_SLEWS = (0.155, 0.3)
# Width that fails, width that passes and resolution of each search, in ns
PULSE_SEARCH = {
    ("ss", "high"): ("0.5", "3.0", "0.1"),
    ("ss", "low"): ("2.0", "5.0", "0.1"),
    ("tt", "high"): ("0.3", "3.5", "0.05"),
    ("tt", "low"): ("0.3", "3.5", "0.05"),
    ("ff", "high"): ("0.2", "3.0", "0.05"),
    ("ff", "low"): ("0.8", "3.0", "0.1"),
}

# The wired searches start from the unextracted widths, which the heavier bitlines can only lengthen
PULSE_SEARCH_WIRED = {
    ("ss", "high"): ("1.0", "4.2", "0.2"),
    ("ss", "low"): ("3.2", "9.6", "0.2"),
    ("tt", "high"): ("0.6", "2.2", "0.1"),
    ("tt", "low"): ("2.3", "5.5", "0.2"),
    ("ff", "high"): ("0.4", "2.0", "0.1"),
    ("ff", "low"): ("1.0", "3.0", "0.125"),
}

# Bounds of the searches on the extracted netlist, around its reads at 0.155 ns of clock slew
PULSE_SEARCH_EXTRACTED = {
    ("ss", "high"): ("1.5", "6.0", "0.1"),
    ("ss", "low"): ("7.0", "12.0", "0.1"),
    ("tt", "high"): ("1.0", "3.5", "0.1"),
    ("tt", "low"): ("4.5", "7.0", "0.1"),
    ("ff", "high"): ("1.2", "2.8", "0.1"),
    ("ff", "low"): ("3.0", "4.8", "0.1"),
}

# Bounds of the searches on the drawn netlist, with the widths tried at once in each round. At ss the bounds are
# the margin search's last trials on the same netlist and decks (run record SRAM margin at ss, the supply case at
# 30 ns), so they are taken as known. At tt and ff the committed netlist's failing widths lie below, and ss's passing
# widths on the drawn netlist above. A transient there takes 35 to 55 minutes, so the low phases, which the block's
# 50% clock nearly meets at tt and ff, end within 0.1 ns in two rounds, and the high phases, at about half the
# block's high phase, in one round of five widths.
PULSE_SEARCH_DRAWN = {
    ("ss", "high"): ("4.75", "5.0833", "0.05", 6, True),
    ("ss", "low"): ("9.9667", "10.1", "0.05", 2, True),
    ("tt", "high"): ("2.0", "5.1", "0.8", 5, False),
    ("tt", "low"): ("5.0", "7.5", "0.1", 6, False),
    ("ff", "high"): ("1.4", "4.0", "0.8", 5, False),
    ("ff", "low"): ("3.3", "6.3", "0.1", 6, False),
}

# A read at ss outlasts the design's 6.25 ns low phase, so ss runs at a longer period: 20 ns on the wired
# netlist and 25 ns on the extracted one, whose sense enable fires 9.5 ns after the falling edge
# On the drawn netlist no corner reads within 6.25 ns: its 1s reach 90% of the supply about 9 ns after the falling
# edge at tt and 7.1 ns at ff (run record SRAM margin at ss, section The supply case at tt and ff), and its ss
# searches ran at 30 ns
PERIODS = {"wired": {"ss": 20.0}, "reduced": {}, "extracted": {"ss": 25.0},
           "drawn": {"ss": 30.0, "tt": 22.0, "ff": 18.0}}


# The drawn netlist at ss holds dout up to about 12.5 ns after the rising edge before it falls under 10% of the supply
TAILS = {"ss": 20.0, "tt": 12.0, "ff": 12.0}


def prepare(build, corner, kind):
    """Reduced, wired or extracted netlist and its device models for one corner, in the build folder."""
    netlists = os.path.join(build, "netlist")
    os.makedirs(netlists, exist_ok=True)
    if kind in ("extracted", "drawn"):
        # Written by char/extract/, whose make target runs the layout extraction first
        source = os.path.join(netlists, f"{kind}.sp")
        if not os.path.exists(source):
            sys.exit(f"read characterization failed: no {source}; run make char-extract first")
        flat = os.path.join(netlists, f"{kind}_flat.spice")
        devices = os.path.join(netlists, f"devices_{kind}_{corner}.spice")
        suffix = f".{os.getpid()}.new"
        subprocess.run(
            [sys.executable, os.path.join(HERE, "..", "common", "hoist_models.py"), source, corner,
             flat + suffix, devices + suffix],
            check=True, stdout=subprocess.DEVNULL,
        )
        os.replace(flat + suffix, flat)
        os.replace(devices + suffix, devices)
        return flat, devices

    reduced = os.path.join(netlists, f"{kind}.spice")
    if not os.path.exists(reduced):
        options = ["--wired"] if kind == "wired" else []
        subprocess.run([sys.executable, os.path.join(HERE, "..", "common", "reduce_netlist.py"), *options,
                        spice.KIT_NETLIST, reduced], check=True)
    flat = os.path.join(netlists, f"{kind}_flat.spice")
    devices = os.path.join(netlists, f"devices_{kind}_{corner}.spice")

    # Write beside and rename, since benches and other runners may be reading these files
    suffix = f".{os.getpid()}.new"
    subprocess.run(
        [sys.executable, os.path.join(HERE, "..", "common", "flatten_devices.py"), reduced, corner,
         flat + suffix, devices + suffix],
        check=True, stdout=subprocess.DEVNULL,
    )
    os.replace(flat + suffix, flat)
    os.replace(devices + suffix, devices)
    return flat, devices


def job(command, log, priority):
    """One bench; with CHAR_SLOTS set, its ngspice runs queue for the shared slots, pulse searches first, since
    their rounds follow one another."""
    start = time.time()
    environment = dict(os.environ, CHAR_PRIORITY=str(priority))
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment)
    return result.returncode, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", default="tt,ss,ff")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "char"))
    parser.add_argument("--jobs", type=int, default=5)
    parser.add_argument("--netlist", choices=("wired", "reduced", "extracted", "drawn"), default="wired")
    parser.add_argument("--period", type=float, help="clock period in ns of every bench, instead of the design's")
    parser.add_argument("--read-slews", default=",".join(str(slew) for slew in CLOCK_SLEWS),
                        help="clock slews of the read benches")
    parser.add_argument("--pulse-slews", default=",".join(str(slew) for slew in PULSE_SLEWS))
    parser.add_argument("--skip-pulse", action="store_true",
                        help="run no pulse width search, and take only the searches that finished before")
    parser.add_argument("--only", choices=("read", "pulse"), help="run one kind of bench and reuse the other's outputs")
    parser.add_argument("--reuse", action="store_true", help="keep bench outputs that exist and run only the rest")
    parser.add_argument("--dry-run", action="store_true", help="print the bench commands and stop")
    arguments = parser.parse_args()

    corners = arguments.corners.split(",")
    for corner in corners:
        try:
            spice.corner(corner)
        except spice.BenchError as error:
            sys.exit(f"read characterization failed: {error}")

    work = os.path.join(arguments.build, "read" if arguments.netlist == "reduced" else f"read_{arguments.netlist}")
    os.makedirs(work, exist_ok=True)
    searches = {"wired": PULSE_SEARCH_WIRED, "reduced": PULSE_SEARCH, "extracted": PULSE_SEARCH_EXTRACTED,
                "drawn": PULSE_SEARCH_DRAWN}[arguments.netlist]
    jobs = []
    for corner in corners:
        flat, devices = prepare(arguments.build, corner, arguments.netlist)
        common = ["--corner", corner, "--netlist", arguments.netlist, "--netlist-file", flat, "--devices", devices, "--work", work]
        if arguments.netlist in ("extracted", "drawn"):
            mapping = "extracted.json" if arguments.netlist == "extracted" else "drawn_map.json"
            common += ["--map", os.path.join(arguments.build, "netlist", mapping)]
        period = arguments.period or PERIODS[arguments.netlist].get(corner)
        suffix = f"-{period:g}ns" if period and period != read_bench.PERIOD else ""
        if period:
            common += ["--period", str(period)]
        for slew in (float(text) for text in arguments.read_slews.split(",")):
            run_id = f"read-{corner}-{slew}{suffix}"
            output = os.path.join(work, f"{run_id}.csv")
            command = [sys.executable, os.path.join(HERE, "read_bench.py"), *common, "--clock-slew", str(slew),
                       "--run", run_id, "--output", output]
            if arguments.netlist == "drawn":
                command += ["--tail", str(TAILS[corner])]
            jobs.append((corner, run_id, command, output))
        for slew in (float(text) for text in arguments.pulse_slews.split(",")):
            for pulse in ("high", "low"):
                run_id = f"pulse-{corner}-{slew}-{pulse}{suffix}"
                output = os.path.join(work, f"{run_id}.csv")
                command = [sys.executable, os.path.join(HERE, "pulse_bench.py"), *common, "--clock-slew", str(slew),
                           "--pulse", pulse, "--run", run_id, "--output", output,
                           "--low", searches[corner, pulse][0], "--high", searches[corner, pulse][1],
                           "--resolution", searches[corner, pulse][2]]
                if len(searches[corner, pulse]) > 3:
                    command += ["--parallel", str(searches[corner, pulse][3])]
                    command += ["--bounds-known"] if searches[corner, pulse][4] else []
                jobs.append((corner, run_id, command, output))

    if arguments.dry_run:
        for _, run_id, command, _ in jobs:
            print(run_id, " ".join(command))
        return

    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        for corner, run_id, command, output in jobs:
            if arguments.only and not run_id.startswith(arguments.only):
                continue
            if arguments.skip_pulse and run_id.startswith("pulse"):
                continue
            if arguments.reuse and os.path.exists(output):
                continue
            if os.path.exists(output):
                os.remove(output)
            priority = 0 if run_id.startswith("pulse") else 1
            futures[pool.submit(job, command, os.path.join(work, f"{run_id}.out"), priority)] = \
                (corner, run_id, command, output)
        with open(os.path.join(work, "runs.csv"), "a", newline="") as record:
            writer = csv.writer(record)
            for future in concurrent.futures.as_completed(futures):
                corner, run_id, command, output = futures[future]
                code, elapsed = future.result()
                writer.writerow([run_id, corner, f"{elapsed:.0f}", code, " ".join(command)])
                record.flush()
                print(f"{run_id}: {'done' if code == 0 else 'FAILED'} in {elapsed:.0f} s", flush=True)
                if code != 0 or not os.path.exists(output):
                    failed.append(run_id)

    missing = [
        run_id for _, run_id, _, output in jobs
        if not os.path.exists(output) and not (arguments.skip_pulse and run_id.startswith("pulse"))
    ]
    if failed or missing:
        sys.exit(f"read characterization failed: {', '.join(sorted(set(failed + missing)))}; no results written")

    for corner in corners:
        rows = []
        for _, run_id, _, output in (j for j in jobs if j[0] == corner):
            if not os.path.exists(output):
                print(f"{corner}: no {run_id} in the results")
                continue
            with open(output) as result:
                rows += list(csv.reader(result))
        stem = "read" if arguments.netlist == "reduced" else f"read_{arguments.netlist}"
        path = os.path.join(ROOT, "char", "results", f"{stem}_{corner}.csv")
        with open(path, "w", newline="") as result:
            result.write("# Generated by char/read/run.py from the read and pulse benches\n")
            writer = csv.writer(result)
            writer.writerow(["corner", "quantity", "pin", "related", "clock_slew_ns", "pin_slew_ns", "load_pf",
                             "value_ns", "netlist", "run"])
            writer.writerows(rows)
        print(f"wrote {path}: {len(rows)} rows")


if __name__ == "__main__":
    main()
