# Layout picture with the spare groups (klayout -b -r): the boxes that
# flow/picture.tcl wrote (TXE_BOXES), each spare and tie of the spare map
# (TXE_SPARE_MAP) as a green square, and each group's 50 um reach as a
# diamond around the mean of its cells, in a PNG (TXE_PNG)
import csv
import os
from collections import defaultdict

import pya

REACH = 50000

classes = ["die", "region", "aon", "tx", "macro", "pin", "reach", "spare"]
styles = {
    "die": (0xFFFFFF, 0x000000, 1),
    "region": (0xFFF2C0, 0xD09000, 1),
    "aon": (0x9FB4E8, 0x9FB4E8, 0),
    "tx": (0xF0B890, 0xF0B890, 0),
    "macro": (0x909090, 0x404040, 2),
    "pin": (0xD00000, 0xD00000, 0),
    "reach": (0x008000, 0x008000, 1),
    "spare": (0x008000, 0x008000, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("txe")
layers = {name: layout.layer(number, 0) for number, name in enumerate(classes, 1)}

for line in open(os.environ["TXE_BOXES"]):
    name, *corners = line.split()
    x0, y0, x1, y1 = map(int, corners)
    if name == "pin":
        x, y = (x0 + x1) // 2, (y0 + y1) // 2
        x0, y0, x1, y1 = x - 700, y - 700, x + 700, y + 700
    top.shapes(layers[name]).insert(pya.Box(x0, y0, x1, y1))

# Spares as 1.2 um squares, so that they show at this scale
die = top.bbox()
groups = defaultdict(list)
with open(os.environ["TXE_SPARE_MAP"]) as handle:
    rows = csv.DictReader(line for line in handle if not line.startswith("#"))
    for row in rows:
        x = int(round(float(row["x_um"]) * 1000))
        y = int(round(float(row["y_um"]) * 1000))
        groups[row["group"]].append((x, y))
        top.shapes(layers["spare"]).insert(pya.Box(x - 600, y - 600, x + 600, y + 600))
if not groups:
    raise SystemExit("spare_picture: the spare map holds no spare")

# Each group's reach, clipped to the die
for cells in groups.values():
    cx = sum(x for x, _ in cells) // len(cells)
    cy = sum(y for _, y in cells) // len(cells)
    diamond = pya.Region(pya.Polygon([pya.Point(cx - REACH, cy), pya.Point(cx, cy + REACH),
                                      pya.Point(cx + REACH, cy), pya.Point(cx, cy - REACH)]))
    diamond -= pya.Region(pya.Polygon([pya.Point(cx - REACH + 400, cy), pya.Point(cx, cy + REACH - 400),
                                       pya.Point(cx + REACH - 400, cy), pya.Point(cx, cy - REACH + 400)]))
    diamond &= pya.Region(die)
    top.shapes(layers["reach"]).insert(diamond)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, name in enumerate(classes, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    fill, frame, pattern = styles[name]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 1
    if name == "die":
        properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["TXE_PNG"], 1200, 330)
