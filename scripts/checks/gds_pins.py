# Drawing metal under every block pin of the final GDS, pin by pin from the DEF

import argparse
import os
import re
import sys

import klayout.db as db

# sky130 routing layers in the GDS, from the kit's KLayout layer map
GDS_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

# DEF orientations as transforms of a pin's own coordinates
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}

NUMBER = r"(-?\d+)"
PIN_START = re.compile(r"^- (\S+) \+ NET (\S+)(.*?)(;?)$")
LAYER_SHAPE = re.compile(rf"^\+ LAYER (\S+) \( {NUMBER} {NUMBER} \) \( {NUMBER} {NUMBER} \)$")
PLACEMENT = re.compile(rf"^\+ (FIXED|PLACED|COVER) \( {NUMBER} {NUMBER} \) (\S+)( ;)?$")

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("def_file")
parser.add_argument("--signals", type=int, required=True)
parser.add_argument("--supplies", type=int, required=True)
arguments = parser.parse_args()

for path in (arguments.gds, arguments.def_file):
    if not os.path.isfile(path):
        sys.exit(f"FAIL gds pins: no file {path}")


def fail(message):
    sys.exit(f"FAIL gds pins: {message}")


# Pins of the DEF
def_units = None
die = None
declared_pins = None
pins = []
pin = None
port_shapes = []
in_pins = False

with open(arguments.def_file) as def_file:
    for number, raw_line in enumerate(def_file, 1):
        line = raw_line.strip()
        if not in_pins:
            if line.startswith("UNITS DISTANCE MICRONS"):
                def_units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(NUMBER, line)]
                if len(points) != 4:
                    fail(f"{arguments.def_file}:{number}: die area is not a rectangle")
                die = points
            elif re.match(r"^PINS \d+ ;$", line):
                declared_pins = int(line.split()[1])
                in_pins = True
            continue

        if line == "END PINS":
            break
        if not line:
            continue

        match = PIN_START.match(line)
        if match:
            if pin is not None:
                fail(f"{arguments.def_file}:{number}: pin {pin['name']} has no closing semicolon")
            use = re.search(r"\+ USE (\S+)", match.group(3))
            pin = {"name": match.group(1), "use": use.group(1) if use else "SIGNAL", "shapes": [], "line": number}
            port_shapes = []
            if match.group(4):
                pins.append(pin)
                pin = None
            continue

        if pin is None:
            fail(f"{arguments.def_file}:{number}: unparsed line in PINS: {line}")

        if line == "+ PORT":
            port_shapes = []
            continue

        match = LAYER_SHAPE.match(line)
        if match:
            port_shapes.append((match.group(1), *[int(value) for value in match.group(2, 3, 4, 5)]))
            continue

        match = PLACEMENT.match(line)
        if match and match.group(4) in ORIENTATIONS:
            origin_x = int(match.group(2))
            origin_y = int(match.group(3))
            transform = ORIENTATIONS[match.group(4)]
            for layer, x1, y1, x2, y2 in port_shapes:
                corner_1 = transform(x1, y1)
                corner_2 = transform(x2, y2)
                pin["shapes"].append((layer,
                                      origin_x + min(corner_1[0], corner_2[0]), origin_y + min(corner_1[1], corner_2[1]),
                                      origin_x + max(corner_1[0], corner_2[0]), origin_y + max(corner_1[1], corner_2[1])))
            port_shapes = []
            if match.group(5):
                pins.append(pin)
                pin = None
            continue

        fail(f"{arguments.def_file}:{number}: unparsed line in PINS: {line}")
    else:
        fail(f"{arguments.def_file}: no complete PINS section")

if def_units is None or die is None:
    fail(f"{arguments.def_file}: no units or die area")
if pin is not None:
    fail(f"{arguments.def_file}: pin {pin['name']} has no closing semicolon")
if len(pins) != declared_pins:
    fail(f"{arguments.def_file}: {len(pins)} pins read, {declared_pins} declared")

signal_pins = [entry for entry in pins if entry["use"] not in ("POWER", "GROUND")]
supply_pins = [entry for entry in pins if entry["use"] in ("POWER", "GROUND")]
if len(signal_pins) != arguments.signals or len(supply_pins) != arguments.supplies:
    fail(f"{arguments.def_file}: {len(signal_pins)} signal and {len(supply_pins)} supply pins, "
         f"expected {arguments.signals} and {arguments.supplies}")

# Final GDS
layout = db.Layout()
layout.read(arguments.gds)
if len(layout.top_cells()) != 1:
    fail(f"{arguments.gds} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
scale = round(1.0 / layout.dbu) / def_units
if scale * def_units != round(1.0 / layout.dbu) or scale != int(scale):
    fail(f"DEF units {def_units} per um do not map onto the GDS grid of {layout.dbu} um")
scale = int(scale)
die_box = db.Box(*[value * scale for value in die])


def region_under(metal, datatype, box):
    layer = layout.find_layer(metal, datatype)
    if layer is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec_touching(layer, box))
    region.merge()
    return region


def on_die_edge(box):
    return (box.left == die_box.left or box.right == die_box.right
            or box.bottom == die_box.bottom or box.top == die_box.top)


# Pin by pin
failed_signals = 0
failed_supplies = 0
shape_count = 0
for entry in pins:
    is_supply = entry in supply_pins
    problems = []
    if not entry["shapes"]:
        problems.append("no pin shape in the DEF")

    for layer_name, x1, y1, x2, y2 in entry["shapes"]:
        shape_count += 1
        if layer_name not in GDS_LAYERS:
            problems.append(f"shape on unknown layer {layer_name}")
            continue
        metal = GDS_LAYERS[layer_name]
        box = db.Box(x1 * scale, y1 * scale, x2 * scale, y2 * scale)
        place = f"{layer_name} ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f})"
        pin_region = db.Region(box)

        # Signal pins sit on the die edge; the supply straps end at the core edge by the power grid's design
        if not is_supply and not on_die_edge(box):
            problems.append(f"pin shape at {place} does not reach the die edge")

        missing_pin = pin_region - region_under(metal, PIN_DATATYPE, box)
        if not missing_pin.is_empty():
            problems.append(f"no GDS pin shape at {place}")

        uncovered = pin_region - region_under(metal, DRAWING_DATATYPE, box)
        if not uncovered.is_empty():
            area = uncovered.area() * layout.dbu * layout.dbu
            problems.append(f"{area:.3f} um2 of the pin shape at {place} has no drawing metal")

    for problem in problems:
        print(f"FAIL {'supply' if is_supply else 'signal'} pin {entry['name']}: {problem}")
    if problems and is_supply:
        failed_supplies += 1
    elif problems:
        failed_signals += 1

counts = (f"{len(signal_pins)} signal pins and {len(supply_pins)} supply pins "
          f"({', '.join(entry['name'] for entry in supply_pins)}), {shape_count} pin shapes, in {arguments.gds}")
if failed_signals or failed_supplies:
    print(f"FAIL gds pins: {failed_signals} signal and {failed_supplies} supply pins failing, "
          f"of {counts}")
    sys.exit(1)
print(f"PASS gds pins: drawing metal under every pin shape of {counts}")
