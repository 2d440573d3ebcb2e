#!/usr/bin/env python3
"""Join the extracted periphery of the SRAM macro and an RC ladder model of its array into one netlist."""

import argparse
import collections
import json
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT_NETLIST = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/spice/sky130_sram_1kbyte_1rw1r_32x256_8.spice"
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
ARRAY = f"{MACRO}_bank_0.{MACRO}_replica_bitcell_array_0."
ROWS = 128
COLUMNS = 64

# Bit line wire per cell, from the column strip (strip_figures.py, 130 cells a line): capacitance in fF with
# coupling counted as to ground, and resistance in ohms along the line. The strip tells the ports apart by
# their taps but not a line from its complement, so each port's larger figure goes to the line that the
# kit's single cell gives the larger wire (BR0 and BL1).
BITLINE_FF = {"bl_0": 87.3 / 130, "br_0": 102.8 / 130, "bl_1": 129.3 / 130, "br_1": 90.3 / 130}
BITLINE_OHM = {"bl_0": 673.8 / 129, "br_0": 804.0 / 129, "bl_1": 844.7 / 129, "br_1": 719.7 / 129}

# Word line wire per cell, from the row strip (66 cells a line), the larger to WL1 as in the single cell.
# extresist finds no drive point on a line of gates, so the resistance is that of the metal2 strap, 0.24 um
# wide on the 3.12 um cell pitch at 0.125 ohm a square.
WORDLINE_FF = {"wl_0": 93.0 / 66, "wl_1": 106.1 / 66}
WORDLINE_OHM = 3.12 / 0.24 * 0.125

# Contact from a bit line to its access transistor, and the bit line diffusion of each transistor on it
CONTACT_OHM = 68.6
DIFFUSION = (0.0252, 0.45)
CELL_LINES = {"BL0": "bl_0", "BR0": "br_0", "BL1": "bl_1", "BR1": "br_1"}
SECOND_TAPS = {"sky130_fd_bd_sram__openram_dp_cell": ("X14", "X15"),
               "sky130_fd_bd_sram__openram_dp_cell_replica": ("X14", "X15"),
               "sky130_fd_bd_sram__openram_dp_cell_dummy": ("X11", "X12")}

CELL = "sky130_fd_bd_sram__openram_dp_cell"

# Nodes the benches record, as layout labels (instance path and pin) on the net of the kit's node
PROBES = {}
for _port, _control, _data in ((0, "control_logic_rw_0", "bank_0.port_data_0.column_mux_array_0"),
                               (1, "control_logic_r_0", "bank_0.port_data_0_0.column_mux_array_0_0")):
    for _net in ("clk_buf", "wl_en", "s_en", "p_en_bar", "rbl_bl"):
        PROBES[f"{_net}{_port}"] = f"{_control}.{_net}"
    for _side in ("bl", "br"):
        PROBES[f"{_side}_out{_port}_1"] = f"{_data}.{_side}_out_1"
        for _column in (0, 1):
            PROBES[f"{_side}_{_port}_{_column}"] = f"bank_0.replica_bitcell_array_0.{_side}_{_port}_{_column}" + ("_far" if _port else "")
SUPPLIES = {"vccd1": "vccd1", "vssd1": "vssd1", "VSUBS": "vssd1"}


README = """Extracted netlist of {macro}, written by char/extract/assemble.py

{netlist} holds subcircuit {macro} with the kit's pins in the kit's order (the kit netlist's .SUBCKT line), so
it replaces the kit's netlist in an instance line unchanged. vccd1 is the supply and vssd1 the ground; the
substrate is tied to vssd1 and both supplies are ideal inside the macro. Transistors are sky130_fd_pr__
subcircuit calls with their extracted drain and source geometry. char/common/hoist_models.py rewrites them
onto top-level copies of one corner's models, which ngspice reads in seconds (python3 hoist_models.py
{netlist} tt out.spice devices_tt.spice, then .lib of the corner, .include devices_tt.spice and out.spice).

Periphery: {transistors} transistors extracted flat from the kit's layout with Magic, with {resistors} resistors
and every net's capacitance. Array: the kit's cells on RC ladders of every bit and word line. Data rows {rows}
are whole; the other rows of each column are folded into a few cells with a multiplier whose word lines are
tied to ground, so only these rows can be written and read. Port 0's sense amplifiers and word line drivers
sit at row 0 and column 0, port 1's at row 127 and column 63. Replica columns and dummy rows are whole.

Cell storage nodes: xI.xarray.xbit_r<row>_c<column>.q and .q_bar (column = 2 * bit + address bit 0); folded
cells xI.xarray.xfold_r<first row>_c<column>. {map} lists the nodes of clk_buf, wl_en, s_en, p_en_bar, rbl_bl,
the bit lines of columns 0 and 1 and the sense amplifier inputs of bit 1 for both ports (instance xsram).

Left out: resistance of the supplies, the word line and bit line wire under the folded rows' cells beyond their
share of the ladder, wire coupling inside the array (counted as to ground), and the array's bit line contacts
and diffusion beyond one figure per line from a three-column strip.
"""


class AssembleError(Exception):
    pass


def logical_lines(path):
    with open(path) as source:
        return source.read().replace("\n+", " ").splitlines()


def kit_subcircuits():
    subcircuits = {}
    current = None
    for line in logical_lines(KIT_NETLIST):
        words = line.split()
        if not words:
            continue
        if words[0].upper() == ".SUBCKT":
            current = words[1]
            subcircuits[current] = [line]
        elif current:
            subcircuits[current].append(line)
            if words[0].upper() == ".ENDS":
                current = None
    return subcircuits


def cell_definitions(subcircuits):
    """The kit's three cells, with a contact resistor and diffusion on every bit line terminal."""
    output = []
    for cell in SECOND_TAPS:
        definition = subcircuits[cell]
        output.append(definition[0])
        contacts = set()
        for line in definition[1:]:
            words = line.split()
            if not words or not words[0].startswith("X"):
                output.append(line)
                continue
            drain, gate, source = words[1], words[2], words[3]
            access = gate in ("WL0", "WL1")
            extra = []
            if drain in CELL_LINES:
                extra.append(f"ad={DIFFUSION[0]} pd={DIFFUSION[1]}")
                if access:
                    contacts.add(drain)
                    words[1] = f"{drain}_contact"
            if source in CELL_LINES and words[0] not in SECOND_TAPS[cell]:
                extra.append(f"as={DIFFUSION[0]} ps={DIFFUSION[1]}")
                if access:
                    contacts.add(source)
                    words[3] = f"{source}_contact"
            output.append(" ".join(words + extra) if extra else line)
        ends = output.pop()
        for line in sorted(contacts):
            output.append(f"Rcontact_{line} {line} {line}_contact {CONTACT_OHM}")
        output.append(ends)
    return output


def ladder(lines, name, nodes, ohm_per_cell, ff_per_cell):
    """Series resistors between (position, node, cells) points and each point's share of the wire to ground."""
    for (position, node, cells), (next_position, next_node, _) in zip(nodes, nodes[1:]):
        lines.append(f"R{name}_{position} {node} {next_node} {ohm_per_cell * (next_position - position):.4f}")
    for position, node, cells in nodes:
        lines.append(f"C{name}_{position} {node} gnd {ff_per_cell * cells:.5f}f")


def array_netlist(kept, fold):
    """The bit cell array, replica columns and dummy rows, with RC ladders on every bit and word line.

    Positions along a bit line run from 0 (the dummy row next to port 0's periphery) over the data rows
    (1 to 128) to 129, and along a word line from 0 (replica column 0) over the data columns to 65.
    """
    ports = []
    lines = []
    cells = 0

    # Positions of the bit line ladders: kept rows, folded groups and the two dummy rows
    groups = []
    run = []
    for row in range(ROWS):
        if row in kept:
            if run:
                groups.append(run)
                run = []
            continue
        run.append(row)
        if len(run) == fold:
            groups.append(run)
            run = []
    if run:
        groups.append(run)
    points = [(0, 1, None), (ROWS + 1, 1, None)]
    points += [(row + 1, 1, None) for row in kept]
    for group in groups:
        points.append((group[len(group) // 2] + 1, len(group), group))
    points.sort()

    def bitline(line, column_name):
        return [(position, f"{line}_{column_name}_k{position}", weight) for position, weight, _ in points]

    def all_positions(line, column_name):
        return [(position, f"{line}_{column_name}_k{position}", 1) for position in range(ROWS + 2)]

    # Data columns
    for column in range(COLUMNS):
        for line in BITLINE_FF:
            nodes = bitline(line, column)
            ladder(lines, f"{line}_{column}", nodes, BITLINE_OHM[line], BITLINE_FF[line])
            ports.append((f"{line}_{column}", nodes[0][1], nodes[-1][1]))
        for position, weight, group in points:
            node = {line: f"{line}_{column}_k{position}" for line in BITLINE_FF}
            bits = f"{node['bl_0']} {node['br_0']} {node['bl_1']} {node['br_1']}"
            if position == 0:
                lines.append(f"Xdummy_bottom_c{column} {bits} wl_0_rbl0_c{column + 1} gnd vdd gnd {CELL}_dummy")
            elif position == ROWS + 1:
                lines.append(f"Xdummy_top_c{column} {bits} gnd wl_1_rbl1_c{column + 1} vdd gnd {CELL}_dummy")
            elif group is None:
                row = position - 1
                lines.append(f"Xbit_r{row}_c{column} {bits} wl_0_{row}_c{column + 1} wl_1_{row}_c{column + 1} vdd gnd {CELL}")
            else:
                lines.append(f"Xfold_r{group[0]}_c{column} {bits} gnd gnd vdd gnd {CELL} m={len(group)}")
            cells += weight

    # Replica columns, whole, since their bit lines time the sense enable
    for replica, column_name in ((0, "rbl0"), (1, "rbl1")):
        for line in BITLINE_FF:
            nodes = all_positions(line, column_name)
            ladder(lines, f"{line}_{column_name}", nodes, BITLINE_OHM[line], BITLINE_FF[line])
            port = f"rbl_{line[:2]}_{line[-1]}_{replica}"
            ports.append((port, nodes[0][1], nodes[-1][1]))
        for position in range(ROWS + 2):
            node = {line: f"{line}_{column_name}_k{position}" for line in BITLINE_FF}
            bits = f"{node['bl_0']} {node['br_0']} {node['bl_1']} {node['br_1']}"
            edge = 0 if replica == 0 else 65
            if position == 0:
                words = f"wl_0_rbl0_c{edge} gnd"
            elif position == ROWS + 1:
                words = f"gnd wl_1_rbl1_c{edge}"
            elif position - 1 in kept:
                words = f"wl_0_{position - 1}_c{edge} wl_1_{position - 1}_c{edge}"
            else:
                words = "gnd gnd"
            dummy = (replica == 0 and position == ROWS + 1) or (replica == 1 and position == 0)
            kind = f"{CELL}_dummy" if dummy else f"{CELL}_replica"
            lines.append(f"Xreplica{replica}_k{position} {bits} {words} vdd gnd {kind}")
            cells += 1

    # Word lines of the kept rows and the two replica word lines
    word_lines = [(f"wl_{port}_{row}", f"wl_{port}_{row}", f"wl_{port}") for row in kept for port in (0, 1)]
    word_lines += [("rbl_wl_0_0", "wl_0_rbl0", "wl_0"), ("rbl_wl_1_1", "wl_1_rbl1", "wl_1")]
    for port_name, stem, kind in word_lines:
        nodes = [(position, f"{stem}_c{position}", 1) for position in range(COLUMNS + 2)]
        ladder(lines, stem, nodes, WORDLINE_OHM, WORDLINE_FF[kind])
        ports.append((port_name, nodes[0][1], nodes[-1][1]))

    header = ".subckt array " + " ".join(f"{near} {far}" for _, near, far in ports) + " vdd gnd"
    folded = [group[0] for _, _, group in points if group]
    return [header] + lines + [".ends array"], ports, cells, folded, [position for position, _, _ in points]


def node_name(name):
    """A node name that ngspice takes, with the macro's prefix dropped."""
    if name in SUPPLIES:
        return SUPPLIES[name]
    base = re.sub(r"\.[nt]\d+$", "", name)
    if base in SUPPLIES:
        return SUPPLIES[base]
    name = name.replace(f"{MACRO}_", "")
    return re.sub(r"[^A-Za-z0-9_.]", "_", name).replace("#", "")


def layout_name(label):
    """A label path with the macro's prefix on every instance, as Magic names it after flattening."""
    parts = label.split(".")
    return ".".join([f"{MACRO}_{part}" for part in parts[:-1]] + parts[-1:])


def equivalents(extraction):
    """Every label of a node mapped to the name that ext2spice gives the node."""
    names = {}
    with open(extraction) as source:
        for line in source:
            if line.startswith("equiv "):
                first, second = re.findall(r'"([^"]*)"', line)
                names[second] = names.get(first, first)
    return names


def capacitance(text):
    scale = {"f": 1e-15, "p": 1e-12, "a": 1e-18, "n": 1e-9}
    if text[-1] in scale:
        return float(text[:-1]) * scale[text[-1]]
    return float(text)


def resistive_nets(resistance_file):
    """Node positions of every net that extresist split, from its .res.ext file."""
    positions = {}
    with open(resistance_file) as source:
        for line in source:
            if line.startswith("rnode "):
                words = line.split()
                positions[words[1].strip('"')] = (int(words[4]), int(words[5]))
    return positions


def elements(path):
    """Devices, resistors and capacitors of an ext2spice netlist, and its subcircuit's pins."""
    devices = []
    resistors = []
    capacitors = []
    pins = None
    for line in logical_lines(path):
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        if words[0] == ".subckt":
            pins = words[2:]
            continue
        if words[0].startswith("."):
            continue
        if "$" in words:
            words = words[:words.index("$")]
        kind = words[0][0]
        if kind == "X":
            devices.append(words)
        elif kind == "R":
            resistors.append((words[1], words[2], float(words[3])))
        elif kind == "C":
            capacitors.append((words[1], words[2], capacitance(words[3])))
        else:
            raise AssembleError(f"unexpected element {words[0]}")
    return pins, devices, resistors, capacitors


def periphery_elements(periphery, resistance_file, capacitance_file):
    """Devices and resistors of the extracted periphery, with the capacitance of the extraction without
    resistance, each net's capacitance to ground spread over its nodes by wire length.

    Magic's resistive extraction gives a node that splits a long wire the capacitance of the wire from the
    net's origin to it and the origin the negative sum, and it puts a net's whole capacitance, coupling
    included, on its nodes while writing the coupling capacitors as well. The capacitance therefore comes
    from the extraction without resistance, where each net is one node: its capacitance to the substrate
    and the supplies is shared out by the length of the resistors at each node, and its coupling to another
    signal net joins the two nets' first nodes.
    """
    positions = resistive_nets(resistance_file)
    pins, devices, resistors, _ = elements(periphery)
    _, lumped_devices, _, capacitors = elements(capacitance_file)
    if len(lumped_devices) != len(devices):
        raise AssembleError(f"{len(devices)} transistors with resistance and {len(lumped_devices)} without")

    # A net is every node that its resistors join, whatever label each node was named after
    parent = {}

    def net_of(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second, _ in resistors:
        parent[net_of(first)] = net_of(second)

    nets = collections.defaultdict(set)
    for words in devices:
        for node in words[1:5]:
            nets[net_of(node)].add(node)
    for first, second, _ in resistors:
        nets[net_of(first)].update((first, second))
    wired = set(parent)

    # A net of the lumped extraction is the node of that name, or else the first node along it
    along = collections.defaultdict(list)
    for node in wired:
        match = re.match(r"^(.*)\.([nt])(\d+)$", node)
        if match:
            along[match.group(1)].append((match.group(2), int(match.group(3)), node))

    def first_node(name):
        if name in wired:
            return name
        if along[name]:
            return min(along[name])[2]
        return name

    grounded = collections.Counter()
    couplings = []
    for first, second, value in capacitors:
        if value == 0:
            continue
        supply = [node for node in (first, second) if node_name(node) in SUPPLIES.values()]
        if len(supply) == 2:
            continue
        if supply:
            node = first_node(second if supply[0] == first else first)
            grounded[net_of(node)] += value
            nets[net_of(node)].add(node)
        else:
            couplings.append((first_node(first), first_node(second), value))

    # Length of wire at each node: half of every resistor that touches it
    length = collections.Counter()
    for first, second, _ in resistors:
        if first in positions and second in positions:
            (x0, y0), (x1, y1) = positions[first], positions[second]
            share = (abs(x1 - x0) + abs(y1 - y0)) / 2
            length[first] += share
            length[second] += share

    shared = []
    for net, total in grounded.items():
        if any(node_name(node) in SUPPLIES.values() for node in nets[net]):
            continue
        if total < 0:
            raise AssembleError(f"negative capacitance to ground on {net} ({total * 1e15:.2f} fF)")
        members = sorted(nets[net])
        wire = sum(length[node] for node in members)
        if wire == 0:
            connected = [node for node in members if node in wired] or members
            shared.append((connected[0], total))
            continue
        for node in members:
            if length[node]:
                shared.append((node, total * length[node] / wire))
    return pins, devices, resistors, shared, couplings, grounded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--periphery", required=True, help="ext2spice netlist of the periphery, with extresist")
    parser.add_argument("--resistance", required=True, help="the periphery's .res.ext file")
    parser.add_argument("--capacitance", required=True, help="ext2spice netlist of the periphery without extresist")
    parser.add_argument("--extraction", required=True, help="the periphery's .ext file, for the labels of each node")
    parser.add_argument("--output", required=True)
    parser.add_argument("--rows", default="0,1,126,127", help="data rows kept whole, or all")
    parser.add_argument("--fold", type=int, default=31, help="most data rows folded into one cell")
    arguments = parser.parse_args()

    kept = set(range(ROWS)) if arguments.rows == "all" else {int(row) for row in arguments.rows.split(",")}
    try:
        subcircuits = kit_subcircuits()
        kit_pins = subcircuits[MACRO][0].split()[2:]
        pins, devices, resistors, shared, couplings, grounded = periphery_elements(arguments.periphery, arguments.resistance, arguments.capacitance)
        if [node_name(pin) for pin in pins] != [node_name(pin) for pin in kit_pins]:
            raise AssembleError("the extracted pins differ from the kit's pin order")
        array, ports, cells, folded, positions = array_netlist(sorted(kept), arguments.fold)

        # Each array line ends in a labelled piece of wire at both edges of the array
        present = set()
        for words in devices:
            present.update(words[1:5])
        for first, second, _ in resistors:
            present.update((first, second))
        present.update(node for node, _ in shared)
        for first, second, _ in couplings:
            present.update((first, second))
        # A label that shares its net with others may have given the net its name only in the .ext file
        aliases = equivalents(arguments.extraction)
        connections = []
        for port, near, far in ports:
            for end, suffix in ((near, ""), (far, "_far")):
                label = f"{ARRAY}{port}{suffix}"
                if label not in present:
                    label = aliases.get(label, label)
                if label not in present:
                    raise AssembleError(f"no extracted node for the array pin {port}{suffix}")
                connections.append(node_name(label))

        probes = {}
        for probe, label in PROBES.items():
            label = layout_name(label)
            node = label if label in present else aliases.get(label, label)

            # A net that extresist split may have lost its plain name to the nodes along it
            if node not in present:
                along = sorted((int(name.rsplit(".", 1)[1][1:]), name) for name in present
                               if re.fullmatch(re.escape(node) + r"\.n\d+", name))
                if not along:
                    raise AssembleError(f"no extracted node for {probe} ({label})")
                node = along[0][1]
            probes[probe] = f"xsram.{node_name(node)}"
    except AssembleError as error:
        sys.exit(f"assemble failed: {error}")

    # Two extracted nodes must not meet under one name
    names = collections.defaultdict(set)
    for node in present:
        names[node_name(node)].add(node)
    for clean, originals in names.items():
        if len(originals) > 1 and clean not in SUPPLIES.values():
            sys.exit(f"assemble failed: {', '.join(sorted(originals)[:3])} all become {clean}")

    output = [f"* Generated by char/extract/assemble.py from {os.path.basename(arguments.periphery)} and the kit's cells, "
              f"data rows {'all' if len(kept) == ROWS else ','.join(str(row) for row in sorted(kept))} kept whole"]
    output += cell_definitions(subcircuits)
    output += array
    output.append(f".subckt {MACRO} " + " ".join(node_name(pin) for pin in kit_pins))
    for words in devices:
        output.append(" ".join([words[0]] + [node_name(node) for node in words[1:5]] + words[5:]))
    for index, (first, second, value) in enumerate(resistors):
        first, second = node_name(first), node_name(second)
        if first != second:
            output.append(f"Rwire{index} {first} {second} {value}")
    for index, (node, value) in enumerate(shared):
        output.append(f"Cground{index} {node_name(node)} vssd1 {value * 1e15:.5f}f")
    for index, (first, second, value) in enumerate(couplings):
        output.append(f"Ccouple{index} {node_name(first)} {node_name(second)} {value * 1e15:.5f}f")
    output.append("Xarray " + " ".join(connections) + " vccd1 vssd1 array")
    output.append(f".ends {MACRO}")
    with open(arguments.output, "w") as netlist:
        netlist.write("\n".join(output) + "\n")

    summary = {
        "transistors": len(devices),
        "resistors": len(resistors),
        "ground_capacitance_ff": round(sum(v for v in grounded.values() if v > 0) * 1e15, 1),
        "coupling_capacitance_ff": round(sum(value for _, _, value in couplings) * 1e15, 1),
        "array_cells": cells,
        "kept_rows": sorted(kept),
        "probes": probes,
        "cells": "xsram.xarray.xbit_r{row}_c{column}",
        "folded_cells": [f"xsram.xarray.xfold_r{group}_c{{column}}" for group in folded],
        "bitline_nodes": [f"xsram.xarray.{{line}}_{{column}}_k{position}" for position in positions],
        "replica_columns": ["rbl0", "rbl1"],
    }
    with open(os.path.splitext(arguments.output)[0] + ".json", "w") as record:
        json.dump(summary, record, indent=1)
    with open(os.path.join(os.path.dirname(arguments.output), "README.txt"), "w") as readme:
        readme.write(README.format(
            netlist=os.path.basename(arguments.output), map=os.path.basename(os.path.splitext(arguments.output)[0] + ".json"),
            macro=MACRO, rows=", ".join(str(row) for row in sorted(kept)), transistors=len(devices),
            resistors=len(resistors)))
    print(json.dumps({key: value for key, value in summary.items() if key != "probes"}))


if __name__ == "__main__":
    main()
