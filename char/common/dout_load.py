#!/usr/bin/env python3
"""Print the load on every SRAM dout pin of a routed layout, from its SPEF."""

import argparse
import re
import sys

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"


def pin_caps(liberty_path):
    caps = {}
    cell = None
    pin = None
    with open(liberty_path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
            if match and cell and pin:
                caps.setdefault((cell, pin), float(match.group(1)))
    return caps


def dout_nets(spef_path):
    names = {}
    nets = []
    net = None
    section = None
    with open(spef_path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names":
                match = re.match(r"(\*\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                net = {"wire": float(fields[2]), "driver": None, "sinks": []}
                continue
            if net is None:
                continue
            if line.startswith("*I "):
                fields = line.split()
                instance, pin = fields[1].rsplit(":", 1)
                instance = names.get(instance, instance)
                cell = fields[4]
                if cell == MACRO and pin.startswith("dout"):
                    net["driver"] = (instance, pin)
                elif fields[2] == "I":
                    net["sinks"].append((cell, pin))
            elif line.startswith("*END"):
                if net["driver"]:
                    nets.append(net)
                net = None
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("liberty")
    arguments = parser.parse_args()

    caps = pin_caps(arguments.liberty)
    nets = dout_nets(arguments.spef)
    if not nets:
        sys.exit(f"no {MACRO} dout net in {arguments.spef}")

    loads = []
    for net in nets:
        sinks = 0.0
        for cell, pin in net["sinks"]:
            if (cell, pin) not in caps:
                sys.exit(f"no capacitance for {cell}/{pin}")
            sinks += caps[(cell, pin)]
        instance, pin = net["driver"]
        loads.append((net["wire"] + sinks, net["wire"], len(net["sinks"]), instance, pin))

    loads.sort(reverse=True)
    print("load_pf,wire_pf,sinks,instance,pin")
    for load, wire, sinks, instance, pin in loads:
        print(f"{load:.5f},{wire:.5f},{sinks},{instance},{pin}")


if __name__ == "__main__":
    main()
