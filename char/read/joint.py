#!/usr/bin/env python3
"""Run the joint phase searches and the scaled-period checks of the SRAM at ss on the extracted netlist."""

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
import pulse_bench  # noqa: E402
import read_bench  # noqa: E402

CORNER = "ss"
CLOCK_SLEW = "0.155"
PERIOD = 12.5
RESOLUTION = "0.05"

# Both phases shortened at once: the design's period over 1.05 and 1.10, with the high phases to try
SCALED = [("11.905", high) for high in ("2.9", "3.0", "3.1", "3.2", "3.3")]
SCALED_WIDE = [("11.364", high) for high in ("2.9", "3.1", "3.3")]

# Low phases at which the high phase is searched, and the reverse. The passing bound is the rest of the design's
# period, so the first trial of each search says whether that split reads right at 80 MHz.
HIGH_SEARCH_LOWS = ("8.4", "8.6", "8.8", "9.0", "9.3")
HIGH_SEARCH_FAILING = "2.7"
LOW_SEARCH_HIGHS = ("3.0", "3.2", "3.5")
LOW_SEARCH_FAILING = "8.0"

# Where a search's first trial, the split of the design's period, reads wrong, a wider search takes that split as
# its failing bound and these as its passing bound
WIDE_HIGH_PASSING = "6.5"
WIDE_LOW_PASSING = "12.5"

# Splits of 12.5 ns between the searches' first trials at high phases 3.0 and 3.2 ns, near the corner of the
# joint boundary that the wider searches found
SPLITS = ("3.05", "3.1", "3.15")

# The read bench with every cycle at the split nearest 12.5 ns that the searches found right, and at longer high
# phases. The bench asks each 0 to stay low from its falling edge on, while at ss a 1 takes about 8 ns after the
# rising edge to leave dout, so only the longest of these high phases can pass.
READ_SPLITS = (("3.2", "9.4"), ("6.5", "10.5"), ("9.0", "10.5"))
TABLE = ["corner", "quantity", "pin", "related", "clock_slew_ns", "pin_slew_ns", "load_pf", "value_ns", "netlist",
         "run"]


def prepare(build, extracted):
    """The extracted netlist on top-level copies of the ss models, in the build folder."""
    netlists = os.path.join(build, "netlist")
    os.makedirs(netlists, exist_ok=True)
    mapping = os.path.splitext(extracted)[0] + ".json"
    for path in (extracted, mapping):
        if not os.path.exists(path):
            sys.exit(f"joint runs failed: no {path}")
    flat = os.path.join(netlists, "extracted_joint_flat.spice")
    devices = os.path.join(netlists, f"devices_extracted_joint_{CORNER}.spice")
    suffix = f".{os.getpid()}.new"
    subprocess.run(
        [sys.executable, os.path.join(HERE, "..", "common", "hoist_models.py"), extracted, CORNER,
         flat + suffix, devices + suffix],
        check=True, stdout=subprocess.DEVNULL,
    )
    os.replace(flat + suffix, flat)
    os.replace(devices + suffix, devices)
    return flat, devices, mapping


def jobs_of(flat, devices, mapping, work):
    common = ["--corner", CORNER, "--clock-slew", CLOCK_SLEW, "--netlist", "extracted", "--netlist-file", flat,
              "--devices", devices, "--map", mapping, "--work", work]
    bench = [sys.executable, os.path.join(HERE, "pulse_bench.py")]
    jobs = []

    def scaled(period, high, label="scaled"):
        low = f"{float(period) - float(high):.3f}"
        run_id = f"{label}-{period}-high{high}"
        return run_id, bench + common + ["--high-phase", high, "--low-phase", low, "--run", run_id]

    def high_search(low):
        run_id = f"joint-high-low{low}"
        return run_id, bench + common + ["--pulse", "high", "--low-phase", low, "--low", HIGH_SEARCH_FAILING,
                                         "--high", f"{PERIOD - float(low):.2f}", "--resolution", RESOLUTION,
                                         "--run", run_id]

    def low_search(high):
        run_id = f"joint-low-high{high}"
        return run_id, bench + common + ["--pulse", "low", "--high-phase", high, "--low", LOW_SEARCH_FAILING,
                                         "--high", f"{PERIOD - float(high):.2f}", "--resolution", RESOLUTION,
                                         "--run", run_id]

    def wide_high_search(low):
        run_id = f"joint-high-low{low}-wide"
        return run_id, bench + common + ["--pulse", "high", "--low-phase", low, "--low", f"{PERIOD - float(low):.2f}",
                                         "--high", WIDE_HIGH_PASSING, "--resolution", RESOLUTION, "--run", run_id]

    def wide_low_search(high):
        run_id = f"joint-low-high{high}-wide"
        return run_id, bench + common + ["--pulse", "low", "--high-phase", high,
                                         "--low", f"{PERIOD - float(high):.2f}", "--high", WIDE_LOW_PASSING,
                                         "--resolution", RESOLUTION, "--run", run_id]

    # The scaled checks alone decide whether any split reads with 5% on both phases, so they go first
    jobs += [scaled(period, high) for period, high in SCALED]
    jobs += [high_search(low) for low in HIGH_SEARCH_LOWS]
    jobs += [scaled(period, high) for period, high in SCALED_WIDE]
    jobs += [low_search(high) for high in LOW_SEARCH_HIGHS]
    jobs += [wide_high_search(low) for low in HIGH_SEARCH_LOWS]
    jobs += [wide_low_search(high) for high in LOW_SEARCH_HIGHS]
    for high in SPLITS:
        jobs.append(scaled(f"{PERIOD:g}", high, "split"))
    for high, low in READ_SPLITS:
        run_id = f"read-split-high{high}-low{low}"
        jobs.append((run_id, [sys.executable, os.path.join(HERE, "read_bench.py")] + common + [
            "--high-phase", high, "--low-phase", low, "--run", run_id]))
    return [(run_id, command + ["--output", os.path.join(work, f"{run_id}.csv")], os.path.join(work, f"{run_id}.csv"))
            for run_id, command in jobs]


def job(command, log):
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode, time.time() - start


def short(command, build):
    """Command with the repository and the build folder written as relative paths, for the record."""
    text = " ".join(["python3"] + command[1:])
    return text.replace(os.path.join(build, ""), "$(BUILD)/char/").replace(os.path.join(ROOT, ""), "")


def diagnose(row, work, mapping):
    """Wrong bits of each port by the joint rule, and the rises of each port's sense enable in the last measured
    read's low phase, from a trial's waveform."""
    high, low = float(row["high_ns"]), float(row["low_ns"])
    waves_path = os.path.join(work, f"{row['run']}_extracted_{float(CLOCK_SLEW)}_high{high:.4f}_low{low:.4f}.dat")
    if not os.path.exists(waves_path):
        return {}
    netlist = read_bench.Netlist("extracted", mapping)
    warmup = read_bench.WARMUP
    rises, falls = read_bench.edges(high + low, warmup, high)
    _, _, _, wrong = pulse_bench.every_read_right(waves_path, CORNER, rises, falls, (high + low) / 2, netlist, warmup)
    times, waves = spice.read_waves(waves_path)
    vdd = spice.corner(CORNER)["vdd"]
    found = {f"wrong_port{port}": wrong[port] for port in (0, 1)}
    fall = falls[warmup + 1]
    for port in (0, 1):
        trace = waves[f"v({netlist.probes[f's_en{port}']})".lower()]
        enables = []
        for index in range(1, len(times)):
            if fall <= times[index] <= fall + high + low and trace[index - 1] < vdd / 2 <= trace[index]:
                enables.append(f"{times[index] - fall:.2f}")
        found[f"s_en{port}_rises_ns"] = " ".join(enables)
    return found


DIAGNOSIS = ["wrong_port0", "wrong_port1", "s_en0_rises_ns", "s_en1_rises_ns"]


def read_split(run_id, command, output, status, work, build, figures):
    """Record row of the read bench at one split; its figures go to a table of their own."""
    high = command[command.index("--high-phase") + 1]
    low = command[command.index("--low-phase") + 1]
    row = {"run": run_id, "step": "read", "corner": CORNER, "netlist": "extracted", "clock_slew_ns": CLOCK_SLEW,
           "high_ns": high, "low_ns": low, "period_ns": f"{float(high) + float(low):.4f}",
           "run_time_s": status.get("elapsed", ""), "command": short(command, build)}
    if not os.path.exists(output):
        log = os.path.join(work, f"{run_id}.out")
        last = ""
        if os.path.exists(log):
            with open(log) as text:
                lines = [line.strip() for line in text if line.strip()]
            last = lines[-1] if lines else ""
        row["outcome"] = f"error: {last}" if status else "not run"
        return row
    with open(output) as result:
        found = list(csv.reader(result))
    figures.extend(found)
    row["outcome"] = f"right, {len(found)} figures"
    return row


def collect(jobs, work, build, path, mapping):
    rows = []
    figures = []
    for run_id, command, output in jobs:
        finished = os.path.exists(output)
        status = {}
        record = os.path.join(work, "runs.csv")
        if os.path.exists(record):
            with open(record) as runs:
                for row in csv.reader(runs):
                    if row and row[0] == run_id:
                        status = {"code": row[2], "elapsed": row[1]}
        if run_id.startswith("read-"):
            rows.append(read_split(run_id, command, output, status, work, build, figures))
            continue
        searched = "high" if "--pulse" in command and command[command.index("--pulse") + 1] == "high" else (
            "low" if "--pulse" in command else "")
        if finished:
            with open(output) as result:
                trials = list(csv.DictReader(result))
            if not trials or list(trials[0]) != pulse_bench.JOINT_FIELDS:
                sys.exit(f"joint runs failed: {output} is not a joint result")
            for row in trials:
                row["command"] = short(command, build) if row["step"] != "trial" else ""
                if row["step"] == "trial":
                    row.update(diagnose(row, work, mapping))
                rows.append(row)
            if trials[-1]["step"] == "trial" and searched:
                sys.exit(f"joint runs failed: {output} has trials but no search row")
            if not searched and trials[-1]["step"] == "trial":
                trials[-1]["command"] = short(command, build)
            continue

        # A run that left no result is listed with the last line of its log
        log = os.path.join(work, f"{run_id}.out")
        last = ""
        if os.path.exists(log):
            with open(log) as text:
                lines = [line.strip() for line in text if line.strip()]
            last = lines[-1] if lines else ""
        outcome = f"error: {last}" if status.get("code", "0") != "0" else "not run"
        rows.append({"run": run_id, "step": "search" if searched else "check", "corner": CORNER,
                     "netlist": "extracted", "clock_slew_ns": CLOCK_SLEW, "searched": searched, "outcome": outcome,
                     "run_time_s": status.get("elapsed", ""), "command": short(command, build)})

    fields = pulse_bench.JOINT_FIELDS + DIAGNOSIS + ["command"]
    with open(path, "w", newline="") as result:
        result.write("# Generated by char/read/joint.py from the pulse bench's joint trials\n")
        writer = csv.DictWriter(result, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({field: row.get(field, "") for field in fields})
    print(f"wrote {path}: {len(rows)} rows")

    if figures:
        table = os.path.join(os.path.dirname(path), f"read_joint_split_{CORNER}.csv")
        with open(table, "w", newline="") as result:
            result.write("# Generated by char/read/joint.py from the read bench with every cycle at one split "
                         "(run ids name the phases)\n")
            writer = csv.writer(result)
            writer.writerow(TABLE)
            writer.writerows(figures)
        print(f"wrote {table}: {len(figures)} rows")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "char"))
    parser.add_argument("--extracted", default=os.path.join(ROOT, "build", "char", "netlist", "extracted.sp"),
                        help="extracted netlist of the macro, with its node map beside it")
    parser.add_argument("--jobs", type=int, default=7)
    parser.add_argument("--only", help="comma-separated run ids to run, in place of all")
    parser.add_argument("--reuse", action="store_true", help="keep bench outputs that exist and run only the rest")
    parser.add_argument("--dry-run", action="store_true", help="print the bench commands and stop")
    parser.add_argument("--collect", action="store_true", help="run nothing and write the results of the runs so far")
    parser.add_argument("--output", default=os.path.join(ROOT, "char", "results", f"read_joint_{CORNER}.csv"))
    arguments = parser.parse_args()

    work = os.path.join(arguments.build, "joint")
    os.makedirs(work, exist_ok=True)
    if arguments.dry_run or arguments.collect:
        flat, devices, mapping = ("NETLIST", "DEVICES", "MAP")
    else:
        flat, devices, mapping = prepare(arguments.build, arguments.extracted)
    jobs = jobs_of(flat, devices, mapping, work)
    if arguments.only:
        wanted = arguments.only.split(",")
        unknown = set(wanted) - {run_id for run_id, _, _ in jobs}
        if unknown:
            sys.exit(f"joint runs failed: no run {', '.join(sorted(unknown))}")
        selected = [entry for entry in jobs if entry[0] in wanted]
    else:
        selected = jobs

    if arguments.dry_run:
        for run_id, command, _ in selected:
            print(run_id, " ".join(command))
        return

    if not arguments.collect:
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {}
            for run_id, command, output in selected:
                if arguments.reuse and os.path.exists(output):
                    continue
                if os.path.exists(output):
                    os.remove(output)
                futures[pool.submit(job, command, os.path.join(work, f"{run_id}.out"))] = run_id
            with open(os.path.join(work, "runs.csv"), "a", newline="") as record:
                writer = csv.writer(record)
                for future in concurrent.futures.as_completed(futures):
                    run_id = futures[future]
                    code, elapsed = future.result()
                    writer.writerow([run_id, f"{elapsed:.0f}", code])
                    record.flush()
                    print(f"{run_id}: {'done' if code == 0 else 'FAILED'} in {elapsed:.0f} s", flush=True)

    # The collected commands name the build folder's netlist, whatever this invocation prepared
    if arguments.collect:
        jobs = jobs_of(os.path.join(arguments.build, "netlist", "extracted_joint_flat.spice"),
                       os.path.join(arguments.build, "netlist", f"devices_extracted_joint_{CORNER}.spice"),
                       os.path.splitext(arguments.extracted)[0] + ".json", work)
    collect(jobs, work, arguments.build, arguments.output, os.path.splitext(arguments.extracted)[0] + ".json")


if __name__ == "__main__":
    main()
