#!/usr/bin/env python3
"""Rewrite a netlist's transistors as plain devices on common top-level models.

The PDK wraps each transistor in a subcircuit that holds its own binned model
cards. ngspice copies those cards for every instance and then looks models up
by name, so a netlist of tens of thousands of transistors spends hours in its
parser. Here each device size gets the wrapper's parameters and model cards
once, at the top level, with the wrapper's local parameters renamed, and every
instance becomes an M line on them. The expressions are kept, so ngspice still
evaluates them from the corner's own parameters.
"""

import argparse
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBRARY = f"{PDK_ROOT}/sky130A/libs.tech/combined/sky130.lib.spice"


def logical_lines(path):
    """Lines of a SPICE file with continuations joined and comments removed."""
    lines = []
    with open(path, errors="replace") as source:
        for raw in source:
            line = raw.rstrip("\n")
            if line.lstrip().startswith("*"):
                continue
            line = re.sub(r"\s;.*$", "", line)
            if line.startswith("+"):
                if lines:
                    lines[-1] += " " + line[1:]
                continue
            lines.append(line)
    return lines


def corner_files(corner):
    """Every file the corner's library section includes, in order."""
    files = []

    def visit(path, section=None):
        active = section is None
        for line in logical_lines(path):
            words = line.split()
            if not words:
                continue
            keyword = words[0].lower()
            if section is not None:
                if keyword == ".lib" and len(words) == 2 and words[1].lower() == section:
                    active = True
                    continue
                if keyword == ".endl" and active:
                    return
            if not active:
                continue
            if keyword in (".include", ".inc"):
                target = os.path.normpath(os.path.join(os.path.dirname(path), words[1].strip("\"'")))
                files.append(target)
                visit(target)
            elif keyword == ".lib" and len(words) == 3:
                target = os.path.normpath(os.path.join(os.path.dirname(path), words[1].strip("\"'")))
                visit(target, words[2].lower())

    visit(LIBRARY, corner)
    return files


def device_definitions(corner, names):
    """The wrapper subcircuits of the named devices, as lists of logical lines."""
    found = {}
    for path in corner_files(corner):
        current = None
        body = []
        for line in logical_lines(path):
            words = line.split()
            if not words:
                continue
            keyword = words[0].lower()
            if keyword == ".subckt" and words[1] in names:
                current = words[1]
                body = [line]
            elif current and keyword == ".ends":
                found[current] = body
                current = None
            elif current:
                body.append(line)
    missing = set(names) - set(found)
    if missing:
        sys.exit(f"no wrapper subcircuit for {', '.join(sorted(missing))} in the {corner} library")
    return found


def assignments(text):
    """name = value pairs of a parameter list; values may be braced expressions."""
    pairs = []
    for match in re.finditer(r"(\w+)\s*=\s*(\{[^}]*\}|[^\s{}]+)", text):
        pairs.append((match.group(1).lower(), match.group(2)))
    return pairs


def rename(value, local, prefix):
    if not value.startswith("{"):
        return value
    pattern = re.compile(r"(?<![\w.])(" + "|".join(re.escape(name) for name in sorted(local, key=len, reverse=True)) + r")(?![\w(])", re.IGNORECASE)
    return pattern.sub(lambda match: f"{prefix}_{match.group(1).lower()}", value)


def hoist(definition, prefix, instance_values):
    """Top-level parameters, model cards and the M-line parameters of one device size."""
    header = definition[0].split()
    local = dict(assignments(" ".join(header[6:])))
    device_line = None
    models = []
    for line in definition[1:]:
        keyword = line.split()[0].lower()
        if keyword == ".param":
            local.update(assignments(line[len(".param"):]))
        elif keyword == ".model":
            models.append(line)
        elif keyword.startswith("m"):
            device_line = line
    if device_line is None or not models:
        sys.exit(f"unexpected wrapper for {header[1]}")
    local.update(instance_values)

    output = []
    for name, value in local.items():
        output.append(f".param {prefix}_{name} = {rename(value, local, prefix)}")

    words = device_line.split()
    family = words[5]
    for card in models:
        card_words = card.split(None, 3)
        card_name = card_words[1]
        if not card_name.lower().startswith(family.lower()):
            sys.exit(f"model {card_name} outside family {family}")
        suffix = card_name[len(family):]
        rest = card_words[3] if len(card_words) > 3 else ""
        rest = re.sub(r"\{[^}]*\}", lambda match: rename(match.group(0), local, prefix), rest)
        output.append(f".model {prefix}{suffix} {card_words[2]} {rest}")

    device_parameters = []
    for name, value in assignments(" ".join(words[6:])):
        device_parameters.append(f"{name}={{{prefix}_{name}}}" if value.startswith("{") else f"{name}={value}")
    return output, [rename("{" + value.strip("{}") + "}", local, prefix) if value.startswith("{") else value for name, value in assignments(" ".join(words[6:]))], [name for name, _ in assignments(" ".join(words[6:]))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("corner")
    parser.add_argument("output_netlist")
    parser.add_argument("output_models")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        lines = source.read().splitlines()

    device_pattern = re.compile(r"^(X\S*)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(sky130_fd_pr__\w+)\s+(.*)$")
    sizes = {}
    rewritten = []
    for line in lines:
        match = device_pattern.match(line)
        if not match:
            rewritten.append(line)
            continue
        name, drain, gate, source_node, bulk, device, parameters = match.groups()
        values = dict(assignments(parameters))
        multiplier = values.pop("m", "1")
        key = (device, tuple(sorted(values.items())))
        if key not in sizes:
            sizes[key] = f"dev{len(sizes)}"
        prefix = sizes[key]
        rewritten.append(f"M{name[1:]} {drain} {gate} {source_node} {bulk} {prefix} DEVICE:{prefix} m={multiplier}")

    definitions = device_definitions(arguments.corner, {device for device, _ in sizes})
    models = [f"* Generated by char/inputs/flatten_devices.py for corner {arguments.corner}"]
    device_parameters = {}
    for (device, values), prefix in sizes.items():
        cards, expressions, names = hoist(definitions[device], prefix, dict(values))
        models.append(f"* {prefix}: {device} " + " ".join(f"{k}={v}" for k, v in values))
        models += cards
        for name, expression in zip(names, expressions):
            if expression.startswith("{"):
                models.append(f".param {prefix}_device_{name} = {expression}")
        device_parameters[prefix] = " ".join(
            f"{name}={{{prefix}_device_{name}}}" if expression.startswith("{") else f"{name}={expression}"
            for name, expression in zip(names, expressions)
        )

    with open(arguments.output_models, "w") as output:
        output.write("\n".join(models) + "\n")
    with open(arguments.output_netlist, "w") as output:
        output.write(f"* Generated by char/inputs/flatten_devices.py from {os.path.basename(arguments.netlist)}\n")
        for line in rewritten:
            match = re.search(r"DEVICE:(dev\d+)", line)
            if match:
                line = line.replace(match.group(0), device_parameters[match.group(1)])
            output.write(line + "\n")
    print(f"{len(sizes)} device sizes")


if __name__ == "__main__":
    main()
