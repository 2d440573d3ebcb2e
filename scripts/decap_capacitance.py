#!/usr/bin/env python3
"""Capacitance between VPWR and VGND of the kit's decap cells, and the total that a layout's decaps add."""

import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
CELL_LIBRARY = PDK / "libs.ref" / "sky130_fd_sc_hd"
CDL = CELL_LIBRARY / "cdl" / "sky130_fd_sc_hd.cdl"
LEF = CELL_LIBRARY / "lef" / "sky130_fd_sc_hd.lef"
MODELS = PDK / "libs.tech" / "combined" / "sky130.lib.spice"
CELLS = [f"sky130_fd_sc_hd__decap_{size}" for size in (3, 4, 6, 8, 12)]
SUPPLY_VOLTS = 1.8
FREQUENCY_HZ = 1e6

# Parameters that the kit's models take. The CDL's layout notes (topography, area, perim) are dropped.
MODEL_PARAMETERS = ("w", "l", "sa", "sb", "sd", "mult")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def subcircuit(cell):
    lines = CDL.read_text().splitlines()
    start = None
    for index, line in enumerate(lines):
        if re.match(rf"\.SUBCKT\s+{re.escape(cell)}\s", line, re.IGNORECASE):
            start = index
        elif start is not None and re.match(r"\.ENDS", line, re.IGNORECASE):
            return lines[start:index + 1]
    fail(f"{cell} has no subcircuit in {CDL}")


def spice_subcircuit(cdl_lines):
    # Continuation lines are joined first, so that each transistor is one card.
    cards = []
    for line in cdl_lines:
        if line.startswith("+") and cards:
            cards[-1] += " " + line[1:].strip()
        elif not line.startswith("*"):
            cards.append(line.strip())

    # The CDL names bare models (nfet_01v8), while the kit's models are subcircuits with the sky130_fd_pr__ prefix.
    deck = []
    transistors = 0
    for card in cards:
        fields = card.split()
        if fields and fields[0][0] in "Mm":
            name, drain, gate, source, bulk, model = fields[:6]
            values = dict(field.split("=", 1) for field in fields[6:] if "=" in field)
            parameters = " ".join(f"{key}={values[key]}" for key in MODEL_PARAMETERS if key in values)
            multiplier = values.get("m", "1")
            deck.append(f"X{name[1:]} {drain} {gate} {source} {bulk} sky130_fd_pr__{model} {parameters} m={multiplier}")
            transistors += 1
        else:
            deck.append(card)
    if transistors == 0:
        fail(f"{cdl_lines[0].split()[1]} has no transistor in {CDL}")
    return deck


def cell_width(cell):
    match = re.search(rf"MACRO {re.escape(cell)}\n.*?SIZE\s+([0-9.]+)\s+BY", LEF.read_text(), re.DOTALL)
    if not match:
        fail(f"{cell} has no size in {LEF}")
    return float(match.group(1))


def capacitance(cell, work):
    # VNB is tied to VGND and VPB to VPWR, as in the rows.
    deck = [
        f"* {cell} between VPWR and VGND at {SUPPLY_VOLTS} V, tt, 25 C",
        f".lib {MODELS} tt",
        ".temp 25",
        *spice_subcircuit(subcircuit(cell)),
        f"Xcell 0 0 supply supply {cell}",
        f"Vsupply supply 0 dc {SUPPLY_VOLTS} ac 1",
        f".ac lin 1 {FREQUENCY_HZ:g} {FREQUENCY_HZ:g}",
        ".control",
        "run",
        "let capacitance = abs(imag(i(Vsupply))) / (2 * pi * frequency)",
        "print capacitance",
        ".endc",
        ".end",
    ]
    deck_path = work / f"{cell}.spice"
    deck_path.write_text("\n".join(deck) + "\n")
    run = subprocess.run(["ngspice", "-b", str(deck_path)], capture_output=True, text=True, cwd=work)
    (work / f"{cell}.log").write_text(run.stdout + run.stderr)
    match = re.search(r"^capacitance\s*=\s*([0-9.eE+-]+)", run.stdout, re.MULTILINE)
    if run.returncode != 0 or not match:
        fail(f"the simulation of {cell} gave no capacitance (see {work / (cell + '.log')})")
    return float(match.group(1))


def decap_counts(def_path):
    counts = {}
    in_components = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match and "decap" in match.group(1):
                    counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not in_components:
        fail(f"{def_path} has no COMPONENTS section")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="layout whose decap instances are added up")
    parser.add_argument("--cells", nargs="+", default=CELLS, help="decap cells to simulate")
    parser.add_argument("--work", default="build/power/decap", help="folder for the decks and logs")
    arguments = parser.parse_args()

    for path in (CDL, LEF, MODELS):
        if not path.is_file():
            fail(f"cannot read {path}")
    if arguments.def_path and not Path(arguments.def_path).is_file():
        fail(f"cannot read {arguments.def_path}")
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Capacitance per cell
    table = {}
    print(f"{'cell':<28} {'width (um)':>10} {'C (fF)':>8} {'fF/um':>7}")
    for cell in arguments.cells:
        farads = capacitance(cell, work)
        width = cell_width(cell)
        table[cell] = farads
        print(f"{cell:<28} {width:>10.2f} {farads * 1e15:>8.2f} {farads * 1e15 / width:>7.2f}")

    # Total in a layout
    if arguments.def_path:
        counts = decap_counts(arguments.def_path)
        missing = sorted(set(counts) - set(table))
        if missing:
            fail(f"{arguments.def_path} holds decap cells with no simulated value: {' '.join(missing)}")
        total = sum(table[cell] * count for cell, count in counts.items())
        print(f"\n{'cell':<28} {'instances':>10} {'C (pF)':>10}")
        for cell in sorted(counts):
            print(f"{cell:<28} {counts[cell]:>10d} {table[cell] * counts[cell] * 1e12:>10.3f}")
        print(f"decap total in {arguments.def_path}: {sum(counts.values())} instances, {total * 1e12:.3f} pF")


if __name__ == "__main__":
    main()
