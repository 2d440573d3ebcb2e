#!/usr/bin/env python3
"""Pin activity of every cell of a flat netlist from a SAIF of its nets: saif_pins.py NETLIST NET_SAIF PIN_SAIF

The simulator records the nets of the block but not the ports inside the kit's cells, which are cell definitions,
while the timer reads the activity of cell pins. Each pin therefore takes the activity of its net."""
import re
import sys

TOP_SCOPE = ("lugworm_power_tb", "dut")


class SaifError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_net_saif(path):
    """Header lines and the activity of each net in the block's scope, by plain name"""
    with open(path) as handle:
        text = handle.read()
    header = {}
    for key in ("TIMESCALE", "DURATION"):
        match = re.search(r"\(" + key + r" ([^)]*)\)", text)
        if not match:
            raise SaifError(f"{path} has no {key}")
        header[key] = match.group(1).strip()

    # Only the nets of the block's own scope are taken
    scope = []
    nets = {}
    for line in text.splitlines():
        line = line.strip()
        opened = line.count("(") - line.count(")")
        if opened > 0:
            scope.append(unescape(line[len("(INSTANCE "):].strip()) if line.startswith("(INSTANCE ") else None)
        elif opened < 0:
            del scope[opened:]
        elif [name for name in scope if name] == list(TOP_SCOPE) and scope[-1] is None:
            match = re.match(r"\((\S+) (.*)\)$", line)
            if match:
                nets[unescape(match.group(1))] = dict(re.findall(r"\((T0|T1|TX|TC) (\d+)\)", match.group(2)))
    if not nets:
        raise SaifError(f"{path} has no nets under {'/'.join(TOP_SCOPE)}")
    return header, nets


def split_top(expression):
    """Parts of a concatenation, most significant first"""
    expression = expression.strip()
    if not (expression.startswith("{") and expression.endswith("}")):
        return [expression]
    parts = []
    current = ""
    for token in re.findall(r"\\\S+ |[^,]+|,", expression[1:-1]):
        if token == ",":
            parts.append(current.strip())
            current = ""
        else:
            current += token
    parts.append(current.strip())
    return parts


def read_cells(path):
    """Each cell of the netlist with the net on each pin bit"""
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^module +\w+ *\((.*?)\);", text, re.S | re.M)
    if not header:
        raise SaifError(f"{path} has no module")
    ports = set(re.findall(r"\w+", header.group(1)))
    body = text[header.end():]
    cells = []
    for cell, name, pins in re.findall(r"^ *(\w+) +(\\\S+ |\S+) *\((.*?)\);", body, re.S | re.M):
        if cell in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        connections = []
        for pin, expression in re.findall(r"\.(\w+)\(((?:\\\S+ |[^()])*)\)", pins):
            parts = split_top(expression)
            if parts == [""]:
                continue
            if len(parts) == 1:
                connections.append((pin, parts[0]))
            else:
                width = len(parts)
                for position, part in enumerate(parts):
                    connections.append((f"{pin}[{width - 1 - position}]", part))
        cells.append((unescape(name.strip()), connections))
    if not cells:
        raise SaifError(f"{path} has no cells")
    return ports, cells


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].strip()
    return expression


def constant(expression, duration):
    match = re.fullmatch(r"1'b([01])", expression.strip())
    if not match:
        return None
    if match.group(1) == "1":
        return {"T0": "0", "T1": duration, "TX": "0", "TC": "0"}
    return {"T0": duration, "T1": "0", "TX": "0", "TC": "0"}


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    if len(sys.argv) != 4:
        print(__doc__.splitlines()[0])
        return 1
    netlist, net_saif, pin_saif = sys.argv[1:]
    try:
        header, nets = read_net_saif(net_saif)
        ports, cells = read_cells(netlist)
    except (OSError, ValueError, SaifError) as error:
        print(f"FAIL pin activity: {error}")
        return 1

    duration = header["DURATION"]
    missing = []
    pins = 0
    with open(pin_saif, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {header['TIMESCALE']})\n(DURATION {duration})\n")
        out.write(f"(INSTANCE {TOP_SCOPE[0]}\n (INSTANCE {TOP_SCOPE[1]}\n  (NET\n")
        for name, counts in sorted(nets.items()):
            if name.split("[")[0] in ports:
                out.write(f"   ({saif_name(name)} {format_counts(counts)})\n")
        out.write("  )\n")
        for name, connections in cells:
            rows = []
            for pin, expression in connections:
                counts = constant(expression, duration) or nets.get(net_name(expression))
                if counts is None:
                    missing.append(f"{name}/{pin} on {net_name(expression)}")
                    continue
                rows.append(f"     ({saif_name(pin)} {format_counts(counts)})\n")
            if rows:
                pins += len(rows)
                out.write(f"  (INSTANCE {name}\n   (NET\n{''.join(rows)}   )\n  )\n")
        out.write(" )\n)\n)\n")

    print(f"pin activity: {pins} pins of {len(cells)} cells from {len(nets)} nets, {len(missing)} pins without a net")
    if missing:
        for row in missing[:20]:
            print(f"  no activity for {row}")
        print("FAIL pin activity: pins whose nets the simulator did not record")
        return 1
    print("PASS pin activity")
    return 0


def format_counts(counts):
    return " ".join(f"({key} {counts.get(key, '0')})" for key in ("T0", "T1", "TX", "TC"))


if __name__ == "__main__":
    sys.exit(main())
