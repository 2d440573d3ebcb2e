#!/usr/bin/env python3
"""Savings of candidates B and C from run U1's attribution at the measured duty"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from power_report import SRAM_CELL, Design, ReportError, classify, read_instances, read_liberty  # noqa: E402


def base_name(name):
    return re.sub(r"(\[\d+\])?\$_.*$", "", name)


def has_enable(name):
    return re.search(r"\$_S?DFFE_", name) is not None


def read_table(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL leaf shares: cannot read {path}: {error.strerror}")
    if len(lines) < 2:
        sys.exit(f"FAIL leaf shares: {path} holds no row")
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def duty_columns(row):
    return [float(row[key]) for key in row if key.startswith("duty ")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--instances", action="append", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--valid", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    runs = len(args.instances)

    try:
        liberty = read_liberty(args.cell_lib)
        liberty[SRAM_CELL] = read_liberty(args.sram_lib)[SRAM_CELL]
        design = Design(args.netlist, liberty)
        category = classify(design, ["clk", "pclk"])
        powers = [read_instances(path) for path in args.instances]
    except ReportError as error:
        sys.exit(f"FAIL leaf shares: {error}")

    # Duty by register name
    # B takes each register group's duty from the duty table, and a register whose duty was not read takes the
    # mean of those that were, weighted by registers. Registers of C take the duty of their pipeline's valid bit.
    duty_b = {}
    for row in read_table(args.gates):
        if row["clock"] not in ("clk", "pclk"):
            continue
        duties = duty_columns(row)
        for entry in row["groups"].split():
            name, count = entry.rsplit(":", 1)
            total = duty_b.setdefault(name, [0, [0.0] * runs])
            total[0] += int(count)
            total[1] = [value + int(count) * duty for value, duty in zip(total[1], duties)]
    read_count = sum(count for count, _ in duty_b.values())
    duty_b_mean = [sum(values[index] for _, values in duty_b.values()) / read_count for index in range(runs)]
    duty_b = {name: [value / count for value in values] for name, (count, values) in duty_b.items()}
    duty_c = {}
    for row in read_table(args.valid):
        for name in row["registers"].split():
            duty_c[name] = duty_columns(row)
    if any(len(values) != runs for values in list(duty_b.values()) + list(duty_c.values())):
        sys.exit("FAIL leaf shares: the duty tables and the instance tables name different numbers of runs")

    # Class of every register
    classes = {}
    found_c = set()
    for name, entry in category.items():
        if entry[0] != "register":
            continue
        if entry[2] != "ungated":
            classes[name] = entry[2]
        elif has_enable(name):
            classes[name] = "B" if base_name(name) in duty_b else "B, duty not read"
        elif base_name(name) in duty_c:
            classes[name] = "C"
            found_c.add(base_name(name))
        else:
            classes[name] = "other ungated"
    missing = sorted(set(duty_c) - found_c)
    if missing:
        sys.exit(f"FAIL leaf shares: pipeline register {missing[0]} is not in the netlist")

    def power_mw(name, index):
        if name not in powers[index]:
            sys.exit(f"FAIL leaf shares: {name} is not in {args.instances[index]}")
        return powers[index][name][1][3] * 1e3

    # Registers by class
    registers = collections.defaultdict(lambda: [0, [0.0] * runs, [0.0] * runs])
    for name, kind in classes.items():
        duty = duty_b.get(base_name(name)) if kind == "B" else duty_c.get(base_name(name)) if kind == "C" else \
            duty_b_mean if kind == "B, duty not read" else None
        registers[kind][0] += 1
        for index in range(runs):
            value = power_mw(name, index)
            registers[kind][1][index] += value
            if duty:
                registers[kind][2][index] += value * (1.0 - duty[index])

    # Leaf drivers by the classes of their sinks
    # A leaf counts towards B or C only where every sink belongs to it. A leaf that also drives other registers, an
    # SRAM clock pin, a clock gate or another buffer keeps its edges whatever gates are added.
    leaves = collections.defaultdict(lambda: [0, 0, [0.0] * runs, [0.0] * runs])
    for name, entry in category.items():
        if entry[0] != "clock" or entry[1] == "gate":
            continue
        sinks = [sink for net in design.output_nets(name) for sink, _ in design.sinks.get(net, [])]
        if not sinks:
            continue
        kinds = set()
        for sink in sinks:
            if sink in classes:
                kinds.add(classes[sink])
            elif category[sink][0] == "sram":
                kinds.add("SRAM")
            else:
                kinds.add("clock tree")
        if kinds == {"clock tree"}:
            continue
        key = " and ".join(sorted(kinds))
        leaves[key][0] += 1
        leaves[key][1] += len(sinks)
        duties = [duty_b.get(base_name(sink)) if classes.get(sink) == "B" else duty_c.get(base_name(sink))
                  if classes.get(sink) == "C" else duty_b_mean for sink in sinks]
        for index in range(runs):
            value = power_mw(name, index)
            leaves[key][2][index] += value
            if kinds in ({"B"}, {"C"}, {"B, duty not read"}, {"B", "B, duty not read"}):
                mean = sum(duty[index] for duty in duties) / len(duties)
                leaves[key][3][index] += value * (1.0 - mean)

    with open(args.out, "w", encoding="utf-8") as out:
        header = "\t".join(f"run {index + 1} mW" for index in range(runs))
        saving = "\t".join(f"run {index + 1} saving mW" for index in range(runs))
        out.write(f"what\tclass\tcount\tsinks\t{header}\t{saving}\n")
        for kind, (count, values, savings) in sorted(registers.items()):
            out.write(f"registers\t{kind}\t{count}\t-\t" + "\t".join(f"{value:.3f}" for value in values) + "\t"
                      + "\t".join(f"{value:.3f}" for value in savings) + "\n")
        for kind, (count, sinks, values, savings) in sorted(leaves.items()):
            out.write(f"leaf drivers\t{kind}\t{count}\t{sinks}\t" + "\t".join(f"{value:.3f}" for value in values)
                      + "\t" + "\t".join(f"{value:.3f}" for value in savings) + "\n")
    print(f"leaf shares: {len(classes)} registers in {len(registers)} classes, {sum(v[0] for v in leaves.values())} "
          f"leaf drivers in {len(leaves)} sink sets, written to {args.out}")


if __name__ == "__main__":
    main()
