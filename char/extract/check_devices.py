#!/usr/bin/env python3
"""Compare the transistors of an assembled netlist with the kit's netlist, by device, width and length."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import assemble  # noqa: E402


def parameters(words):
    values = {}
    for word in words:
        if "=" in word:
            name, value = word.split("=", 1)
            values[name.lower()] = value
    return values


def count(subcircuits, name, tally, multiplier=1):
    """Transistors under one subcircuit, each weighted by its own and its parents' multipliers."""
    for line in subcircuits[name][1:]:
        words = line.split()
        if not words or not words[0][0] in "Xx":
            continue
        values = parameters(words)
        cells = [word for word in words[1:] if "=" not in word]
        weight = multiplier * int(float(values.get("m", "1")))
        if cells[-1].startswith("sky130_fd_pr__"):
            size = (cells[-1], round(float(values["w"]), 3), round(float(values["l"]), 3))
            tally[size] += weight
        else:
            count(subcircuits, cells[-1], tally, weight)


def subcircuits_of(path):
    found = {}
    current = None
    for line in assemble.logical_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0].lower() == ".subckt":
            current = words[1]
            found[current] = [line]
        elif current:
            found[current].append(line)
            if words[0].lower() == ".ends":
                current = None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist written by assemble.py")
    arguments = parser.parse_args()

    kit = collections.Counter()
    count(subcircuits_of(assemble.KIT_NETLIST), assemble.MACRO, kit)
    assembled = collections.Counter()
    count(subcircuits_of(arguments.netlist), assemble.MACRO, assembled)

    differences = 0
    for size in sorted(set(kit) | set(assembled)):
        if kit[size] != assembled[size]:
            differences += 1
            print(f"{size[0]} w={size[1]} l={size[2]}: kit {kit[size]}, assembled {assembled[size]}")
    print(f"kit {sum(kit.values())} transistors in {len(kit)} sizes, assembled {sum(assembled.values())} in {len(assembled)} sizes")
    if differences:
        sys.exit(f"device check failed: {differences} sizes differ")


if __name__ == "__main__":
    main()
