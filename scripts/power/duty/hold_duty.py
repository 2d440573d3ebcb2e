#!/usr/bin/env python3
"""Load duty of the registers that hold on an enable, read from a final netlist's own activity"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from power_report import SRAM_CELL, Design, ReportError, classify, read_liberty, unit_of  # noqa: E402
from saif import SaifError, read_saif  # noqa: E402

SCOPE = ["lugworm_power_tb", "dut"]

# Product terms of the AND-OR cells, by input pin
TERMS = {
    "a22o": [("A1", "A2"), ("B1", "B2")],
    "a2bb2o": [("B1", "B2")],
    "a32o": [("B1", "B2")],
    "a21o": [("A1", "A2")],
}


def base_name(name):
    return re.sub(r"(\[\d+\])?\$_.*$", "", name)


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
        design = Design(args.netlist, liberty)
        category = classify(design, ["clk", "pclk"])
        runs = [read_saif(path, SCOPE) for path in args.saif]
    except (ReportError, SaifError) as error:
        sys.exit(f"FAIL hold duty: {error}")

    # Hold select of each register with an enable
    # Synthesis builds most hold multiplexers as an AND-OR cell with the register's output in one product term. The
    # other input of that term is the hold select, and the register loads in the cycles in which it is low.
    selects = {}
    unread = collections.Counter()
    for name, entry in category.items():
        if entry[0] != "register" or entry[2] != "ungated" or not re.search(r"\$_S?DFFE_", name):
            continue
        pins = design.instances[name][1]
        outputs = {design.find(net) for pin in ("Q", "Q_N") for net in pins.get(pin, [])}
        driver = design.drivers.get(design.find(pins["D"][0]))
        cell = re.sub(r"^sky130_fd_sc_hd__|_\d+$", "", design.cell(driver)) if driver else "none"
        found = None
        for term in TERMS.get(cell, []):
            driver_pins = design.instances[driver][1]
            nets = {pin: design.find(driver_pins[pin][0]) for pin in term}
            held = [pin for pin in term if nets[pin] in outputs]
            if len(held) == 1 and len(term) == 2:
                found = nets[term[1 - term.index(held[0])]]
        if found:
            selects[name] = found
        else:
            unread[cell] += 1
    if not selects:
        sys.exit("FAIL hold duty: no hold select found")

    # Duty by register group
    groups = collections.defaultdict(lambda: [0, [0.0] * len(runs)])
    for name, select in selects.items():
        group = groups[base_name(name)]
        group[0] += 1
        for index, (path, (duration, nets)) in enumerate(zip(args.saif, runs)):
            if select not in nets:
                sys.exit(f"FAIL hold duty: {path} has no net {select}")
            group[1][index] += 1.0 - nets[select][0] / duration

    with open(args.out, "w", encoding="utf-8") as out:
        out.write("gate\tenable\tclock\tunit\tregisters\tgroups\t"
                  + "\t".join(f"duty {os.path.basename(path).split('.')[0]}" for path in args.saif) + "\n")
        for name, (count, sums) in sorted(groups.items()):
            out.write(f"{name}\t-\tclk\t{unit_of(name) or 'Top level'}\t{count}\t{name}:{count}\t"
                      + "\t".join(f"{value / count:.4f}" for value in sums) + "\n")
    total = sum(count for count, _ in groups.values())
    print(f"hold duty: {total} registers in {len(groups)} groups, written to {args.out}; hold logic not read: "
          + ", ".join(f"{cell} {count}" for cell, count in unread.most_common()))
    for index, path in enumerate(args.saif):
        weighted = sum(sums[index] for _, sums in groups.values()) / total
        print(f"  {os.path.basename(path)}: register-weighted duty {weighted:.4f}")


if __name__ == "__main__":
    main()
