#!/usr/bin/env python3
"""Corner timing views of the SRAM macro, from the kit's typical view and the measured table."""

import argparse
import csv
import math
import re
import sys
from itertools import product
from pathlib import Path

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Corner name, file tag, supply and temperature
CORNERS = {
    "ss": ("ss_100C_1v60", 1.60, 100.0),
    "tt": ("tt_025C_1v80", 1.80, 25.0),
    "ff": ("ff_n40C_1v95", 1.95, -40.0),
}

COLUMNS = ["corner", "quantity", "pin", "related", "clock_slew_ns", "pin_slew_ns", "load_pf", "value_ns",
           "netlist", "run"]
NETLISTS = {"whole", "reduced", "periphery", "extracted", "drawn", "wired", "scaled"}

PORT_OF_CLOCK = {"clk0": "0", "clk1": "1"}
OUTPUTS = {"dout0": "clk0", "dout1": "clk1"}
INPUTS = {"addr0": "clk0", "din0": "clk0", "wmask0": "clk0", "csb0": "clk0", "web0": "clk0",
          "addr1": "clk1", "csb1": "clk1"}

# Quantities by the grid they are measured on
READ = ["access_rise", "access_fall", "slew_rise", "slew_fall"]
VALID = ["valid_rise", "valid_fall"]
VALID_SLEW = ["valid_slew_rise", "valid_slew_fall"]
CONSTRAINT = ["setup_rise", "setup_fall", "hold_rise", "hold_fall"]
PULSE = ["min_pulse_high", "min_pulse_low"]

# Least grids of the table's contract
CLOCK_SLEWS = [0.02, 0.05, 0.1, 0.2, 0.3]
PIN_SLEWS = [0.02, 0.05, 0.1, 0.2]
LOADS = [0.002, 0.007, 0.028]

# Repair aims at this slew on the address, data, mask, select and write enable inputs, under the specification's
# 0.1 ns at sign-off, because release 1.2's repair aimed at 0.1 ns and ended at 0.097 ns.
INPUT_SLEW_LIMIT = 0.09


class TableError(Exception):
    pass


# Table
def number(text, row, column):
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"line {row}: {column} is not a number: {text!r}")
    if not math.isfinite(value):
        raise TableError(f"line {row}: {column} is not a finite number: {text!r}")
    return value


def read_table(path):
    """Rows keyed by (corner, quantity, pin, related) to {(clock slew, pin slew, load): value}."""
    series = {}
    sources = set()
    header = None
    with open(path, newline="") as handle:
        for line_number, fields in enumerate(csv.reader(handle), 1):
            if not fields or (len(fields) == 1 and not fields[0].strip()):
                continue
            if fields[0].startswith("#"):
                continue
            if header is None:
                if fields != COLUMNS:
                    raise TableError(f"line {line_number}: header is not {','.join(COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise TableError(f"line {line_number}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, (field.strip() for field in fields)))
            key, point = parse_row(row, line_number)
            points = series.setdefault(key, {})
            if point in points:
                raise TableError(f"line {line_number}: {'/'.join(key)} at {point} is given twice")
            points[point] = number(row["value_ns"], line_number, "value_ns")
            sources.add((row["netlist"], row["run"]))
    if header is None:
        raise TableError("no header line")
    return series, sources


def parse_row(row, line):
    corner = row["corner"]
    quantity = row["quantity"]
    pin = row["pin"]
    related = row["related"]
    if corner not in CORNERS:
        raise TableError(f"line {line}: unknown corner {corner!r}")
    if row["netlist"] not in NETLISTS:
        raise TableError(f"line {line}: unknown netlist {row['netlist']!r}")
    if not row["run"]:
        raise TableError(f"line {line}: no run")

    # Pins and the axes each quantity uses
    if quantity in READ + VALID + VALID_SLEW:
        if OUTPUTS.get(pin) != related:
            raise TableError(f"line {line}: {quantity} needs dout0 from clk0 or dout1 from clk1, not {pin} from {related}")
        axes = ("clock_slew_ns", "load_pf")
    elif quantity in CONSTRAINT:
        if INPUTS.get(pin) != related:
            raise TableError(f"line {line}: {quantity} of {pin!r} related to {related!r} is not an input of that clock")
        axes = ("clock_slew_ns", "pin_slew_ns")
    elif quantity in PULSE:
        if pin not in PORT_OF_CLOCK or related != pin:
            raise TableError(f"line {line}: {quantity} needs clk0 or clk1 as pin and related, not {pin} and {related}")
        axes = ("clock_slew_ns",)
    else:
        raise TableError(f"line {line}: unknown quantity {quantity!r}")

    point = []
    for column in ("clock_slew_ns", "pin_slew_ns", "load_pf"):
        if column in axes:
            value = number(row[column], line, column)
            if value <= 0:
                raise TableError(f"line {line}: {column} must be above 0, not {value}")
            point.append(value)
        elif row[column]:
            raise TableError(f"line {line}: {quantity} takes no {column}")
        else:
            point.append(None)
    return (corner, quantity, pin, related), tuple(point)


# Checks of the table
def grid_of(points):
    axes = [sorted({point[i] for point in points}) for i in range(3)]
    return [axis if axis != [None] else None for axis in axes]


def check_series(key, points):
    """Full grid, the contract's least grid, signs and order; returns the grid."""
    corner, quantity, pin, related = key
    name = f"{corner} {quantity} {pin}/{related}"
    grid = grid_of(points)
    for point in product(*[axis if axis is not None else [None] for axis in grid]):
        if point not in points:
            shown = ", ".join(f"{value:g}" for value in point if value is not None)
            raise TableError(f"{name}: no figure at grid point ({shown})")
    least = {0: CLOCK_SLEWS, 1: PIN_SLEWS, 2: LOADS}
    label = {0: "clock slew", 1: "pin slew", 2: "load"}
    for index, axis in enumerate(grid):
        if axis is None:
            continue
        missing = [value for value in least[index] if not any(math.isclose(value, point) for point in axis)]
        if missing:
            raise TableError(f"{name}: {label[index]} grid lacks {', '.join(f'{value:g}' for value in missing)}")

    # Times that can't be negative, and that grow with load
    if quantity not in CONSTRAINT:
        for point, value in points.items():
            if value <= 0:
                raise TableError(f"{name}: {value:g} ns at {point_text(point)} must be above 0")
    if quantity in READ + VALID + VALID_SLEW:
        for clock_slew in grid[0]:
            values = [points[(clock_slew, None, load)] for load in grid[2]]
            for (low, high), (first, second) in zip(zip(grid[2], grid[2][1:]), zip(values, values[1:])):
                if second < first:
                    raise TableError(f"{name}: falls from {first:g} to {second:g} ns as the load grows from "
                                     f"{low:g} to {high:g} pF at {clock_slew:g} ns of clock slew")
    return grid


def point_text(point):
    return "(" + ", ".join(f"{value:g}" for value in point if value is not None) + ")"


def check_table(series):
    for corner in CORNERS:
        if not any(key[0] == corner for key in series):
            raise TableError(f"corner {corner} is missing")
    for corner in CORNERS:
        for output, clock in OUTPUTS.items():
            # The read data may move one way only after the falling edge, but then with both delay and slew
            directions = [direction for direction in ("rise", "fall")
                          if (corner, f"access_{direction}", output, clock) in series]
            if not directions:
                raise TableError(f"{corner} access_rise and access_fall {output}/{clock} are both missing")
            for direction in ("rise", "fall"):
                has_access = (corner, f"access_{direction}", output, clock) in series
                has_slew = (corner, f"slew_{direction}", output, clock) in series
                if has_access != has_slew:
                    missing = "slew" if has_access else "access"
                    raise TableError(f"{corner} {missing}_{direction} {output}/{clock} is missing")
            if not any((corner, quantity, output, clock) in series for quantity in VALID):
                raise TableError(f"{corner} valid_rise and valid_fall {output}/{clock} are both missing")
            for quantity in VALID_SLEW:
                valid = quantity.replace("_slew", "")
                if (corner, quantity, output, clock) in series and (corner, valid, output, clock) not in series:
                    raise TableError(f"{corner} {quantity} {output}/{clock} has no {valid}")
            for direction in ("rise", "fall"):
                if (corner, f"valid_{direction}", output, clock) not in series:
                    continue
                if not any((corner, f"{slew}_{direction}", output, clock) in series for slew in ("valid_slew", "slew")):
                    raise TableError(f"{corner} valid_{direction} {output}/{clock} has no slew")
        for pin, clock in INPUTS.items():
            for quantity in CONSTRAINT:
                if (corner, quantity, pin, clock) not in series:
                    raise TableError(f"{corner} {quantity} {pin}/{clock} is missing")
        for clock in PORT_OF_CLOCK:
            for quantity in PULSE:
                if (corner, quantity, clock, clock) not in series:
                    raise TableError(f"{corner} {quantity} {clock}/{clock} is missing")
    return {key: check_series(key, points) for key, points in sorted(series.items())}


# Liberty
class Group:
    def __init__(self, kind, args, items=None):
        self.kind = kind
        self.args = args
        self.items = items if items is not None else []

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and (kind is None or item.kind == kind)]

    def find(self, kind, args):
        for group in self.groups(kind):
            if group.args == args:
                return group
        raise TableError(f"the kit's view has no {kind}({args})")

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, Attribute) and item.name == name:
                return item
        return None

    def set(self, name, value):
        item = self.attribute(name)
        if item is None:
            self.items.insert(0, Attribute(name, value))
        else:
            item.value = value

    def drop(self, predicate):
        self.items = [item for item in self.items if not predicate(item)]


class Attribute:
    def __init__(self, name, value, complex_form=False):
        self.name = name
        self.value = value
        self.complex_form = complex_form


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def group_body():
        nonlocal position
        items = []
        while stream[position] != "}":
            name = stream[position]
            position += 1
            if stream[position] == ":":
                position += 1
                value = []
                while stream[position] not in (";", "}"):
                    value.append(stream[position])
                    position += 1
                if stream[position] == ";":
                    position += 1
                items.append(Attribute(name, " ".join(value)))
            elif stream[position] == "(":
                position += 1
                args = []
                while stream[position] != ")":
                    args.append(stream[position])
                    position += 1
                position += 1
                args_text = "".join(token + " " if token == "," else token for token in args)
                if stream[position] == "{":
                    position += 1
                    body = group_body()
                    position += 1
                    items.append(Group(name, args_text, body))
                else:
                    if stream[position] == ";":
                        position += 1
                    items.append(Attribute(name, args_text, complex_form=True))
            else:
                raise TableError(f"the kit's view does not parse near {name!r}")
        return items

    if stream[:2] != ["library", "("] or stream[3:5] != [")", "{"]:
        raise TableError("the kit's view does not start with a library group")
    position = 5
    return Group("library", stream[2], group_body())


def write_liberty(group, depth=0):
    pad = "    " * depth
    lines = [f"{pad}{group.kind} ({group.args}) {{"]
    for item in group.items:
        if isinstance(item, Group):
            lines.extend(write_liberty(item, depth + 1))
        elif item.complex_form:
            lines.append(f"{pad}    {item.name} ({item.value}) ;")
        else:
            lines.append(f"{pad}    {item.name} : {item.value} ;")
    lines.append(f"{pad}}}")
    return lines


def index_text(values):
    return '"' + ", ".join(f"{value:g}" for value in values) + '"'


def values_text(rows):
    return ", ".join('"' + ", ".join(f"{value:.4f}" for value in row) + '"' for row in rows)


def table(kind, template, indexes, rows):
    items = [Attribute(f"index_{i + 1}", index_text(values), complex_form=True) for i, values in enumerate(indexes)]
    items.append(Attribute("values", values_text(rows), complex_form=True))
    return Group(kind, template, items)


def read_table_group(kind, points, grid):
    clock_slews, _, loads = grid
    rows = [[points[(slew, None, load)] for load in loads] for slew in clock_slews]
    return table(kind, "sram_delay", [clock_slews, loads], rows)


def constraint_table_group(kind, points, grid):
    clock_slews, pin_slews, _ = grid
    rows = [[points[(slew, pin_slew, None)] for pin_slew in pin_slews] for slew in clock_slews]
    return table(kind, "sram_constraint", [clock_slews, pin_slews], rows)


def pulse_table_group(kind, points, grid):
    clock_slews = grid[0]
    return table(kind, "sram_pulse", [clock_slews], [[points[(slew, None, None)] for slew in clock_slews]])


def corner_view(kit, corner, series, grids):
    tag, voltage, temperature = CORNERS[corner]
    library = parse_liberty(kit)
    library.args = f"{MACRO}_{tag}_lib"

    # Operating point
    conditions = library.groups("operating_conditions")
    if len(conditions) != 1:
        raise TableError("the kit's view does not hold exactly one operating_conditions group")
    conditions[0].args = tag
    conditions[0].set("process", "1.0")
    conditions[0].set("voltage", f"{voltage:g}")
    conditions[0].set("temperature", f"{temperature:g}")
    library.set("default_operating_conditions", tag)
    library.set("nom_voltage", f"{voltage:g}")
    library.set("nom_temperature", f"{temperature:g}")

    # No default slew limit. Every input gets its own below, and the read data leave with an edge slower than the
    # kit's default 0.5 ns at any load at ss, so the constraints' own limit holds those pins.
    library.drop(lambda item: isinstance(item, Attribute) and item.name == "default_max_transition")
    for item in library.items:
        if isinstance(item, Attribute) and item.name == "voltage_map" and item.value.startswith("VCCD1"):
            item.value = f"VCCD1, {voltage:g}"

    # Templates of the measured tables; each table gives its own index
    position = library.items.index(conditions[0]) + 1
    library.items[position:position] = [
        Group("lu_table_template", "sram_delay", [Attribute("variable_1", "input_net_transition"),
                                                   Attribute("variable_2", "total_output_net_capacitance")]),
        Group("lu_table_template", "sram_constraint", [Attribute("variable_1", "related_pin_transition"),
                                                        Attribute("variable_2", "constrained_pin_transition")]),
        Group("lu_table_template", "sram_pulse", [Attribute("variable_1", "related_pin_transition")]),
    ]

    cell = library.find("cell", MACRO)
    # Every table of the corner reaches this clock slew
    largest_clock_slew = min(grids[key][0][-1] for key in grids if key[0] == corner)

    # Read data: access and slew after the falling edge, and how long the last word stays after a rising edge
    for output, clock in OUTPUTS.items():
        width = cell.find("bus", output).groups("pin")
        if len(width) != 1:
            raise TableError(f"the kit's view has no single pin group under bus {output}")
        pin = width[0]
        pin.drop(lambda item: isinstance(item, Group) and item.kind == "timing")
        key = lambda quantity: (corner, quantity, output, clock)
        access = Group("timing", "", [
            Attribute("related_pin", f'"{clock}"'),
            Attribute("timing_type", "falling_edge"),
            Attribute("timing_sense", "non_unate"),
        ])
        directions = [direction for direction in ("rise", "fall") if key(f"access_{direction}") in series]
        for direction in directions:
            access.items.append(read_table_group(f"cell_{direction}", series[key(f"access_{direction}")],
                                                 grids[key(f"access_{direction}")]))
        for direction in directions:
            access.items.append(read_table_group(f"{direction}_transition", series[key(f"slew_{direction}")],
                                                 grids[key(f"slew_{direction}")]))
        valid = Group("timing", "", [
            Attribute("related_pin", f'"{clock}"'),
            Attribute("timing_type", "rising_edge"),
            Attribute("timing_sense", "non_unate"),
        ])
        for direction in ("rise", "fall"):
            if key(f"valid_{direction}") not in series:
                continue
            valid.items.append(read_table_group(f"cell_{direction}", series[key(f"valid_{direction}")],
                                                grids[key(f"valid_{direction}")]))
            slew = key(f"valid_slew_{direction}") if key(f"valid_slew_{direction}") in series else key(f"slew_{direction}")
            valid.items.append(read_table_group(f"{direction}_transition", series[slew], grids[slew]))
        pin.items.extend([access, valid])
        bus = cell.find("bus", output)
        bus.set("max_capacitance", f"{max(grids[key(f'access_{direction}')][2][-1] for direction in directions):g}")

    # Setup and hold on every input, and the slew that repair aims at
    for name, clock in INPUTS.items():
        holder = cell.groups("bus") + cell.groups("pin")
        group = next((item for item in holder if item.args == name), None)
        if group is None:
            raise TableError(f"the kit's view has no input {name}")
        group.drop(lambda item: isinstance(item, Attribute) and item.name == "max_transition")
        group.items.insert(2, Attribute("max_transition", f"{INPUT_SLEW_LIMIT:g}"))
        target = group.groups("pin")[0] if group.kind == "bus" else group
        target.drop(lambda item: isinstance(item, Group) and item.kind == "timing")
        key = lambda quantity: (corner, quantity, name, clock)
        for check in ("setup", "hold"):
            target.items.append(Group("timing", "", [
                Attribute("related_pin", f'"{clock}"'),
                Attribute("timing_type", f"{check}_rising"),
                constraint_table_group("rise_constraint", series[key(f"{check}_rise")], grids[key(f"{check}_rise")]),
                constraint_table_group("fall_constraint", series[key(f"{check}_fall")], grids[key(f"{check}_fall")]),
            ]))

    # Clocks: pulse widths, and a slew limit at the end of the measured range
    for clock in PORT_OF_CLOCK:
        pin = cell.find("pin", clock)
        pin.drop(lambda item: isinstance(item, Attribute) and item.name == "max_transition")
        pin.items.insert(2, Attribute("max_transition", f"{largest_clock_slew:g}"))
        for timing in pin.groups("timing"):
            if timing.attribute("timing_type").value.strip('"') != "min_pulse_width":
                continue
            key = lambda quantity: (corner, quantity, clock, clock)
            timing.drop(lambda item: isinstance(item, Group))
            timing.items.append(pulse_table_group("rise_constraint", series[key("min_pulse_high")],
                                                  grids[key("min_pulse_high")]))
            timing.items.append(pulse_table_group("fall_constraint", series[key("min_pulse_low")],
                                                  grids[key("min_pulse_low")]))
    return library


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kit_view", help="the build's copy of the kit's typical Liberty")
    parser.add_argument("table", help="the measured table")
    parser.add_argument("folder", help="the build's SRAM view folder")
    arguments = parser.parse_args()

    try:
        kit = Path(arguments.kit_view).read_text()
        series, sources = read_table(arguments.table)
        grids = check_table(series)
        views = {corner: corner_view(kit, corner, series, grids) for corner in CORNERS}
    except (TableError, OSError) as error:
        print(f"sram_corner_views: {error}", file=sys.stderr)
        return 1

    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    basis = ", ".join(f"{netlist} netlist in run {run}" for netlist, run in sorted(sources))
    for corner, library in views.items():
        path = folder / f"{MACRO}_{CORNERS[corner][0]}.lib"
        header = [
            f"/* Written by scripts/sram_corner_views.py from {arguments.kit_view} and {arguments.table}. */",
            f"/* Read timing, setup, hold and pulse widths are the table's at {corner}, from the {basis}. */",
            "/* Pin capacitance, power and leakage are the kit's typical figures at every corner. */",
        ]
        path.write_text("\n".join(header + write_liberty(library)) + "\n")
        print(f"sram_corner_views: {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
