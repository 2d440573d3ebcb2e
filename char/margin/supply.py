#!/usr/bin/env python3
"""The extracted SRAM netlist with the supply resistance inside the macro put back in.

The periphery's supply nets were extracted with resistance along with its signal nets, and the assembly
tied every node of them to one ideal node. The netlist that Magic writes cannot give them back, since it names
every labelled node of a supply net (each cell's vdd and gnd pins) after the net and so joins them all, so the
supply nets are rebuilt from the resistance file, where each node keeps its own name and position. Only the
nodes that lie on the macro's supply pins, the met3 and met4 rings of the kit's LEF, are tied to the ideal
supplies. The array was extracted apart from its supply, so its cells draw from one node per supply, which
joins the periphery at the cells next to the array through a lumped resistance of the array's rails.
"""

import argparse
import collections
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "extract"))
import assemble  # noqa: E402

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LEF = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
UNITS_PER_UM = 200
SUPPLY_NETS = ("vccd1", "vssd1")

# The array's rails, from the kit's cell layout (3.12 by 1.975 um, metal1 and metal2 at 0.125 ohm a square).
# vdd is one metal1 line 0.18 um wide down each column, 1.37 ohm a cell; a cell in the middle row draws
# through 64 cells of it towards each end, and the 66 columns share the read row's current, 0.67 ohm in all.
# gnd runs along each row on metal2, 0.38 um in the cell and 0.55 um on the border with the next row, 0.60 ohm a
# cell; the row's 66 cells draw evenly from both ends, an end-to-end resistance over 12, 3.3 ohm. The metal1
# gnd lines down the column edges, which shorten that path, are left out, so both figures bound the rails.
ARRAY_OHM = {"vdd": 0.67, "gnd": 3.3}
# Across the array a row's gnd rail is 66 cells of 0.60 ohm and a column's vdd line 130 cells of 1.37 ohm. Its
# ends are the word line drivers of the row on both sides and the precharge cells of the column above and below.
ROW_RAIL_OHM = 66 * 0.60
COLUMN_RAIL_OHM = 130 * 1.37
RAIL_ENDS = {"gnd": (re.compile(r"_port_address_0\.\S*wordline_driver_\d+\.\S*pinv_dec_0_0\.gnd$"),
                     re.compile(r"_port_address_0_0\.\S*wordline_driver_\d+\.\S*pinv_dec_0_0\.gnd$")),
             "vdd": (re.compile(r"_port_data_0\.\S*precharge_0_\d+\.vdd$"),
                     re.compile(r"_port_data_0_0\.\S*precharge_1_\d+\.vdd$"))}
# Where the rails meet the periphery: the precharge cells above and below the array for vdd, the word line
# drivers on its two sides for gnd
ARRAY_EDGE = {"vdd": re.compile(r"precharge_array_0(_0)?\.\S*precharge_\d+_\d+\.vdd$"),
              "gnd": re.compile(r"wordline_driver_array_0\.\S*wordline_driver_\d+\.\S*pinv_dec_0_?\d*\.gnd$")}


def pin_rectangles():
    """Each supply pin's rectangles in the extraction's units (0.005 um)."""
    rectangles = collections.defaultdict(list)
    pin = None
    with open(LEF) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin in SUPPLY_NETS and words[:1] == ["RECT"]:
                left, bottom, right, top = (round(float(word) * UNITS_PER_UM) for word in words[1:5])
                rectangles[pin].append((left, bottom, right, top))
    return rectangles


def resistance_file(path):
    """Every node's positions and every resistor of Magic's .res.ext file. A name can stand for several nodes,
    which the file joins, as it does the labels of one cell's pin."""
    places = collections.defaultdict(list)
    resistors = []
    with open(path) as source:
        for line in source:
            if line.startswith("rnode "):
                words = line.split()
                places[words[1].strip('"')].append((int(words[4]), int(words[5])))
            elif line.startswith("resist "):
                first, second = re.findall(r'"([^"]*)"', line)
                resistors.append((first, second, float(line.split()[-1])))
    return places, resistors


def is_supply(node):
    return re.match(r"^(vccd1|vssd1)(_\S+)?$", node) is not None


def base_and_suffix(name):
    match = re.match(r"^(vccd1|vssd1)\.([nt]\d+)$", name)
    return (match.group(1), match.group(2)) if match else (None, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--periphery", required=True)
    parser.add_argument("--resistance", required=True)
    parser.add_argument("--capacitance", required=True)
    parser.add_argument("--extraction", required=True)
    parser.add_argument("--map", required=True, help="node map of the extracted netlist, copied with supply probes")
    parser.add_argument("--output", required=True)
    parser.add_argument("--rails", choices=("lumped", "grid"), default="grid",
                        help="the array's rails as one lumped node, or also as resistors across the array")
    arguments = parser.parse_args()

    rectangles = pin_rectangles()
    places, resistors = resistance_file(arguments.resistance)
    positions = {name: spots[0] for name, spots in places.items()}

    # A supply net is every node that its resistors reach from its numbered nodes, labels included
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second, _ in resistors:
        parent[root(first)] = root(second)
    member = {}
    for net in SUPPLY_NETS:
        roots = {root(name) for name in places if base_and_suffix(name)[0] == net}
        for name in places:
            if root(name) in roots:
                member[name] = net
    tied = set()
    for name, net in member.items():
        if name in SUPPLY_NETS or any(left <= x <= right and bottom <= y <= top for x, y in places[name]
                                      for left, bottom, right, top in rectangles[net]):
            tied.add(name)
    print(f"{len(member)} supply nodes, {len(tied)} on the pin rings: "
          + ", ".join(f"{net} {sum(1 for name in tied if member[name] == net)}" for net in SUPPLY_NETS))

    # Supply nodes keep their own names, except on the pin rings
    plain = assemble.node_name

    def node_name(name):
        if name in member and name not in tied:
            net, suffix = base_and_suffix(name)
            if net:
                return f"{net}_{suffix}"
            return f"{member[name]}_" + plain(name).replace(".", "_")
        return plain(name)

    assemble.node_name = node_name
    sys.argv = [sys.argv[0], "--periphery", arguments.periphery, "--resistance", arguments.resistance,
                "--capacitance", arguments.capacitance, "--extraction", arguments.extraction,
                "--output", arguments.output]
    assemble.main()

    # The assembly's supply resistors, whose labelled ends are joined, give way to the resistance file's
    with open(arguments.output) as netlist:
        lines = []
        dropped = 0
        for line in netlist.read().splitlines():
            words = line.split()
            if words and words[0].startswith("Rwire") and (is_supply(words[1]) or is_supply(words[2])):
                dropped += 1
                continue
            lines.append(line)
    kept = []
    for index, (first, second, value) in enumerate(resistors):
        if first in member and second in member:
            first, second = node_name(first), node_name(second)
            if first != second:
                kept.append(f"Rsupply{index} {first} {second} {value}")
    print(f"{dropped} supply resistors of the assembly dropped, {len(kept)} from the resistance file")
    lines[-1:-1] = kept

    # A piece of a supply net that no resistor joins to a pin ring (a well or a tap the extraction left
    # apart) is tied to the supply as the assembly tied it, and counted
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    supply_node = re.compile(r"^(vccd1|vssd1)(_\S+)?$")
    used = set()
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0].startswith(("Rwire", "Rsupply")) and supply_node.match(words[1]) and supply_node.match(words[2]):
            parent[root(words[1])] = root(words[2])
        for word in words[1:5] if words[0][0] in "MXRC" else []:
            if supply_node.match(word) and "_" in word:
                used.add(word)
    reached = {root(net) for net in SUPPLY_NETS}
    loose = collections.defaultdict(list)
    for node in used:
        if root(node) not in reached:
            loose[root(node)].append(node)
    ties = []
    for index, (component, members) in enumerate(sorted(loose.items())):
        net = members[0].split("_")[0]
        ties.append(f"Rloose{index} {sorted(members)[0]} {net} 0.001")
    print(f"{len(used)} supply nodes on devices or resistors, {len(loose)} pieces not joined to a pin ring, tied")

    # The array's rails as one lumped resistance per supply to the periphery cells beside the array
    labels = {}
    for name in member:
        for rail, pattern in ARRAY_EDGE.items():
            if pattern.search(name):
                labels.setdefault(rail, set()).add(node_name(name))
    array_lines = []
    for rail, net in (("vdd", "vccd1"), ("gnd", "vssd1")):
        edge = sorted(labels.get(rail, ()))
        if not edge:
            sys.exit(f"supply case failed: no periphery node beside the array for its {rail}")
        for index, node in enumerate(edge):
            array_lines.append(f"Rarray_{rail}{index} array_{rail} {node} {ARRAY_OHM[rail] * len(edge):.4f}")
        print(f"array {rail}: {len(edge)} periphery nodes, {ARRAY_OHM[rail]} ohm in all")

    # The rails also join the periphery on opposite sides of the array: each row's gnd the two ports' word
    # line drivers of that row, each column's vdd the two ports' precharge cells of that column
    if arguments.rails == "grid":
        for rail, (first, second), ohm, axis in (
                ("gnd", RAIL_ENDS["gnd"], ROW_RAIL_OHM, 1), ("vdd", RAIL_ENDS["vdd"], COLUMN_RAIL_OHM, 0)):
            sides = []
            for pattern in (first, second):
                found = sorted((places[name][0][axis], node_name(name)) for name in member if pattern.search(name))
                sides.append(found)
            if len(sides[0]) != len(sides[1]) or not sides[0]:
                sys.exit(f"supply case failed: {len(sides[0])} and {len(sides[1])} {rail} rail ends across the array")
            for index, ((_, near), (_, far)) in enumerate(zip(*sides)):
                array_lines.append(f"Rrail_{rail}{index} {near} {far} {ohm:.2f}")
            print(f"array {rail}: {len(sides[0])} rails of {ohm:.1f} ohm across the array")

    # A transistor's body stays on the ideal supply. Its well or substrate carries no current once settled,
    # but through the extraction's well resistance (up to about 10 Mohm) it would take microseconds to charge
    # from the transient's initial conditions and leave the bench's reads with forward-biased junctions.
    bodies = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0].startswith("X") and len(words) > 5 and words[5].startswith("sky130_fd_pr__"):
            match = re.match(r"^(vccd1|vssd1)_\S+$", words[4])
            if match:
                words[4] = match.group(1)
                lines[index] = " ".join(words)
                bodies += 1
    print(f"{bodies} transistor bodies kept on the ideal supplies")

    output = []
    for line in lines:
        if line.startswith("Xarray "):
            words = line.split()
            words[-3:-1] = ["array_vdd", "array_gnd"]
            line = " ".join(words)
        if line.startswith(f".ends {assemble.MACRO}"):
            output += ties + array_lines
        output.append(line)
    output[0] = "* Generated by char/margin/supply.py with char/extract/assemble.py, supply resistance kept, from" \
        + output[0][len("* Generated by char/extract/assemble.py from"):]
    with open(arguments.output, "w") as netlist:
        netlist.write("\n".join(output) + "\n")

    # The benches' node map, with the array's supply nodes and the control logic's supply labels as probes
    with open(arguments.map) as source:
        names = json.load(source)
    probes = {"array_vdd": "xsram.array_vdd", "array_gnd": "xsram.array_gnd"}
    for port, control in ((0, "control_logic_rw_0"), (1, "control_logic_r_0")):
        for rail in ("vdd", "gnd"):
            label = assemble.layout_name(f"{control}.{rail}")
            if label in member:
                probes[f"{control}_{rail}"] = f"xsram.{node_name(label)}"
    names["probes"].update(probes)
    with open(os.path.splitext(arguments.output)[0] + "_map.json", "w") as record:
        json.dump(names, record, indent=1)
    print("probes: " + ", ".join(f"{key} {value}" for key, value in probes.items()))


if __name__ == "__main__":
    main()
