#!/usr/bin/env python3
"""Write a stand-in for the macro's replica bitcell array that keeps only the ends of its bit and word lines."""

import argparse
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LAYOUT = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/mag/sky130_sram_1kbyte_1rw1r_32x256_8_replica_bitcell_array.mag"

# Length of each kept end in internal units (0.005 um)
END = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(LAYOUT) as source:
        text = source.read()
    lines = []
    for match in re.finditer(r"^rlabel (metal\d) s (-?\d+) (-?\d+) (-?\d+) (-?\d+) \d+ (\S+)$", text, re.MULTILINE):
        layer, left, bottom, right, top, name = match.groups()
        lines.append((layer, int(left), int(bottom), int(right), int(top), name))
    width = max(line[3] for line in lines if line[5] not in ("vdd", "gnd"))
    height = max(line[4] for line in lines if line[5] not in ("vdd", "gnd"))

    # The lines run across the whole array; their far ends get a name of their own, so that a
    # periphery wire found at the wrong end shows up in the netlist instead of being joined silently
    pieces = {}
    for layer, left, bottom, right, top, name in lines:
        if name in ("vdd", "gnd"):
            continue
        if bottom == 0 and top == height and layer == "metal1":
            pieces[name] = (layer, (left, 0, right, END), (left, top - END, right, top))
        elif left == 0 and right == width and layer == "metal2":
            pieces[name] = (layer, (0, bottom, END, top), (right - END, bottom, right, top))
        else:
            sys.exit(f"unexpected array pin {name} on {layer} at {left} {bottom} {right} {top}")

    output = ["magic", "tech sky130A", "magscale 1 2", "timestamp 0"]
    for layer in ("metal1", "metal2"):
        output.append(f"<< {layer} >>")
        for name, (piece_layer, near, far) in sorted(pieces.items()):
            if piece_layer == layer:
                output.append("rect %d %d %d %d" % near)
                output.append("rect %d %d %d %d" % far)
    output.append("<< labels >>")
    for index, (name, (layer, near, far)) in enumerate(sorted(pieces.items()), start=1):
        output.append(f"rlabel {layer} s %d %d %d %d 4 {name}" % near)
        output.append(f"port {2 * index - 1} nsew")
        output.append(f"rlabel {layer} s %d %d %d %d 4 {name}_far" % far)
        output.append(f"port {2 * index} nsew")
    output.append("<< end >>")
    with open(arguments.output, "w") as stub:
        stub.write("\n".join(output) + "\n")
    print(f"{len(pieces)} array pins, {width} by {height} units")


if __name__ == "__main__":
    main()
