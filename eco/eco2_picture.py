# Layout picture of release 1.4 (klayout -b -r): the boxes that flow/picture.tcl
# wrote (TXE_BOXES), with the wires of ECO 2's nets in red and its spares in
# use as black squares (TXE_ECO2_SHAPES), in a PNG (TXE_PNG)
import os

import pya

classes = ["die", "region", "aon", "tx", "macro", "pin", "wire", "cell"]
styles = {
    "die": (0xFFFFFF, 0x000000, 1),
    "region": (0xFFF2C0, 0xD09000, 1),
    "aon": (0x9FB4E8, 0x9FB4E8, 0),
    "tx": (0xF0B890, 0xF0B890, 0),
    "macro": (0x909090, 0x404040, 2),
    "pin": (0xD00000, 0xD00000, 0),
    "wire": (0xE00000, 0xE00000, 0),
    "cell": (0x000000, 0x000000, 0),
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

# Wires widened to 0.6 um and spares drawn as 2 um squares, so that they
# show at this scale
drawn = {"wire": 0, "cell": 0}
for line in open(os.environ["TXE_ECO2_SHAPES"]):
    kind, *corners = line.split()
    x0, y0, x1, y1 = map(int, corners)
    if kind == "wire":
        box = pya.Box(x0, y0, x1, y1).enlarged(300, 300)
    else:
        x, y = (x0 + x1) // 2, (y0 + y1) // 2
        box = pya.Box(x - 1000, y - 1000, x + 1000, y + 1000)
    top.shapes(layers[kind]).insert(box)
    drawn[kind] += 1
if not drawn["wire"] or not drawn["cell"]:
    raise SystemExit("eco2_picture: no wire or no spare to draw")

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
