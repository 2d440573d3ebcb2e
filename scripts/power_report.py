#!/usr/bin/env python3
# Power table of a final layout by group, SRAM, clock tree and unit, for sign-off's run and our own runs

import argparse
import collections
import json
import math
import re
import sys
import tomllib

SRAM_CELL = "sky130_sram_1kbyte_1rw1r_32x256_8"
GROUP_KEYS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
GROUP_NAMES = {
    "power_mw": "Total",
    "internal_power_mw": "Internal",
    "switching_power_mw": "Switching",
    "leakage_power_mw": "Leakage",
    "clock_power_mw": "Clock",
    "sequential_power_mw": "Sequential",
    "combinational_power_mw": "Combinational",
    "macro_power_mw": "Macro",
}
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# The RTL's units, by the first levels of an instance name
UNITS = [
    ("u_combiner.u_refiner.", "Refiner"),
    ("u_combiner.", "Combiner"),
    ("u_interpolator.", "Interpolator"),
    ("u_midamble_estimator.", "Midamble estimator"),
    ("u_phase_tracker.", "Phase tracker"),
    ("u_data_buffer.", "Data buffer"),
    ("u_input.", "Input"),
    ("u_control.", "Control"),
    ("u_apb_regs.", "APB register file"),
    ("u_core_reset.", "Reset synchronizers"),
    ("u_apb_reset.", "Reset synchronizers"),
    ("status_event", "Top level"),
]
UNIT_ORDER = ["Input", "Phase tracker", "Midamble estimator", "Data buffer", "Interpolator", "Combiner", "Refiner",
              "Control", "APB register file", "Reset synchronizers", "Top level"]


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Liberty
def read_liberty(path):
    """Per cell: output pins, clock pins, whether it holds state or gates a clock, and each pin's edge energies."""
    cells = {}
    cell = None
    pin = None
    group = None
    leakage = {}
    for line in read_text(path).splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = {"outputs": set(), "clocks": set(), "state": False, "gate": False, "edge_energy": {}}
            cells[match.group(1)] = cell
            cell_name = match.group(1)
            pin = None
            continue
        if cell is None:
            continue
        match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w]+)(\[[^\]]*\])?"?\s*\)', line)
        if match:
            pin = match.group(2)
            group = None
            continue
        if re.match(r"\s*internal_power\s*\(", line):
            group = "power"
        elif re.match(r"\s*(timing|leakage_power)\s*\(", line):
            group = None
        if re.match(r'\s*(ff|latch)\s*\(', line):
            cell["state"] = True
        if "clock_gating_integrated_cell" in line:
            cell["gate"] = True
        if pin is not None and re.search(r'\bdirection\s*:\s*"?output', line):
            cell["outputs"].add(pin)
        if pin is not None and re.search(r'\bclock\s*:\s*"?true', line):
            cell["clocks"].add(pin)
        match = re.match(r'\s*cell_leakage_power\s*:\s*([-+.\deE]+)', line)
        if match:
            leakage[cell_name] = float(match.group(1))
        match = re.match(r'\s*values\s*\(\s*"([-+.\deE]+)"\s*\)', line)
        if match and pin is not None and group == "power":
            cell["edge_energy"].setdefault(pin, []).append(float(match.group(1)))
    if not cells:
        fail(f"{path} holds no cell")
    for name, value in leakage.items():
        cells[name]["leakage"] = value
    return cells


def sram_view(path):
    """Energy of one clk0 and one clk1 edge, and leakage, of the SRAM's Liberty view."""
    cells = read_liberty(path)
    if SRAM_CELL not in cells:
        fail(f"{path} has no cell {SRAM_CELL}")
    cell = cells[SRAM_CELL]
    view = {}
    for pin in ("clk0", "clk1"):
        energies = set(cell["edge_energy"].get(pin, []))
        if len(energies) != 1:
            fail(f"{path}: {pin} of {SRAM_CELL} has edge energies {sorted(energies)}, expected one value")
        view[pin] = energies.pop()
    if "leakage" not in cell:
        fail(f"{path}: {SRAM_CELL} has no cell_leakage_power")
    view["leakage_mw"] = cell["leakage"]
    return view


# Netlist
def strip_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Instances with their cell and pin connections, and the nets joined by assign statements."""
    text = re.sub(r"//[^\n]*", "", read_text(path))
    instances = {}
    aliases = []
    ports = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "module", "endmodule")):
            continue
        if statement.startswith(("input", "output", "inout")):
            for name in re.split(r"[\s,]+", re.sub(r"^(input|output|inout)\s*(\[[^\]]*\])?", "", statement)):
                if name:
                    ports.add(name)
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                fail(f"{path}: cannot read '{statement[:80]}'")
            aliases.append((strip_name(match.group(1)), strip_name(match.group(2))))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: cannot read '{statement[:80]}'")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            if net.startswith("{"):
                pins[pin] = [strip_name(part) for part in net[1:-1].split(",") if part.strip()]
            elif net:
                pins[pin] = [strip_name(net)]
        instances[strip_name(name)] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances, aliases, ports


def join_aliases(aliases):
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)
    return find


class Design:
    def __init__(self, netlist_path, liberty):
        instances, aliases, self.ports = read_netlist(netlist_path)
        self.find = join_aliases(aliases)
        self.liberty = liberty
        self.instances = instances
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            outputs = liberty.get(cell, {}).get("outputs", set())
            for pin, nets in pins.items():
                for net in nets:
                    if re.match(r"\d+'[bh]", net):
                        continue
                    net = self.find(net)
                    if pin in outputs:
                        self.drivers[net] = name
                    else:
                        self.sinks[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def kind(self, name):
        return self.liberty.get(self.cell(name), {})

    def output_nets(self, name):
        cell, pins = self.instances[name]
        outputs = self.liberty.get(cell, {}).get("outputs", set())
        return [self.find(net) for pin, nets in pins.items() if pin in outputs for net in nets]

    def input_nets(self, name):
        cell, pins = self.instances[name]
        outputs = self.liberty.get(cell, {}).get("outputs", set())
        return [self.find(net) for pin, nets in pins.items() if pin not in outputs for net in nets]


def clock_kind(cell):
    if "sdlclkp" in cell or "dlclkp" in cell:
        return "gate"
    if re.search(r"__(clkdlybuf|dlygate|dlymetal|dlybuf)", cell):
        return "delay"
    if re.search(r"__(clkbuf|clkinv|buf|inv|clkinvlp)_", cell):
        return "buffer"
    return "other"


def trace_clocks(design, clock_ports):
    """Cells of the clock network from the clock ports, and each register's clock gating."""
    tree = {}
    registers = {}
    queue = collections.deque((design.find(port), False) for port in clock_ports)
    seen = set()
    while queue:
        net, gated = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.sinks.get(net, []):
            kind = design.kind(name)
            cell = design.cell(name)
            if kind.get("gate"):
                if pin in kind["clocks"]:
                    tree[name] = "gate"
                    queue.extend((out, True) for out in design.output_nets(name))
                continue
            if kind.get("state") or cell == SRAM_CELL:
                if pin in kind.get("clocks", set()):
                    registers[name] = gated
                continue
            tree[name] = clock_kind(cell)
            queue.extend((out, gated) for out in design.output_nets(name))
    if not tree:
        fail(f"no clock tree found from the ports {', '.join(clock_ports)}")
    return tree, registers


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def classify(design, clock_ports):
    """Category of every instance of the netlist: clock tree, SRAM, register or combinational, by unit."""
    tree, clocked = trace_clocks(design, clock_ports)
    category = {}
    labels = {}
    for name, (cell, _) in design.instances.items():
        kind = design.kind(name)
        if name in tree:
            category[name] = ("clock", tree[name])
        elif cell == SRAM_CELL:
            category[name] = ("sram", unit_of(name) or "Top level")
            labels[name] = category[name][1]
        elif name.startswith("spare_"):
            category[name] = ("special", "Spare cells")
        elif kind.get("state"):
            unit = unit_of(name) or "Top level"
            gating = "gated" if clocked.get(name) else ("ungated" if name in clocked else "unclocked")
            category[name] = ("register", unit, gating)
            labels[name] = unit
        elif re.search(r"__(decap|fill|tapvpwrvgnd)", cell):
            category[name] = ("special", "Decap, fill and tap cells")
        elif re.search(r"__(conb|diode)_", cell):
            category[name] = ("special", "Tie cells and antenna diodes")
        elif name.startswith(("scan_enable_buffer", "scan_in_buffer", "scan_out_buffer")):
            category[name] = ("special", "Scan enable and scan port buffers")
        else:
            unit = unit_of(name)
            category[name] = ("logic", unit)
            if unit:
                labels[name] = unit

    # Unnamed logic takes the unit of the nearest named cell that it feeds, and failing that, of the nearest
    # named cell that feeds it
    def spread(forward):
        queue = collections.deque(sorted(labels))
        while queue:
            name = queue.popleft()
            nets = design.output_nets(name) if forward else design.input_nets(name)
            for net in nets:
                neighbours = [sink for sink, _ in design.sinks.get(net, [])] if forward else \
                    [design.drivers[net]] if net in design.drivers else []
                for other in neighbours:
                    if other not in labels and category[other][0] == "logic":
                        labels[other] = labels[name]
                        queue.append(other)

    spread(forward=False)
    spread(forward=True)
    for name, entry in category.items():
        if entry[0] == "logic":
            category[name] = ("logic", labels.get(name, "Not assigned"))
    return category


# Power inputs
def read_instances(path):
    """Per-instance power in watts, with every line checked."""
    power = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        fail(f"{path}: the first line is not the header {' '.join(INSTANCE_HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(INSTANCE_HEADER):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(INSTANCE_HEADER)}: '{line[:80]}'")
        name, cell = fields[0], fields[1]
        if not name or not cell:
            fail(f"{path}:{number}: empty instance or cell name")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power value is not a number: '{line[:80]}'")
        # Liberty's internal power tables hold small negative values for some cells and slews
        if not all(math.isfinite(value) for value in values):
            fail(f"{path}:{number}: a power value is not finite")
        if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
            fail(f"{path}:{number}: total {values[3]} is not internal + switching + leakage")
        if name in power:
            fail(f"{path}:{number}: instance {name} appears twice")
        power[name] = (cell, values)
    if not power:
        fail(f"{path} lists no instance")
    return power


def signoff_figures(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    figures = report.get("figures", {})
    result = {}
    for key in GROUP_KEYS:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path}: figure {key} is missing or not a number")
        result[key] = float(value)
    return result


def own_figures(path, macro_mw, macro_count):
    """The timer's groups in watts, with the SRAM limit's power added to macro and total as sign-off adds it."""
    groups = {}
    lines = read_text(path).splitlines()
    header = ["group", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: the first line is not the header {' '.join(header)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        try:
            groups[fields[0]] = [float(field) for field in fields[1:]]
        except ValueError:
            fail(f"{path}:{number}: a power value is not a number")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in groups:
            fail(f"{path}: group {group} is missing")
    added = macro_mw * macro_count
    total = groups["Total"]
    return {
        "power_mw": total[3] * 1e3 + added,
        "internal_power_mw": total[0] * 1e3,
        "switching_power_mw": total[1] * 1e3,
        "leakage_power_mw": total[2] * 1e3,
        "clock_power_mw": groups["Clock"][3] * 1e3,
        "sequential_power_mw": groups["Sequential"][3] * 1e3,
        "combinational_power_mw": groups["Combinational"][3] * 1e3,
        "macro_power_mw": groups["Macro"][3] * 1e3 + added,
    }


def macro_limit(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    value = limits.get("power", {}).get("macro_mw", {}).get(SRAM_CELL)
    if not isinstance(value, (int, float)):
        fail(f"{path}: no [power] macro_mw for {SRAM_CELL}")
    return float(value)


# Sums
def summarize(category, power):
    """Power in mW by the table's rows for one run."""
    rows = collections.defaultdict(float)
    counts = collections.Counter()
    for name, (cell, values) in power.items():
        internal, switching, leakage, total = (value * 1e3 for value in values)
        entry = category.get(name)

        # Taps, fill and antenna diodes stand in the layout alone
        if entry is None:
            if re.search(r"__(decap|fill|tapvpwrvgnd)", cell):
                entry = ("special", "Decap, fill and tap cells")
            elif re.search(r"__diode_", cell):
                entry = ("special", "Tie cells and antenna diodes")
            else:
                fail(f"instance {name} ({cell}) is not in the netlist, which must be of another layout")
        rows["all"] += total
        kind = entry[0]
        if kind == "clock":
            rows[("clock", entry[1])] += internal + leakage
            rows[("clock", "nets")] += switching
            rows[("clock", "total")] += total
            counts[("clock", entry[1])] += 1
        elif kind == "sram":
            rows[("sram", "total")] += total
            rows[("sram", "internal")] += internal
            rows[("sram", "switching")] += switching
            rows[("sram", "leakage")] += leakage
            counts[("sram", "total")] += 1
        elif kind == "register":
            rows[("register", entry[1], entry[2])] += total
            rows[("register", "total")] += total
            counts[("register", entry[1], entry[2])] += 1
        else:
            rows[(kind, entry[1])] += total
            rows[(kind, "total")] += total
            counts[(kind, entry[1])] += 1
    missing = [name for name, entry in category.items() if name not in power and entry[0] != "special"]
    if missing:
        fail(f"{len(missing)} instances of the netlist have no power, {missing[0]} among them")
    return rows, counts


def format_mw(value):
    return f"{value:.2f}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return "\n".join(lines) + "\n"


def build_table(runs, category, macro_mw, views, period_ns, generator):
    names = [run["name"] for run in runs]
    header = ["mW"] + names
    out = [f".. Generated by {generator}; do not edit.", ""]

    # Groups
    rows = []
    for key in GROUP_KEYS:
        rows.append([GROUP_NAMES[key]] + [format_mw(run["figures"][key]) for run in runs])
    out.append(list_table("Power by sign-off's groups (typical corner, SRAM limit included)", header, rows))

    # SRAMs
    count = runs[0]["counts"][("sram", "total")]
    edge_pj = views["signoff"]["clk0"]
    edges_mw = (views["signoff"]["clk0"] + views["signoff"]["clk1"]) * 2 / period_ns
    rows = [
        [f"Liberty power of the {count} macros"] + [format_mw(run["rows"][("sram", "total")]) for run in runs],
        ["of which internal, all on clk0 and clk1 edges"] +
        [format_mw(run["rows"][("sram", "internal")]) for run in runs],
        ["of which read data nets (switching)"] + [format_mw(run["rows"][("sram", "switching")]) for run in runs],
        ["of which leakage"] + [format_mw(run["rows"][("sram", "leakage")]) for run in runs],
        [f"Specification's {macro_mw:g} mW per macro, added by the limits"] +
        [format_mw(macro_mw * run["counts"][("sram", "total")]) for run in runs],
        ["SRAM figure (sign-off's macro group)"] + [format_mw(run["figures"]["macro_power_mw"]) for run in runs],
    ]
    out.append(list_table("The ten SRAMs", header, rows))
    out.append(
        f"Both SRAM views charge {edge_pj:.4g} pJ on every rising and falling edge of clk0 and of clk1, whether "
        f"or not the port is selected (sign-off's view {views['signoff']['clk0']:.6g} and "
        f"{views['signoff']['clk1']:.6g} pJ, the kit's {views['kit']['clk0']:.6g} and {views['kit']['clk1']:.6g} "
        f"pJ). With both port clocks running at {period_ns:g} ns that is {edges_mw:.3f} mW for each macro, "
        f"{edges_mw * count:.2f} mW for all {count}, and a gated port clock saves its share on every edge that it "
        f"holds back. Leakage is {views['signoff']['leakage_mw'] * 1e3:.2f} uW "
        f"a macro in sign-off's view and {views['kit']['leakage_mw'] * 1e3:.2f} uW in the kit's.\n")

    # Clock tree
    labels = [("buffer", "Buffers and inverters"), ("gate", "Clock gates"), ("delay", "Delay cells"),
              ("other", "Other cells on a clock net")]
    rows = []
    for key, label in labels:
        number = runs[0]["counts"][("clock", key)]
        if number:
            rows.append([f"{label} ({number}), internal and leakage"] +
                        [format_mw(run["rows"][("clock", key)]) for run in runs])
    rows.append(["Clock nets driven by these cells (switching)"] +
                [format_mw(run["rows"][("clock", "nets")]) for run in runs])
    rows.append(["Clock tree"] + [format_mw(run["rows"][("clock", "total")]) for run in runs])
    out.append(list_table("Clock tree of clk and pclk", header, rows))

    # Registers
    rows = []
    for unit in UNIT_ORDER:
        gated = runs[0]["counts"][("register", unit, "gated")]
        ungated = runs[0]["counts"][("register", unit, "ungated")]
        if gated + ungated == 0:
            continue
        rows.append([f"{unit} ({gated} gated, {ungated} ungated)"] +
                    [f"{format_mw(run['rows'][('register', unit, 'gated')])} / "
                     f"{format_mw(run['rows'][('register', unit, 'ungated')])}" for run in runs])
    unclocked = sum(number for key, number in runs[0]["counts"].items()
                    if key[0] == "register" and key[2] == "unclocked")
    if unclocked:
        rows.append([f"Registers with no clock found ({unclocked})"] +
                    [format_mw(sum(value for key, value in run["rows"].items()
                                   if key[0] == "register" and len(key) == 3 and key[2] == "unclocked"))
                     for run in runs])
    rows.append(["All registers"] + [format_mw(run["rows"][("register", "total")]) for run in runs])
    out.append(list_table("Registers by unit, gated / ungated (clock pins and data)", header, rows))

    # Logic
    rows = []
    for unit in UNIT_ORDER + ["Not assigned"]:
        number = runs[0]["counts"][("logic", unit)]
        if number:
            rows.append([f"{unit} ({number})"] + [format_mw(run["rows"][("logic", unit)]) for run in runs])
    for label in ("Scan enable and scan port buffers", "Spare cells", "Tie cells and antenna diodes",
                  "Decap, fill and tap cells"):
        number = runs[0]["counts"][("special", label)]
        if number:
            rows.append([f"{label} ({number})"] + [format_mw(run["rows"][("special", label)]) for run in runs])
    rows.append(["All combinational logic and other cells"] +
                [format_mw(run["rows"][("logic", "total")] + run["rows"][("special", "total")]) for run in runs])
    out.append(list_table("Combinational logic by unit", header, rows))

    # Check of the sums
    rows = [["Sum of the rows above"] +
            [format_mw(run["rows"][("clock", "total")] + run["rows"][("sram", "total")] +
                       run["rows"][("register", "total")] + run["rows"][("logic", "total")] +
                       run["rows"][("special", "total")]) for run in runs],
            ["Sum of all instances"] + [format_mw(run["rows"]["all"]) for run in runs],
            ["Groups' total less the SRAM limit"] +
            [format_mw(run["figures"]["power_mw"] - macro_mw * run["counts"][("sram", "total")]) for run in runs]]
    out.append(list_table("Sums", header, rows))
    return "\n".join(out)


def check_sums(run, macro_mw):
    rows = run["rows"]
    parts = rows[("clock", "total")] + rows[("sram", "total")] + rows[("register", "total")] + \
        rows[("logic", "total")] + rows[("special", "total")]
    if abs(parts - rows["all"]) > 1e-6:
        fail(f"{run['name']}: the rows add to {parts:.6f} mW, the instances to {rows['all']:.6f} mW")
    listed = run["figures"]["power_mw"] - macro_mw * run["counts"][("sram", "total")]
    if abs(listed - rows["all"]) > 0.01 * max(listed, 1e-3):
        fail(f"{run['name']}: the instances add to {rows['all']:.3f} mW, the groups' total less the SRAM limit is "
             f"{listed:.3f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--kit-sram-lib", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the layout")
    parser.add_argument("--signoff-name", default="Sign-off")
    parser.add_argument("--own", action="append", default=[], metavar="NAME=FOLDER",
                        help="a run of our own: a folder with instances.tsv and groups.tsv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = json.loads(read_text(args.design))
        period_ns = float(design["clocks"][0]["period_ns"])
        clock_ports = [clock["port"] for clock in design["clocks"]]
        macro_mw = macro_limit(args.limits)
        views = {"signoff": sram_view(f"{args.signoff}/power/macro0.lib"), "kit": sram_view(args.kit_sram_lib)}
        liberty = read_liberty(args.cell_lib)
        liberty[SRAM_CELL] = read_liberty(args.kit_sram_lib)[SRAM_CELL]
        category = classify(Design(args.netlist, liberty), clock_ports)

        sources = [(args.signoff_name, f"{args.signoff}/power/instances.tsv", f"{args.signoff}/report.json")]
        for entry in args.own:
            if "=" not in entry:
                fail(f"--own {entry}: expected NAME=FOLDER")
            name, folder = entry.split("=", 1)
            sources.append((name, f"{folder}/instances.tsv", f"{folder}/groups.tsv"))

        runs = []
        for name, instances, groups in sources:
            power = read_instances(instances)
            rows, counts = summarize(category, power)
            macros = counts[("sram", "total")]
            if groups.endswith(".json"):
                figures = signoff_figures(groups)
            else:
                figures = own_figures(groups, macro_mw, macros)
            run = {"name": name, "rows": rows, "counts": counts, "figures": figures}
            check_sums(run, macro_mw)
            runs.append(run)

        generator = "scripts/power_report.py (make power-report)"
        table = build_table(runs, category, macro_mw, views, period_ns, generator)
    except ReportError as error:
        print(f"FAIL power report: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(table)
    print(f"power report: {len(runs)} runs into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
