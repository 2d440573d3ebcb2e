"""Deck and netlist functions of the input setup and hold benches."""

import os
import re

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
MODELS = os.path.join(PDK_ROOT, "sky130A/libs.tech/combined/sky130.lib.spice")
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
KIT_NETLIST = os.path.join(PDK_ROOT, f"sky130A/libs.ref/sky130_sram_macros/spice/{MACRO}.spice")

PERIPHERY_CELLS = ["control_logic_rw", "control_logic_r", "row_addr_dff", "col_addr_dff", "data_dff", "wmask_dff",
                   "pinvbuf", "hierarchical_predecode2x4", "hierarchical_predecode3x8", "pand2", "pand2_0", "pand3",
                   "pand3_0", "dff_buf_0", "sky130_fd_bd_sram__openram_write_driver"]

CORNERS = {
    "ss": {"models": "ss", "supply": 1.60, "temperature": 100},
    "tt": {"models": "tt", "supply": 1.80, "temperature": 25},
    "ff": {"models": "ff", "supply": 1.95, "temperature": -40},
}


class BenchError(Exception):
    pass


def header(title, corner):
    if corner not in CORNERS:
        raise BenchError(f"unknown corner {corner}")
    settings = CORNERS[corner]
    return [
        f"* {title}, {corner} {settings['supply']:.2f} V {settings['temperature']} C",
        f".lib {MODELS} {settings['models']}",
        f".temp {settings['temperature']}",
        ".option klu",
        f"vdd vdd 0 {settings['supply']}",
    ]


def errors(text):
    """Lines in which ngspice reports an error or a failed measurement."""
    found = []
    for line in text.splitlines():
        lower = line.lower()
        if "error" in lower or "failed" in lower or "warning: singular" in lower or "timestep too small" in lower:
            found.append(line.strip())
    return found


def measurements(text, names):
    """Values of the named measurements; every name must be present and ngspice must report no error."""
    problems = errors(text)
    if problems:
        raise BenchError("ngspice: " + " | ".join(problems[:5]))
    values = {}
    for line in text.splitlines():
        match = re.match(r"\s*(\w+)\s*=\s*([-+0-9.eE]+)", line)
        if match and match.group(1).lower() in names:
            values[match.group(1).lower()] = float(match.group(2))
    missing = [name for name in names if name not in values]
    if missing:
        raise BenchError("missing measurements: " + ", ".join(missing))
    return values


def subcircuits(netlist):
    """The kit netlist's subcircuits by name, as lists of lines."""
    blocks = {}
    name = None
    with open(netlist) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0].lower() == ".subckt":
                name = fields[1]
                blocks[name] = []
            if name:
                blocks[name].append(line.rstrip("\n"))
            if fields and fields[0].lower() == ".ends":
                name = None
    return blocks


def extract(netlist, tops, output):
    """Write the named subcircuits and every subcircuit below them, and nothing else, to output."""
    blocks = subcircuits(netlist)
    needed = []
    pending = list(tops)
    while pending:
        name = pending.pop()
        if name in needed:
            continue
        if name not in blocks:
            raise BenchError(f"subcircuit {name} not in {netlist}")
        needed.append(name)
        for line in blocks[name]:
            fields = [field for field in line.split() if "=" not in field]
            if fields and fields[0][0] in "xX" and fields[-1] in blocks:
                pending.append(fields[-1])
    with open(output, "w") as handle:
        handle.write(f"* Subcircuits of {os.path.basename(netlist)} below {', '.join(tops)}\n")
        for name in reversed(needed):
            handle.write("\n".join(blocks[name]) + "\n\n")
    return needed
