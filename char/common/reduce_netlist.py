#!/usr/bin/env python3
"""Write a copy of the kit's SRAM netlist with most rows of the data array folded into one load cell per column."""

import argparse
import re
import sys

CELL = "sky130_fd_bd_sram__openram_dp_cell"
ROWS = 128

# Wire capacitance per cell in fF, from Magic's extraction of the kit's data
# cell (coupling to every other net counted as to ground). The replica and
# dummy cells extract within 0.03 fF of it, so all three take these values.
CELL_WIRE_FF = {"BL0": 0.884, "BR0": 1.070, "BL1": 1.164, "BR1": 0.852, "WL0": 1.355, "WL1": 1.685}

# Bitline diffusion of each cell in um2 and um, from the same extraction. Port 1
# lines carry the access transistor and one tap under the word line poly,
# since the cell's other tap merges with the next cell's diffusion.
BITLINE_DIFFUSION = {"BL0": (0.0252, 0.66), "BR0": (0.0252, 0.66), "BL1": (0.0252, 0.45), "BR1": (0.0252, 0.45)}
SECOND_TAPS = {CELL: ("X14", "X15"), f"{CELL}_replica": ("X14", "X15"), f"{CELL}_dummy": ("X11", "X12")}


def wire_cells(lines):
    """Cell subcircuits with their wire as capacitors and their bitline terminals' diffusion."""
    output = []
    cell = None
    diffusions = 0
    for line in lines:
        words = line.split()
        if line.startswith(".SUBCKT ") and words[1] in SECOND_TAPS:
            cell = words[1]
        elif cell and line.startswith(".ENDS"):
            # A subcircuit's multiplier scales these with the folded cells
            for node, capacitance in CELL_WIRE_FF.items():
                output.append(f"Cwire_{node} {node} GND {capacitance}f")
            cell = None
        elif cell and words and words[0].startswith("X") and len(words) > 5:
            drain, source = words[1], words[3]
            extra = []
            if drain in BITLINE_DIFFUSION:
                area, perimeter = BITLINE_DIFFUSION[drain]
                extra.append(f"ad={area} pd={perimeter}")
                diffusions += 1
            if source in BITLINE_DIFFUSION and words[0] not in SECOND_TAPS[cell]:
                area, perimeter = BITLINE_DIFFUSION[source]
                extra.append(f"as={area} ps={perimeter}")
                diffusions += 1
            if extra:
                line = f"{line} {' '.join(extra)}"
        output.append(line)

    # Four access transistors and two taps in each of the three cells
    if diffusions != 18:
        sys.exit(f"unexpected cells: {diffusions} bitline diffusions")
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit_netlist")
    parser.add_argument("output")
    parser.add_argument("--rows", default="0,1,2,3", help="data rows kept whole")
    parser.add_argument("--bitline-wire-ff", type=float, default=0.0,
                        help="wire capacitance per cell added to every bitline, for a sensitivity run")
    parser.add_argument("--wordline-wire-ff", type=float, default=0.0,
                        help="wire capacitance per cell added to the kept word lines, for a sensitivity run")
    parser.add_argument("--wired", action="store_true",
                        help="put the extracted wire and bitline diffusion into every data, replica and dummy cell")
    arguments = parser.parse_args()

    kept = {int(row) for row in arguments.rows.split(",")}
    folded = ROWS - len(kept)

    with open(arguments.kit_netlist) as kit:
        lines = kit.read().splitlines()

    if arguments.wired:
        lines = wire_cells(lines)

    output = []
    in_array = False
    columns = set()
    removed = 0
    for line in lines:
        if line.startswith(".SUBCKT bitcell_array "):
            in_array = True
        elif in_array and line.startswith(".ENDS"):
            # One cell per column, multiplied by the rows taken out, keeps the
            # junction load and leakage on all four bitlines of that column.
            for column in sorted(columns):
                output.append(
                    f"Xload_c{column} bl_0_{column} br_0_{column} bl_1_{column} br_1_{column} "
                    f"gnd gnd vdd gnd {CELL} m={folded}"
                )
                if arguments.bitline_wire_ff:
                    for line_name in ("bl_0", "br_0", "bl_1", "br_1"):
                        output.append(f"Cwire_{line_name}_{column} {line_name}_{column} gnd {arguments.bitline_wire_ff * ROWS:.3f}f")
            if arguments.wordline_wire_ff:
                for row in sorted(kept):
                    for port in (0, 1):
                        output.append(f"Cwire_wl_{port}_{row} wl_{port}_{row} gnd {arguments.wordline_wire_ff * len(columns):.3f}f")
            in_array = False
        elif in_array:
            match = re.match(r"Xbit_r(\d+)_c(\d+) ", line)
            if match:
                columns.add(int(match.group(2)))
                if int(match.group(1)) not in kept:
                    removed += 1
                    continue
        output.append(line)

    if removed != folded * len(columns) or len(columns) != 64:
        sys.exit(f"unexpected array: removed {removed} cells in {len(columns)} columns")

    with open(arguments.output, "w") as reduced:
        reduced.write(f"* Generated by char/common/reduce_netlist.py from the kit's netlist, rows {arguments.rows} kept, "
                      f"bitline wire {arguments.bitline_wire_ff} fF and word line wire {arguments.wordline_wire_ff} fF a cell, "
                      f"{'extracted wire and diffusion in every cell' if arguments.wired else 'no cell wire'}\n")
        reduced.write("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
