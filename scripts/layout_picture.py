# Layout picture from a DEF, with the nets listed in HIGHLIGHT_NETS drawn on top

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 800
SRAM_MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"
CELL_PREFIX = "sky130_fd_sc_hd__"
FILLER_PREFIXES = tuple(CELL_PREFIX + kind for kind in ("fill", "decap", "tapvpwrvgnd"))
METALS = ["met1", "met2", "met3", "met4"]

# Read the layout
# Power straps go to their own datatype, so that only signal wires stay on the metal layers.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["LEF_FILES"].split()
config.macro_resolution_mode = 1
config.net_property_name = "net"
config.instance_property_name = "instance"
config.special_routing_datatype = 5
config.special_routing_suffix = ".SPECIAL"
layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

# Flat picture
# Only the block's own shapes are copied. Vias and the cells' insides are left out, so that nothing smaller than a
# pixel covers the view.
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")


def shapes(name):
    return canvas.shapes(picture.layer(db.LayerInfo(name)))


for name in ["OUTLINE", "met2.PIN", "met3.PIN"] + METALS:
    index = layout.find_layer(db.LayerInfo(name))
    if index is not None:
        shapes(name).insert(top.shapes(index))

# Macros and logic cells
# Fill, decap and tap cells cover every free site of the final layout, so they are left out, and so are the vias.
for instance in top.each_inst():
    master = instance.cell.name
    box = instance.bbox()
    if master == SRAM_MASTER:
        shapes("macros").insert(box)
        role = re.search(r"u_sram_(\w+)\.", instance.property("instance")).group(1).upper()
        label = db.Text(role, db.Trans(box.center()))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        shapes("labels").insert(label)
    elif master.startswith(CELL_PREFIX) and not master.startswith(FILLER_PREFIXES):
        shapes("logic").insert(box)

# Highlighted nets
# A listed net without wires in this layout stops the picture, because it would not show. The reader drops the
# DEF's escapes from net names (osc_state\[0\] becomes osc_state[0]), so they are dropped from the list too.
if os.environ.get("HIGHLIGHT_NETS"):
    with open(os.environ["HIGHLIGHT_NETS"]) as listing:
        wanted = {line.strip().replace("\\", "") for line in listing if line.strip()}
    if not wanted:
        sys.exit("no nets listed in " + os.environ["HIGHLIGHT_NETS"])
    found = set()
    for metal in METALS:
        for shape in shapes(metal).each():
            net = shape.property("net")
            if net in wanted:
                shapes("highlight").insert(shape.polygon)
                found.add(net)
    missing = sorted(wanted - found)
    if missing:
        sys.exit("no wires for %d of the listed nets: %s" % (len(missing), " ".join(missing[:10])))
    print("highlighted %d nets" % len(found))

# View
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", "4")
cellview = view.show_layout(picture, False)
view.max_hier()
view.clear_layers()


def draw(name, colour, width=1, hollow=False):
    properties = lay.LayerPropertiesNode()
    properties.source = "%s@%d" % (name, cellview + 1)
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.width = width
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)


# Drawing order, bottom first
draw("OUTLINE", "#000000", hollow=True)
draw("logic", "#dccb9c")
draw("macros", "#b8c8d8")
draw("met1", "#6f8fcf")
draw("met2", "#cf6f6f")
draw("met3", "#5fa86f")
draw("met4", "#c89b3c")
draw("met2.PIN", "#202020", width=3)
draw("met3.PIN", "#202020", width=3)
draw("labels", "#000000")
draw("highlight", "#ff00c8", width=5)

view.zoom_fit()
die = canvas.dbbox()
view.save_image(os.environ["IMAGE"], WIDTH, int(round(WIDTH * die.height() / die.width())))
