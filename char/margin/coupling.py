#!/usr/bin/env python3
"""Capacitance of the array's bit lines by kind of neighbour, from a column strip's extraction without resistance."""

import argparse
import collections
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "extract"))
import assemble  # noqa: E402


def classify(path):
    """Each bit line's capacitance split into ground, other bit lines, word lines and cell nodes, in fF."""
    devices = []
    capacitors = []
    for line in assemble.logical_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0].startswith("X"):
            values = dict(word.split("=") for word in words[6:] if "=" in word)
            devices.append((words[1], words[2], words[3], words[4], words[5], values))
        elif words[0].startswith("C"):
            capacitors.append((words[1], words[2], assemble.capacitance(words[3]) * 1e15))

    # Supplies and substrate: the bulk nets of the n and p transistors and any well
    bulks = collections.Counter((device, bulk) for _, _, _, bulk, device, _ in devices)
    supplies = {bulk for (device, bulk), _ in bulks.items()}
    access = collections.Counter()
    taps = collections.Counter()
    gates = set()
    for drain, gate, source, _, _, values in devices:
        for node in (drain, source):
            (taps if values["l"] == "0.08" else access)[node] += 1
        if values["l"] == "0.15":
            gates.add(gate)
    bit_lines = {node: 1 if taps[node] else 0 for node, count in access.items() if count == 130}
    word_lines = {gate for gate in gates if gate not in bit_lines and gate not in supplies}
    figures = {}
    for line in bit_lines:
        split = collections.Counter()
        neighbours = collections.Counter()
        for first, second, value in capacitors:
            if line not in (first, second) or first == second:
                continue
            other = second if first == line else first
            if other in supplies or other.startswith("w_") or other in ("VSUBS", "0", "gnd", "vdd"):
                split["ground"] += value
            elif other in bit_lines:
                split["bit_lines"] += value
                neighbours[other] += value
            elif other in word_lines:
                split["word_lines"] += value
            else:
                split["cell_nodes"] += value
        figures[line] = {"port": bit_lines[line], **{key: round(value, 2) for key, value in split.items()},
                         "neighbours": {key: round(value, 2) for key, value in neighbours.most_common()}}
    return figures


def columns(figures):
    """Lines paired with the other line of their port that they couple to most, west to east."""
    pairs = []
    seen = set()
    for line in sorted(figures, key=lambda name: int(re.match(r"a_(-?\d+)_", name).group(1))):
        if line in seen:
            continue
        partner = next(iter(figures[line]["neighbours"]), None)
        if partner is None or figures[partner]["port"] != figures[line]["port"] \
                or next(iter(figures[partner]["neighbours"]), None) != line:
            continue
        seen.update((line, partner))
        pairs.append((figures[line]["port"], line, partner))
    return pairs


def total(figure):
    return sum(figure.get(key, 0) for key in ("ground", "bit_lines", "word_lines", "cell_nodes"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("strips", nargs="+", help="ext2spice netlists of column strips without resistance")
    parser.add_argument("--output", help="JSON of the figures, by netlist file name")
    arguments = parser.parse_args()
    record = {}
    for path in arguments.strips:
        figures = classify(path)
        record[os.path.basename(path)] = figures
        print(path)
        for line, figure in sorted(figures.items(), key=lambda item: (item[1]["port"], item[0])):
            print(f"  {line:14s} port {figure['port']}  total {total(figure):6.1f}  ground {figure.get('ground', 0):6.1f}  "
                  f"bit lines {figure.get('bit_lines', 0):5.1f}  word lines {figure.get('word_lines', 0):5.1f}  "
                  f"cell {figure.get('cell_nodes', 0):5.1f}  {figure['neighbours']}")
        print("  whole line pairs, west to east (port: fF of each line, fF between them):")
        for port, first, second in columns(figures):
            print(f"    port {port}: {total(figures[first]):6.1f} {total(figures[second]):6.1f}  "
                  f"{figures[first]['neighbours'][second]:5.2f}")
    if arguments.output:
        with open(arguments.output, "w") as output:
            json.dump(record, output, indent=1)


if __name__ == "__main__":
    main()
