#!/usr/bin/env python3
"""Compare the kit's SPICE netlists of its two 256x32 dual-port SRAM macros, block by block."""

import argparse
import collections
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FOLDER = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/spice"
MACROS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sram_1rw1r_32_256_8_sky130")

# Subcircuit of each block in either netlist; the two generators named some cells differently
BLOCKS = [
    ("delay chain", "delay_chain"),
    ("sense amplifier", ("sky130_fd_bd_sram__openram_sense_amp", "sense_amp")),
    ("sense amplifier array", "sense_amp_array"),
    ("precharge, port 0", "precharge_0"),
    ("precharge, port 1", "precharge_1"),
    ("precharge array, port 0", "precharge_array"),
    ("precharge array, port 1", "precharge_array_0"),
    ("column multiplexer, port 0", ("column_mux", "single_level_column_mux")),
    ("column multiplexer, port 1", ("column_mux_0", "single_level_column_mux_0")),
    ("column multiplexer array, port 0", ("column_mux_array", "single_level_column_mux_array")),
    ("column multiplexer array, port 1", ("column_mux_array_0", "single_level_column_mux_array_0")),
    ("write driver", ("sky130_fd_bd_sram__openram_write_driver", "write_driver")),
    ("input register", ("sky130_fd_bd_sram__openram_dff", "dff")),
    ("bit cell", "sky130_fd_bd_sram__openram_dp_cell"),
    ("data array", "bitcell_array"),
    ("array with replica columns and dummy rows", "replica_bitcell_array"),
    ("2 to 4 predecoder", "hierarchical_predecode2x4"),
    ("3 to 8 predecoder", "hierarchical_predecode3x8"),
    ("row decoder", "hierarchical_decoder"),
    ("word line driver", "wordline_driver"),
    ("port 0 control", "control_logic_rw"),
    ("port 1 control", "control_logic_r"),
    ("whole macro", MACROS),
]


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.lines = 0
        self.with_area = 0
        current = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words or words[0].startswith("*"):
                    continue
                keyword = words[0].lower()
                if keyword == ".subckt":
                    current = self.cells.setdefault(words[1], {"devices": [], "instances": []})
                    continue
                if keyword == ".ends":
                    current = None
                    continue
                if current is None or words[0][0] not in "XxMm":
                    continue
                parameters = {key.lower(): value for key, _, value in
                              (word.partition("=") for word in words if "=" in word)}
                positional = [word for word in words[1:] if "=" not in word]
                model = next((word for word in positional if word.startswith("sky130_fd_pr__")), None)
                if model:
                    count = int(parameters.get("m", "1")) * int(parameters.get("mult", "1"))
                    size = (model, number(parameters["w"]), number(parameters["l"]))
                    current["devices"].append((size, count))
                    self.lines += 1
                    if "ad" in parameters or "as" in parameters:
                        self.with_area += 1
                else:
                    current["instances"].append((words[0], positional[-1], positional[:-1]))
        self.memo = {}

    def flat(self, name):
        """Transistors of a subcircuit by device, width and length, counted through the hierarchy."""
        if name in self.memo:
            return self.memo[name]
        counts = collections.Counter()
        if name not in self.cells:
            counts[("undefined " + name, 0, 0)] += 1
            return counts
        for size, count in self.cells[name]["devices"]:
            counts[size] += count
        for _, cell, _ in self.cells[name]["instances"]:
            counts.update(self.flat(cell))
        self.memo[name] = counts
        return counts


def number(text):
    return round(float(re.sub(r"u$", "", text)), 4)


def delay_chain(netlist):
    instances = netlist.cells["delay_chain"]["instances"]
    stages = [name for name, _, _ in instances if name.startswith("Xdinv")]
    loads = collections.Counter(name.split("_")[1] for name, _, _ in instances if name.startswith("Xdload"))
    fanouts = sorted(set(loads.values()))
    return f"{len(stages)} stages, fanout {'/'.join(str(f) for f in fanouts)}, {len(instances)} inverters"


def array_size(netlist):
    rows = set()
    columns = set()
    for name, _, _ in netlist.cells["bitcell_array"]["instances"]:
        found = re.match(r"Xbit_r(\d+)_c(\d+)", name)
        if found:
            rows.add(int(found.group(1)))
            columns.add(int(found.group(2)))
    return f"{len(rows)} rows x {len(columns)} columns"


def multiplexer(netlist, name):
    """Multiplexers in a port's array and the select lines that they share out."""
    instances = netlist.cells[name]["instances"]
    selects = {nets[4] for _, _, nets in instances}
    return f"{len(instances)} multiplexers on {len(selects)} selects"


def widths(counts):
    """Summed NMOS and PMOS width of a block, in um."""
    nmos = sum(width * count for (model, width, _), count in counts.items() if "nfet" in model)
    pmos = sum(width * count for (model, width, _), count in counts.items() if "pfet" in model)
    return f"NMOS {nmos:.2f} um, PMOS {pmos:.2f} um"


def drivers(first, second, name):
    """Instances of a block whose transistors differ between the netlists, matched by instance name."""
    lines = []
    cells = {instance: cell for instance, cell, _ in second.cells[name]["instances"]}
    for instance, cell, nets in first.cells[name]["instances"]:
        if instance not in cells:
            lines.append(f"    {instance}: only in A")
            continue
        a, b = first.flat(cell), second.flat(cells[instance])
        if a != b:
            role = "registers" if cell.startswith("dff") else f"drives {nets[-3]}"
            lines.append(f"    {instance} ({role}): A {widths(a)}; B {widths(b)}")
    return lines


def unused(netlist, top):
    reached = set()
    pending = [top]
    while pending:
        name = pending.pop()
        if name in reached or name not in netlist.cells:
            continue
        reached.add(name)
        pending += [cell for _, cell, _ in netlist.cells[name]["instances"]]
    return sorted(set(netlist.cells) - reached)


def describe(counts):
    return ", ".join(f"{count} x {model.replace('sky130_fd_pr__', '')} {width}/{length}"
                     for (model, width, length), count in sorted(counts.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", default=FOLDER, help="folder of the kit's SRAM netlists")
    arguments = parser.parse_args()

    netlists = {}
    for macro in MACROS:
        path = os.path.join(arguments.folder, f"{macro}.spice")
        if not os.path.exists(path):
            sys.exit(f"macro comparison failed: no {path}")
        netlists[macro] = Netlist(path)
    first, second = (netlists[macro] for macro in MACROS)
    print(f"A = {MACROS[0]}\nB = {MACROS[1]}\n")

    for label, names in BLOCKS:
        if isinstance(names, str):
            names = (names, names)
        for netlist, name in zip((first, second), names):
            if name not in netlist.cells:
                sys.exit(f"macro comparison failed: no subcircuit {name} for the {label}")
        counts = [netlist.flat(name) for netlist, name in zip((first, second), names)]
        total = [sum(count.values()) for count in counts]
        if counts[0] == counts[1]:
            print(f"{label}: same, {total[0]} transistors")
            if total[0] <= 12:
                print(f"    {describe(counts[0])}")
            continue
        print(f"{label}: differs, A {total[0]} and B {total[1]} transistors")
        if names[0].startswith("control_logic"):
            for line in drivers(first, second, names[0]):
                print(line)
            continue
        for size in sorted(set(counts[0]) | set(counts[1])):
            if counts[0][size] != counts[1][size]:
                model, width, length = size
                print(f"    {model.replace('sky130_fd_pr__', '')} {width}/{length}: A {counts[0][size]}, "
                      f"B {counts[1][size]}")

    print()
    for macro, netlist in netlists.items():
        array = "column_mux_array" if "column_mux_array" in netlist.cells else "single_level_column_mux_array"
        print(f"{macro}:")
        print(f"    delay chain: {delay_chain(netlist)}")
        print(f"    data array: {array_size(netlist)}, port 0 column multiplexer: {multiplexer(netlist, array)}")
        print(f"    transistor lines with drain and source areas: {netlist.with_area} of {netlist.lines}")
        print(f"    subcircuits that the macro does not use: {', '.join(unused(netlist, macro)) or 'none'}")


if __name__ == "__main__":
    main()
