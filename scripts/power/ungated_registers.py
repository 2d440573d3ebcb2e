#!/usr/bin/env python3
"""Ungated registers of a final netlist by unit and register name, with their power in one or more runs, and
whether synthesis found a load enable for each (its cell name ends in $_DFFE_ or $_SDFFE_), which a clock gate
could take over without a change to the RTL.
Usage: ungated_registers.py NETLIST CELL_LIB KIT_SRAM_LIB NAME=INSTANCES.TSV ..."""

import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from power_report import (  # noqa: E402
    SRAM_CELL, Design, ReportError, classify, read_instances, read_liberty)


def base_name(name):
    return re.sub(r"(\[\d+\])?\$_.*$", "", name)


def has_enable(name):
    return re.search(r"\$_S?DFFE_", name) is not None


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    netlist, cell_lib, sram_lib = sys.argv[1:4]
    runs = [entry.split("=", 1) for entry in sys.argv[4:]]
    try:
        liberty = read_liberty(cell_lib)
        liberty[SRAM_CELL] = read_liberty(sram_lib)[SRAM_CELL]
        design = Design(netlist, liberty)
        category = classify(design, ["clk", "pclk"])
        powers = [read_instances(path) for _, path in runs]
    except ReportError as error:
        sys.exit(f"FAIL ungated registers: {error}")

    groups = collections.defaultdict(lambda: [0, 0, [0.0] * len(runs)])
    for name, entry in category.items():
        if entry[0] != "register" or entry[2] != "ungated":
            continue
        key = (entry[1], base_name(name), has_enable(name))
        groups[key][0] += 1
        groups[key][1] += 1
        for index, power in enumerate(powers):
            if name not in power:
                sys.exit(f"FAIL ungated registers: {name} is not in run {runs[index][0]}")
            groups[key][2][index] += power[name][1][3] * 1e3
    if not groups:
        sys.exit("FAIL ungated registers: none found")

    # Leaf drivers of the clock tree: their power shared among their register sinks
    leaves = collections.defaultdict(lambda: [0, [0.0] * len(runs)])
    for name, entry in category.items():
        if entry[0] != "clock" or entry[1] == "gate":
            continue
        sinks = [sink for net in design.output_nets(name) for sink, _ in design.sinks.get(net, [])]
        registers = [sink for sink in sinks if category[sink][0] == "register"]
        if not registers or len(registers) != len(sinks):
            continue
        for sink in registers:
            kind = category[sink][2] + (" with enable" if category[sink][2] == "ungated" and has_enable(sink) else "")
            leaves[kind][0] += 1
            for index, power in enumerate(powers):
                leaves[kind][1][index] += power[name][1][3] * 1e3 / len(registers)
    for kind, (count, values) in sorted(leaves.items()):
        print(f"leaf drivers\t{kind}\t-\t{count}\t" + "\t".join(f"{value:.3f}" for value in values))

    print("unit\tregister\tenable\tcount\t" + "\t".join(f"{name} mW" for name, _ in runs))
    for (unit, register, holds), (count, _, values) in sorted(groups.items(), key=lambda item: -item[1][2][0]):
        print(f"{unit}\t{register}\t{'yes' if holds else 'no'}\t{count}\t" + "\t".join(f"{value:.3f}" for value in values))


if __name__ == "__main__":
    main()
