# Layout picture, step two (klayout -b -r): draws the boxes that
# flow/picture.tcl wrote (TXE_BOXES) into a PNG (TXE_PNG)
import os
import pya

classes = ["die", "region", "aon", "tx", "macro", "gate", "pin"]
styles = {
    "die": (0xFFFFFF, 0x000000, 1),
    "region": (0xFFF2C0, 0xD09000, 1),
    "aon": (0x3060D0, 0x3060D0, 0),
    "tx": (0xE07020, 0xE07020, 0),
    "macro": (0x909090, 0x404040, 2),
    "gate": (0x109030, 0x006010, 0),
    "pin": (0xD00000, 0xD00000, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("txe")
layers = {name: layout.layer(number, 0) for number, name in enumerate(classes, 1)}

# Pins are drawn as 1.4 um squares and clock gates as 3 um squares, so that
# they show at this scale
for line in open(os.environ["TXE_BOXES"]):
    name, *corners = line.split()
    x0, y0, x1, y1 = map(int, corners)
    if name in ("pin", "gate"):
        half = 700 if name == "pin" else 1500
        x, y = (x0 + x1) // 2, (y0 + y1) // 2
        x0, y0, x1, y1 = x - half, y - half, x + half, y + half
    top.shapes(layers[name]).insert(pya.Box(x0, y0, x1, y1))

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
