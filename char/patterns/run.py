#!/usr/bin/env python3
"""Run the read pattern bench over corners and periods and write its summary into char/patterns/results."""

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

PERIODS = ("12.5", "20")


def prepare(build, corner, kind, extracted):
    """Netlist with hoisted device models and the models of one corner, in the build folder."""
    netlists = os.path.join(build, "netlist")
    os.makedirs(netlists, exist_ok=True)
    if kind == "wired":
        source = os.path.join(netlists, "wired.spice")
        if not os.path.exists(source):
            subprocess.run([sys.executable, os.path.join(HERE, "..", "common", "reduce_netlist.py"), "--wired",
                            spice.KIT_NETLIST, source], check=True)
        hoist = os.path.join(HERE, "..", "common", "flatten_devices.py")
    else:
        source = extracted
        # The extracted transistors keep their own drain and source geometry
        hoist = os.path.join(HERE, "..", "common", "hoist_models.py")
        for path in (source, os.path.splitext(source)[0] + ".json", hoist):
            if not os.path.exists(path):
                sys.exit(f"pattern runs failed: no {path}")
    flat = os.path.join(netlists, f"{kind}_patterns_flat.spice")
    devices = os.path.join(netlists, f"devices_{kind}_patterns_{corner}.spice")

    # Write beside and rename, since other benches may be reading these files
    suffix = f".{os.getpid()}.new"
    subprocess.run(
        [sys.executable, hoist, source, corner,
         flat + suffix, devices + suffix],
        check=True, stdout=subprocess.DEVNULL,
    )
    os.replace(flat + suffix, flat)
    os.replace(devices + suffix, devices)
    return flat, devices


def job(command, log):
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    return result.returncode, time.time() - start


def summarize(paths):
    """Worst figures of every port, pattern and data change of each run."""
    groups = {}
    for path in paths:
        with open(path) as detail:
            for row in csv.DictReader(detail):
                key = (row["netlist"], row["corner"], row["period_ns"], row["port"], row["pattern"], row["change"])
                groups.setdefault(key, []).append(row)
    summary = []
    for key, rows in sorted(groups.items()):
        settles = [float(row["settle_margin_ns"]) for row in rows if row["settle_margin_ns"]]
        enables = [float(row["s_en_after_fall_ns"]) for row in rows if row["s_en_after_fall_ns"]]

        # Sense amplifier input split when s_en rises, positive the way the bit should resolve
        splits = [(float(row["bl_out_at_s_en_v"]) - float(row["br_out_at_s_en_v"])) * (1 if row["expected"] == "1" else -1)
                  for row in rows if row.get("bl_out_at_s_en_v")]
        summary.append([
            *key,
            len({row["cycle"] for row in rows}),
            len(rows),
            sum(1 for row in rows if row["pass"] == "0"),
            f"{min(float(row['margin_v']) for row in rows):.4f}",
            f"{min(settles):.4f}" if settles else "",
            f"{min(splits):.4f}" if splits else "",
            f"{max(enables):.4f}" if enables else "",
            len({row["cycle"] for row in rows if not row["s_en_after_fall_ns"]}),
            rows[0]["run"],
        ])
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", default="ss,tt,ff")
    parser.add_argument("--periods", default=",".join(PERIODS))
    parser.add_argument("--runs", help="corner:period pairs to run, in place of every corner at every period")
    parser.add_argument("--pattern", choices=("patterns", "idle"), default="patterns")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "char"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--netlist", choices=("wired", "extracted"), default="wired")
    parser.add_argument("--extracted", default=os.path.join(ROOT, "build", "char", "netlist", "extracted.sp"),
                        help="extracted netlist of the macro")
    parser.add_argument("--reuse", action="store_true", help="keep bench outputs that exist and run only the rest")
    parser.add_argument("--dry-run", action="store_true", help="print the bench commands and stop")
    parser.add_argument("--collect", action="store_true", help="run nothing and summarize the bench outputs that exist")
    arguments = parser.parse_args()

    if arguments.runs:
        pairs = [tuple(pair.split(":")) for pair in arguments.runs.split(",")]
        if any(len(pair) != 2 for pair in pairs):
            sys.exit(f"pattern runs failed: --runs {arguments.runs}, expected corner:period pairs")
    else:
        pairs = [(corner, period) for corner in arguments.corners.split(",") for period in arguments.periods.split(",")]
    corners = list(dict.fromkeys(corner for corner, _ in pairs))
    for corner in corners:
        try:
            spice.corner(corner)
        except spice.BenchError as error:
            sys.exit(f"pattern runs failed: {error}")

    work = os.path.join(arguments.build, "patterns")
    os.makedirs(work, exist_ok=True)
    jobs = []
    for corner in corners:
        if arguments.dry_run or arguments.collect:
            flat, devices = "NETLIST", "DEVICES"
        else:
            flat, devices = prepare(arguments.build, corner, arguments.netlist, arguments.extracted)
        for period in [period for name, period in pairs if name == corner]:
            run_id = f"{arguments.pattern}-{arguments.netlist}-{corner}-{period}"
            output = os.path.join(work, f"{run_id}.csv")
            command = [sys.executable, os.path.join(HERE, "pattern_bench.py"), "--corner", corner, "--period", period,
                       "--netlist", arguments.netlist, "--netlist-file", flat, "--devices", devices,
                       "--pattern", arguments.pattern, "--run", run_id, "--work", work, "--output", output]
            if arguments.netlist == "extracted":
                command += ["--nodes", os.path.splitext(arguments.extracted)[0] + ".json"]
            jobs.append((run_id, command, output))

    if arguments.dry_run:
        for run_id, command, _ in jobs:
            print(run_id, " ".join(command))
        return

    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        for run_id, command, output in jobs:
            if arguments.collect or arguments.reuse and os.path.exists(output):
                continue
            if os.path.exists(output):
                os.remove(output)
            futures[pool.submit(job, command, os.path.join(work, f"{run_id}.out"))] = (run_id, command, output)
        with open(os.path.join(work, "runs.csv"), "a", newline="") as record:
            writer = csv.writer(record)
            for future in concurrent.futures.as_completed(futures):
                run_id, command, output = futures[future]
                code, elapsed = future.result()
                writer.writerow([run_id, f"{elapsed:.0f}", code, " ".join(command)])
                record.flush()
                print(f"{run_id}: {'done' if code == 0 else 'FAILED'} in {elapsed:.0f} s", flush=True)
                if code != 0 or not os.path.exists(output):
                    failed.append(run_id)

    missing = [run_id for run_id, _, output in jobs if not os.path.exists(output)]
    if arguments.collect:
        for run_id in missing:
            print(f"{run_id}: no bench output, left out of the summary")
        jobs = [job for job in jobs if job[0] not in missing]
        missing = []
    if failed or missing or not jobs:
        sys.exit(f"pattern runs failed: {', '.join(sorted(set(failed + missing)))}; no results written")

    suffix = "" if arguments.pattern == "patterns" else f"_{arguments.pattern}"
    path = os.path.join(HERE, "results", f"patterns_{arguments.netlist}{suffix}.csv")
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w", newline="") as result:
        if arguments.pattern == "patterns":
            result.write("# Generated by char/patterns/run.py from the pattern bench's per-bit results\n")
        else:
            result.write(f"# Generated by char/patterns/run.py --pattern {arguments.pattern} from the pattern bench's "
                         "per-bit results\n")
        writer = csv.writer(result)
        writer.writerow(["netlist", "corner", "period_ns", "port", "pattern", "change", "reads", "bits", "failed",
                         "worst_margin_v", "worst_settle_margin_ns", "worst_split_v", "latest_s_en_ns", "reads_without_s_en", "run"])
        writer.writerows(summarize([output for _, _, output in jobs]))
    print(f"wrote {path}")


if __name__ == "__main__":
    main()
