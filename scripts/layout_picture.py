# ----------------------------------------------------------------------------
# layout_picture.py
# Small PNG floorplan picture from instance outlines
# ----------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file = sys.argv[1]
png = sys.argv[2]

# drawing order and colours, registers coloured by unit
groups = [
    ("other",        0xc8c8c8),
    ("u_ingress",    0x1f77b4),
    ("u_update",     0xff7f0e),
    ("u_project",    0x2ca02c),
    ("u_scatter",    0xd62728),
    ("u_drain",      0x9467bd),
    ("u_egress",     0x8c564b),
    ("u_prefetch",   0xe377c2),
    ("u_background", 0x17becf),
    ("u_lookup",     0xbcbd22),
    ("macro",        0x404040),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bvt")
layer_of = {}
for index, (name, colour) in enumerate(groups):
    layer_of[name] = layout.layer(index + 1, 0)

with open(boxes_file) as boxes:
    for line in boxes:
        fields = line.split()
        x0, y0, x1, y1 = (int(value) for value in fields[1:5])
        if fields[0] == "die":
            die = db.Box(x0, y0, x1, y1)
            continue
        group = fields[0] if fields[0] in layer_of else "other"
        top.shapes(layer_of[group]).insert(db.Box(x0, y0, x1, y1))

outline = layout.layer(100, 0)
corners = [db.Point(die.left, die.bottom), db.Point(die.right, die.bottom), db.Point(die.right, die.top), db.Point(die.left, die.top), db.Point(die.left, die.bottom)]
top.shapes(outline).insert(db.Path(corners, 2000))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)

for index, (name, colour) in enumerate(groups):
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    if name == "macro":
        node.dither_pattern = 1
        node.fill_color = 0xf0e68c
        node.frame_color = colour
    view.insert_layer(view.end_layers(), node)

node = lay.LayerPropertiesNode()
node.source = "100/0"
node.fill_color = 0x000000
node.frame_color = 0x000000
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)

view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 600)
