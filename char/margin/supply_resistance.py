#!/usr/bin/env python3
"""Resistance from the macro's supply pins to the supply nodes of each region, in the supply case's netlist."""

import argparse
import csv
import os
import re
import statistics
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "common"))
import spice  # noqa: E402
from search import take_slot  # noqa: E402

# Regions by the labels of their cells' supply pins (port 0's periphery is named port_address_0 and
# port_data_0, port 1's port_address_0_0 and port_data_0_0)
REGIONS = [
    ("word line driver of row 127, port 0", r"^vccd1_bank_0_port_address_0_wordline_driver_array_0_wordline_driver_127_pinv_dec_0_0_vdd$"),
    ("word line driver of row 127, port 0", r"^vssd1_bank_0_port_address_0_wordline_driver_array_0_wordline_driver_127_pinv_dec_0_0_gnd$"),
    ("word line driver of row 0, port 1", r"^vccd1_bank_0_port_address_0_0_wordline_driver_array_0_wordline_driver_0_pinv_dec_0_0_vdd$"),
    ("word line driver of row 0, port 1", r"^vssd1_bank_0_port_address_0_0_wordline_driver_array_0_wordline_driver_0_pinv_dec_0_0_gnd$"),
    ("word line drivers, port 0", r"^vccd1_bank_0_port_address_0_wordline_driver_array_0_wordline_driver_\d+_pinv_dec_0_0_vdd$"),
    ("word line drivers, port 0", r"^vssd1_bank_0_port_address_0_wordline_driver_array_0_wordline_driver_\d+_pinv_dec_0_0_gnd$"),
    ("word line drivers, port 1", r"^vccd1_bank_0_port_address_0_0_wordline_driver_array_0_wordline_driver_\d+_pinv_dec_0_0_vdd$"),
    ("word line drivers, port 1", r"^vssd1_bank_0_port_address_0_0_wordline_driver_array_0_wordline_driver_\d+_pinv_dec_0_0_gnd$"),
    ("control logic, port 0", r"^vccd1_control_logic_rw_0_vdd$"),
    ("control logic, port 0", r"^vssd1_control_logic_rw_0_gnd$"),
    ("control logic, port 1", r"^vccd1_control_logic_r_0_vdd$"),
    ("control logic, port 1", r"^vssd1_control_logic_r_0_gnd$"),
    ("precharge, port 0", r"^vccd1_bank_0_port_data_0_precharge_array_0_precharge_0_\d+_vdd$"),
    ("precharge, port 1", r"^vccd1_bank_0_port_data_0_0_precharge_array_0_0_precharge_1_\d+_vdd$"),
    ("sense amplifiers, port 0", r"^vccd1_bank_0_port_data_0_sense_amp_array_0_sky130_fd_bd_sram__openram_sense_amp_\d+_vdd$"),
    ("sense amplifiers, port 0", r"^vssd1_bank_0_port_data_0_sense_amp_array_0_sky130_fd_bd_sram__openram_sense_amp_\d+_gnd$"),
    ("sense amplifiers, port 1", r"^vccd1_bank_0_port_data_0_0_sense_amp_array_0_sky130_fd_bd_sram__openram_sense_amp_\d+_vdd$"),
    ("sense amplifiers, port 1", r"^vssd1_bank_0_port_data_0_0_sense_amp_array_0_sky130_fd_bd_sram__openram_sense_amp_\d+_gnd$"),
    ("array, lumped rails included", r"^array_vdd$"),
    ("array, lumped rails included", r"^array_gnd$"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the supply case's netlist from char/margin/supply.py")
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True, help="CSV of region, supply, nodes, least, median and most ohms")
    parser.add_argument("--slots", help="folder of the lock files that limit ngspice runs")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    # The supply nets alone: their resistors, with both pin rings at 0 V
    resistors = []
    nodes = set()
    supply = re.compile(r"^(vccd1|vssd1|array_vdd|array_gnd)(_\S+)?$")
    with open(arguments.netlist) as source:
        for line in source:
            words = line.split()
            if len(words) == 4 and words[0].startswith("R") and supply.match(words[1]) and supply.match(words[2]):
                ends = ["0" if word in ("vccd1", "vssd1") else word for word in words[1:3]]
                resistors.append(f"{words[0]} {ends[0]} {ends[1]} {words[3]}")
                nodes.update(ends)

    targets = []
    for region, pattern in REGIONS:
        matched = sorted(node for node in nodes if re.match(pattern, node))
        if not matched:
            sys.exit(f"supply resistance failed: no node for {region} ({pattern})")
        targets.append((region, "vdd" if "vdd" in pattern else "gnd", matched))

    os.makedirs(arguments.work, exist_ok=True)
    deck = os.path.join(arguments.work, "supply_resistance.sp")
    probed = sorted({node for _, _, matched in targets for node in matched})
    lines = ["* Supply nets of the macro, pin rings at 0 V"] + resistors
    lines += [f"Iprobe{index} 0 {node} 0" for index, node in enumerate(probed)]
    lines += [".control", "set num_threads=1"]
    lines += [f"tf v({node}) Iprobe{index}\nprint all" for index, node in enumerate(probed)]
    lines += ["quit", ".endc", ".end"]
    with open(deck, "w") as output:
        output.write("\n".join(lines) + "\n")
    log = os.path.join(arguments.work, "supply_resistance.log")
    slot = take_slot(arguments.slots, arguments.jobs) if arguments.slots else None
    try:
        spice.run(deck, log, 600)
    except spice.BenchError as error:
        sys.exit(f"supply resistance failed: {error}")
    finally:
        if slot:
            slot.close()

    resistance = {}
    with open(log) as text:
        for match in re.finditer(r"iprobe(\d+)#input_impedance\s*=\s*(\S+)", text.read(), re.IGNORECASE):
            resistance[probed[int(match.group(1))]] = float(match.group(2))
    missing = [node for node in probed if node not in resistance]
    if missing:
        sys.exit(f"supply resistance failed: no figure for {len(missing)} nodes, first {missing[0]}")

    with open(arguments.output, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["region", "supply", "nodes", "least_ohm", "median_ohm", "most_ohm"])
        for region, rail, matched in targets:
            values = [resistance[node] for node in matched]
            writer.writerow([region, rail, len(values), f"{min(values):.3f}", f"{statistics.median(values):.3f}",
                             f"{max(values):.3f}"])
            print(f"{region:40s} {rail}  {len(values):4d} nodes  {min(values):8.3f} {statistics.median(values):8.3f} "
                  f"{max(values):8.3f} ohm")


if __name__ == "__main__":
    main()
