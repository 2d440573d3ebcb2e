#!/usr/bin/env python3
"""Variants of the extracted SRAM netlist, each putting in or bounding one thing that the extraction leaves out."""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "extract"))
import assemble  # noqa: E402

# Word line contacts and poly of one cell, from the kit's cell layout (sky130_fd_bd_sram__openram_dp_cell.mag)
# and the kit's sheet and contact resistances (Magic's sky130A.tech, nominal style). Each word line strap on
# metal2 drops to its poly through one via1 (4.5 ohm), a short metal1 piece, one mcon (9.3 ohm), about 0.27
# squares of local interconnect (12.8 ohm a square) and one poly contact (152 ohm). The poly, 0.14 to 0.15 um
# wide at 48.2 ohm a square, then runs from the contact past the gate on the BR line's side (3.1 squares), the
# PMOS gate in the middle of the cell (7.5 squares more) and the gate on the BL line's side (5.4 squares more).
STACK_OHM = 4.5 + 0.1 + 9.3 + 0.27 * 12.8 + 152.0
POLY_OHM = {"near": 3.1 * 48.2, "middle": 7.5 * 48.2, "far": 5.4 * 48.2}

# Coupling between the bit lines of one column, in fF over the 130 cells of a line, from the column strip's
# extraction without resistance (char/margin/coupling.py). A port's two lines run side by side 0.18 um apart,
# and the assembly counted their coupling as to ground. Each line's coupling to the other port's lines and to
# other columns' lines is small and is kept to ground, doubled as for a neighbour switching the other way.
PAIR_FF = {"0": 28.23, "1": 29.73}
OTHER_LINES_FF = {"bl_0": 3.77, "br_0": 4.57, "bl_1": 7.37, "br_1": 1.77}
CELLS_A_LINE = 130


def wordline_poly(lines):
    """Each cell's word line gates behind its contact stack and poly: a node at the poly contact, then the gates
    in the order they lie along the poly. The neighbouring cells' contacts, which also reach a gate through the
    continuous poly, are left out, so the gates see more resistance than the layout gives (a bound)."""
    output = []
    cell = None
    added = []
    for line in lines:
        words = line.split()
        if words and words[0].upper() == ".SUBCKT" and words[1] in assemble.SECOND_TAPS:
            cell = words[1]
            added = []
            output.append(line)
            continue
        if cell and words and words[0].upper() == ".ENDS":
            output += added
            output.append(line)
            cell = None
            continue
        if cell and words and words[0].startswith("X") and words[2] in ("WL0", "WL1"):
            gate = words[2]
            terminals = {words[1].replace("_contact", ""), words[3].replace("_contact", "")}
            if terminals & {"BL0", "BL1"}:
                place = "far"
            elif terminals & {"BR0", "BR1"}:
                place = "near"
            else:
                place = "middle"
            words[2] = f"{gate}_{place}"
            output.append(" ".join(words))
            if not any(entry.startswith(f"Rpoly_{gate}_contact ") for entry in added):
                added += [
                    f"Rpoly_{gate}_contact {gate} {gate}_poly {STACK_OHM:.2f}",
                    f"Rpoly_{gate}_near {gate}_poly {gate}_near {POLY_OHM['near']:.2f}",
                    f"Rpoly_{gate}_middle {gate}_near {gate}_middle {POLY_OHM['middle']:.2f}",
                    f"Rpoly_{gate}_far {gate}_middle {gate}_far {POLY_OHM['far']:.2f}",
                ]
            continue
        output.append(line)
    return output


def coupling(lines):
    """Each port's two bit lines coupled to each other at every ladder position, their coupling taken off their
    capacitance to ground; the rest of each line's coupling to other bit lines doubled to ground."""
    pattern = re.compile(r"^C(\S+) ((bl|br)_([01])_(\w+)_k(\d+)) gnd ([0-9.]+)f$")
    output = []
    pairs = []
    for line in lines:
        match = pattern.match(line)
        if not match:
            if line.startswith(".ends array"):
                output += pairs
            output.append(line)
            continue
        name, node, side, port, column, position, value = match.groups()
        kind = f"{side}_{port}"
        cells = float(value) / assemble.BITLINE_FF[kind]
        pair = PAIR_FF[port] / CELLS_A_LINE * cells
        other = OTHER_LINES_FF[kind] / CELLS_A_LINE * cells
        output.append(f"C{name} {node} gnd {float(value) - pair + other:.5f}f")
        if side == "bl":
            pairs.append(f"Cpair{name} {node} br_{port}_{column}_k{position} {pair:.5f}f")
    return output


CASES = {"wordline_poly": wordline_poly, "coupling": coupling}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the extracted netlist, from char/extract/assemble.py")
    parser.add_argument("--case", required=True, help="wordline_poly, coupling, or both with a comma between")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        lines = source.read().splitlines()
    changed = lines
    for case in arguments.case.split(","):
        if case not in CASES:
            sys.exit(f"cases failed: unknown case {case!r}, expected one of {', '.join(CASES)}")
        changed = CASES[case](changed)
    header = f"* Generated by char/margin/cases.py, case {arguments.case}, from {os.path.basename(arguments.netlist)}"
    with open(arguments.output, "w") as output:
        output.write("\n".join([header] + changed) + "\n")
    print(f"{arguments.case}: {len(lines)} lines in, {len(changed)} out")


if __name__ == "__main__":
    main()
