#!/usr/bin/env python3
"""Duty of each clock gate's enable in a netlist with inferred gates, from one SAIF for each workload."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from power_report import SRAM_CELL, Design, ReportError, read_liberty, unit_of  # noqa: E402
from saif import SaifError, read_saif  # noqa: E402

SCOPE = ["lugworm_power_tb", "dut"]


def base_name(name):
    return re.sub(r"(\[\d+\])?\$_.*$", "", name)


def plain_netlist(path, out):
    """A copy of the netlist without its block comment, which the power report's reader refuses."""
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    copy = os.path.splitext(out)[0] + ".netlist.v"
    with open(copy, "w", encoding="utf-8") as handle:
        handle.write(re.sub(r"/\*.*?\*/", "", text, flags=re.S))
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--saif", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        liberty = read_liberty(args.cell_lib)
        liberty[SRAM_CELL] = read_liberty(args.sram_lib)[SRAM_CELL]
        design = Design(plain_netlist(args.netlist, args.out), liberty)
        runs = [read_saif(path, SCOPE) for path in args.saif]
    except (ReportError, SaifError) as error:
        sys.exit(f"FAIL enable duty: {error}")

    # Gates and the registers behind each
    # A gate whose clock comes from one of the RTL's own gates nests under it, and only a gate on the free clock
    # takes registers that are ungated today.
    gates = sorted(name for name, (cell, _) in design.instances.items() if "sdlclkp" in cell)
    inferred = [name for name in gates if name.startswith("clockgate$")]
    if not inferred:
        sys.exit("FAIL enable duty: the netlist has no inferred clock gate")
    rows = []
    for name in inferred:
        pins = design.instances[name][1]
        clock = design.find(pins["CLK"][0])
        enable = design.find(pins["GATE"][0])
        gated_clock = design.find(pins["GCLK"][0])
        source = design.drivers.get(clock)
        parent = source if source in gates else "-"
        if parent == "-" and clock not in ("clk", "pclk"):
            sys.exit(f"FAIL enable duty: {name} is clocked by {clock}, neither a port nor a gate")
        registers = [sink for sink, pin in design.sinks.get(gated_clock, [])
                     if design.kind(sink).get("state") and pin in design.kind(sink).get("clocks", set())]
        if not registers:
            sys.exit(f"FAIL enable duty: {name} drives no register")
        groups = collections.Counter(base_name(register) for register in registers)
        units = sorted({unit_of(register) or "Top level" for register in registers})
        duties = []
        # An open cycle passes one rising and one falling edge, and a nested gate counts the core clock's cycles
        root = clock if parent == "-" else "clk"
        for path, (duration, nets) in zip(args.saif, runs):
            if root not in nets or gated_clock not in nets:
                sys.exit(f"FAIL enable duty: {path} lacks the nets of {name}")
            cycles = nets[root][1] / 2
            duties.append(nets[gated_clock][1] / 2 / cycles)
        rows.append((name, enable, parent if parent != "-" else root, " ".join(units), len(registers),
                     " ".join(f"{group}:{count}" for group, count in sorted(groups.items())), duties))

    with open(args.out, "w", encoding="utf-8") as out:
        out.write("gate\tenable\tclock\tunit\tregisters\tgroups\t" + "\t".join(f"duty {os.path.basename(path).split('.')[0]}" for path in args.saif)
                  + "\n")
        for name, enable, parent, units, count, groups, duties in rows:
            out.write(f"{name}\t{enable}\t{parent}\t{units}\t{count}\t{groups}\t"
                      + "\t".join(f"{duty:.4f}" for duty in duties) + "\n")
    free = [row for row in rows if row[2] in ("clk", "pclk")]
    print(f"enable duty: {len(rows)} inferred gates, {len(free)} on a free clock with "
          f"{sum(row[4] for row in free)} registers, written to {args.out}")

    # Duty by unit, weighted by registers
    units = collections.defaultdict(list)
    for row in rows:
        units[row[3] if row in free else "Behind a gate of the RTL"].append(row)
    units["All on a free clock"] = free
    with open(os.path.splitext(args.out)[0] + "_units.tsv", "w", encoding="utf-8") as out:
        out.write("unit\tgates\tregisters\t" + "\t".join(f"duty {os.path.basename(path).split('.')[0]}"
                                                       for path in args.saif) + "\n")
        for unit, members in sorted(units.items()):
            count = sum(row[4] for row in members)
            duties = [sum(row[4] * row[6][index] for row in members) / count for index in range(len(args.saif))]
            out.write(f"{unit}\t{len(members)}\t{count}\t" + "\t".join(f"{duty:.4f}" for duty in duties) + "\n")
            if unit == "All on a free clock":
                print("  register-weighted duty " + ", ".join(f"{duty:.4f}" for duty in duties))


if __name__ == "__main__":
    main()
