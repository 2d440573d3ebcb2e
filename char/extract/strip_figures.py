#!/usr/bin/env python3
"""Wire capacitance and resistance per cell of the array's bit and word lines, from the strip extractions."""

import argparse
import collections
import re

import numpy

import assemble


def elements(path):
    """Transistors as (drain, gate, source, parameters) and each node's total capacitance."""
    devices = []
    total = collections.Counter()
    for line in assemble.logical_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0].startswith("X"):
            values = dict(word.split("=") for word in words[6:] if "=" in word)
            devices.append((words[1], words[2], words[3], values))
        elif words[0].startswith("C"):
            for node in words[1:3]:
                total[node] += assemble.capacitance(words[3])
    return devices, total


def resistance(path, net):
    """Resistance from one end of a net to the other, and the median from a transistor terminal to the line."""
    nodes = {}
    edges = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if line.startswith("rnode ") and words[1].strip('"').split(".")[0] == net:
                nodes[words[1].strip('"')] = (int(words[4]), int(words[5]))
            elif line.startswith("resist ") and len(words) >= 4 and words[1].strip('"').split(".")[0] == net:
                edges.append((words[1].strip('"'), words[2].strip('"'), float(words[3])))
    names = sorted({name for first, second, _ in edges for name in (first, second)})
    index = {name: position for position, name in enumerate(names)}
    conductance = numpy.zeros((len(names), len(names)))
    for first, second, value in edges:
        i, j = index[first], index[second]
        conductance[i, i] += 1 / value
        conductance[j, j] += 1 / value
        conductance[i, j] -= 1 / value
        conductance[j, i] -= 1 / value
    inverse = numpy.linalg.pinv(conductance)

    def between(first, second):
        i, j = index[first], index[second]
        return inverse[i, i] + inverse[j, j] - 2 * inverse[i, j]

    placed = sorted((nodes[name][1], name) for name in names if name in nodes)
    line = [name for name in names if ".t" not in name and name in nodes]
    contacts = []
    for terminal in (name for name in names if ".t" in name and name in nodes):
        nearest = min(line, key=lambda name: abs(nodes[name][1] - nodes[terminal][1]))
        contacts.append(between(terminal, nearest))
    return between(placed[0][1], placed[-1][1]), float(numpy.median(contacts))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("strips", help="folder with column/ and row/ from strips.tcl")
    arguments = parser.parse_args()

    # Bit lines: port 1 lines carry the tap transistors (length 0.08 um), port 0 lines none
    devices, total = elements(f"{arguments.strips}/column/column_c.spice")
    taps = collections.Counter()
    access = collections.Counter()
    for drain, gate, source, values in devices:
        for node in (drain, source):
            (taps if values["l"] == "0.08" else access)[node] += 1
    print("Bit lines (130 cells each), middle column and its neighbours:")
    for node, value in total.most_common():
        if access[node] == 130:
            ohm, contact = resistance(f"{arguments.strips}/column/column.res.ext", node.rstrip("#"))
            print(f"  {node:16s} port {1 if taps[node] else 0}  {value * 1e15:6.1f} fF  {ohm:6.1f} ohm end to end  "
                  f"{contact:5.1f} ohm contact")

    # Word lines: the gate nets of the access transistors, port 1's on the lines with taps
    devices, total = elements(f"{arguments.strips}/row/row_c.spice")
    gates = collections.defaultdict(list)
    tapped = {node for drain, gate, source, values in devices if values["l"] == "0.08" for node in (drain, source)}
    for drain, gate, source, values in devices:
        if values["l"] == "0.15" and re.match(r"a_\d+_\d+#", gate):
            gates[gate].append(drain in tapped or source in tapped)
    print("Word lines (66 cells each):")
    for gate, sides in sorted(gates.items(), key=lambda item: -len(item[1])):
        if len(sides) == 132:
            print(f"  {gate:16s} {total[gate] * 1e15:6.1f} fF, {sum(sides)} of 132 gates on lines with taps")


if __name__ == "__main__":
    main()
