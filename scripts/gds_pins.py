# Drawing metal under every pin shape of a GDS's top cell, written in place

import os
import sys

import klayout.db as db

# sky130 met1 to met5, from the kit's KLayout layer map
METAL_LAYERS = [68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

if len(sys.argv) != 2:
    sys.exit("usage: gds_pins.py FILE.gds")

gds_path = sys.argv[1]
if not os.path.isfile(gds_path):
    sys.exit(f"FAIL gds pins: no file {gds_path}")

layout = db.Layout()
layout.read(gds_path)
if len(layout.top_cells()) != 1:
    sys.exit(f"FAIL gds pins: {gds_path} has {len(layout.top_cells())} top cells")
top = layout.top_cell()

# The stream writes block pins on the pin datatype only, and the router's wire may stop short of the die edge, so a
# top's wire that ends on the pin shape would miss drawn metal.
copied = 0
already_drawn = 0
for metal in METAL_LAYERS:
    pin_layer = layout.find_layer(metal, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(metal, DRAWING_DATATYPE)
    drawing_shapes = top.shapes(drawing_layer)

    # A pin shape already drawn the same is left alone, so a second run adds nothing
    drawn_polygons = set()
    for shape in drawing_shapes.each():
        if not shape.is_text():
            drawn_polygons.add(shape.polygon)

    for shape in top.shapes(pin_layer).each():
        if shape.is_text():
            continue
        if shape.polygon in drawn_polygons:
            already_drawn += 1
            continue
        drawing_shapes.insert(shape.polygon)
        copied += 1

# Write beside the file and rename, so an interrupted run never leaves half a GDS
temporary_path = gds_path + ".pins"
options = db.SaveLayoutOptions()
options.format = "GDS2"
# No time stamps, so that the same layout always streams to the same bytes
options.gds2_write_timestamps = False
layout.write(temporary_path, options)
os.replace(temporary_path, gds_path)
print(f"gds pins: {copied} pin shapes copied to drawing, {already_drawn} already drawn, in {top.name} of {gds_path}")
