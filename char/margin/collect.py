#!/usr/bin/env python3
"""Collect the margin cases' searches and figures into char/results/margin_ss.csv and sum the margin."""

import argparse
import csv
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))

# The cell's own on-chip variation, the least margin on the macro's figures
BASE_MARGIN = 0.05

ITEMS = {
    "base": "extracted netlist as committed",
    "base_30ns": "extracted netlist as committed, 30 ns period",
    "supply_30ns": "1 supply resistance, 30 ns period",
    "supply_25ns": "1 supply resistance, 25 ns period",
    "supply_bodies_on_network": "1 supply resistance, bodies on the supply nets",
    "wordline_poly": "2 word line poly and contacts",
    "coupling": "3 coupling between bit lines",
}
# Cases whose effect goes into the sum. The supply case's reads outlast a 12.5 ns low phase, so its searches run
# at a 30 ns period, and its effect is taken against the committed netlist's search at 30 ns where there is one.
SUMMED = ("supply_30ns", "wordline_poly", "coupling")
SEARCH = ("python3 char/margin/search.py --case {case} --pulse {pulse} --netlist-file {netlist}_flat.spice "
          "--devices devices_{netlist}_ss.spice --map {netlist_map}.json --slots SLOTS --jobs 4{options}")
OPTIONS = {
    "base": (" --known WIDTH:right,WIDTH:wrong (the committed trials)", "extracted", "extracted"),
    "supply_30ns": (" --period 30 --parallel 4 (low) or 2 (high) --bracket START,START --step 0.5", "supply",
                    "supply_map"),
}


def trials(path):
    runs = []
    results = {}
    failures = []
    with open(path) as source:
        for row in csv.reader(source):
            case, pulse, width, outcome, elapsed, deck = row
            if outcome == "result":
                results[case, pulse] = (float(width), float(elapsed))
            elif outcome == "failed":
                failures.append((case, pulse, deck))
            else:
                runs.append((case, pulse, float(width), outcome, int(elapsed), deck))
    return runs, results, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "char", "margin"))
    parser.add_argument("--output", default=os.path.join(ROOT, "char", "results", "margin_ss.csv"))
    arguments = parser.parse_args()
    build = arguments.build

    runs, results, failures = trials(os.path.join(build, "trials.csv"))

    # A search stopped before its resolution keeps the bracket that its finished trials give
    stopped = set()
    for case, pulse in {(run[0], run[1]) for run in runs} - set(results):
        passed = [run[2] for run in runs if run[:2] == (case, pulse) and run[3] == "right"]
        failed = [run[2] for run in runs if run[:2] == (case, pulse) and run[3] == "wrong"]
        if passed and [width for width in failed if width < min(passed)]:
            results[case, pulse] = (min(passed), max(width for width in failed if width < min(passed)))
            stopped.add((case, pulse))
    rows = []
    for case, pulse, width, outcome, elapsed, deck in sorted(runs, key=lambda run: (run[0], run[1], run[2])):
        rows.append([case, ITEMS.get(case, case), f"{pulse} phase trial at {width:.4f} ns", outcome, "", elapsed,
                     deck])
    for case, pulse, deck in failures:
        rows.append([case, ITEMS.get(case, case), f"{pulse} phase search", "failed", "", "", deck])

    # Each search's bracket, and its effect against the committed netlist's refined bracket
    effects = {}
    for pulse in ("low", "high"):
        if ("base", pulse) not in results:
            sys.exit(f"margin collect failed: no refined {pulse} phase search on the committed netlist")
        base_pass, base_fail = results["base", pulse]
        for case in ITEMS:
            if (case, pulse) not in results:
                if case in SUMMED:
                    rows.append([case, ITEMS[case], f"min_pulse_{pulse}", "missing", "ns", "", ""])
                continue
            passing, failing = results[case, pulse]
            elapsed = sum(run[4] for run in runs if run[0] == case and run[1] == pulse)
            options, netlist, netlist_map = OPTIONS.get(case, ("", case, "extracted"))
            command = SEARCH.format(case=case.replace("_30ns", ""), pulse=pulse, netlist=netlist,
                                    netlist_map=netlist_map, options=options)
            if (case, pulse) in stopped:
                command += " (stopped before 0.05 ns)"
            rows.append([case, ITEMS[case], f"min_pulse_{pulse} passes", f"{passing:.4f}", "ns", elapsed, command])
            rows.append([case, ITEMS[case], f"min_pulse_{pulse} fails", f"{failing:.4f}", "ns", "", command])
            if not case.startswith("base"):
                reference = "base_30ns" if case.endswith("_30ns") and ("base_30ns", pulse) in results else "base"
                base_pass, base_fail = results[reference, pulse]
                effect = passing - base_pass
                effects[case, pulse] = effect
                rows.append([case, ITEMS[case], f"min_pulse_{pulse} effect", f"{effect:+.4f}", "ns", "",
                             f"passing width less {base_pass:.4f} ({reference}), bracket {passing - failing:.4f} and "
                             f"{base_pass - base_fail:.4f} wide"])
                rows.append([case, ITEMS[case], f"min_pulse_{pulse} effect fraction", f"{effect / base_pass:+.4f}",
                             "", "", f"of {base_pass:.4f} ns"])

    # The margin per phase: the cells' 5% and every case that lengthens the phase, as a fraction of it
    for pulse in ("low", "high"):
        base_pass = results["base", pulse][0]
        parts = [max(effects.get((case, pulse), 0.0), 0.0) / base_pass for case in SUMMED]
        complete = all((case, pulse) in effects for case in SUMMED)
        margin = BASE_MARGIN + sum(parts)
        rows.append(["sum", "margin", f"margin on min_pulse_{pulse}", f"{margin:.4f}" if complete else "incomplete",
                     "", "", "0.05 + " + " + ".join(f"{part:.4f}" for part in parts) + " (supply, word line, coupling)"])

    # Figures that the cases rest on
    resistance = os.path.join(build, "supply_resistance", "resistance.csv")
    if os.path.exists(resistance):
        with open(resistance) as source:
            for row in csv.DictReader(source):
                rows.append(["supply", "1 supply resistance", f"resistance to {row['region']}, {row['supply']}",
                             f"{row['least_ohm']} to {row['most_ohm']}", "ohm", "",
                             f"median {row['median_ohm']} over {row['nodes']} nodes, char/margin/supply_resistance.py"])
    else:
        rows.append(["supply", "1 supply resistance", "resistance to the regions", "missing", "ohm", "", ""])
    coupling = os.path.join(build, "coupling.json")
    if os.path.exists(coupling):
        with open(coupling) as source:
            strips = json.load(source)
        for strip, figures in strips.items():
            for line, figure in sorted(figures.items()):
                total = sum(figure.get(key, 0) for key in ("ground", "bit_lines", "word_lines", "cell_nodes"))
                partner = next(iter(figure["neighbours"].items()), ("", 0))
                rows.append(["coupling", "3 and 4, line figures", f"{strip} {line} port {figure['port']}",
                             f"{total:.1f}", "fF", "",
                             f"ground {figure.get('ground', 0):.2f}, bit lines {figure.get('bit_lines', 0):.2f} "
                             f"(most {partner[1]:.2f} to {partner[0]}), word lines {figure.get('word_lines', 0):.2f}, "
                             f"cell nodes {figure.get('cell_nodes', 0):.2f}"])
    strip = os.path.join(build, "strip_port1.out")
    if os.path.exists(strip):
        with open(strip) as source:
            text = source.read()
        times = {name: value for name, value in re.findall(r"^(strip|ladder): .*?(\d+) s$", text, re.MULTILINE)}
        for split, strip_ns, ladder_ns in re.findall(r"^\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+\S+%$", text, re.MULTILINE):
            rows.append(["strip", "5 port 1 lines against the column strip", f"port 1 split {split} mV, strip",
                         strip_ns, "ns", times.get("strip", ""), "char/margin/strip_port1.py, tt"])
            rows.append(["strip", "5 port 1 lines against the column strip", f"port 1 split {split} mV, ladder",
                         ladder_ns, "ns", times.get("ladder", ""), "char/margin/strip_port1.py, tt"])

    with open(arguments.output, "w", newline="") as output:
        output.write("# Generated by char/margin/collect.py from the margin searches and figures in the build folder\n")
        writer = csv.writer(output)
        writer.writerow(["case", "item", "quantity", "value", "unit", "run_time_s", "source"])
        writer.writerows(rows)
    print(f"wrote {arguments.output}: {len(rows)} rows")


if __name__ == "__main__":
    main()
