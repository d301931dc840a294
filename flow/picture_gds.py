# Routed layout picture (klayout -b -r): the final GDS (TXE_GDS) written
# to TXE_PNG, showing the signal layers M4 to M7 and the M9 straps, each
# in a colour of its own. The domain picture of a placed database is
# flow/picture.py's.
import os
import pya

layers = [
    ("40/0", 0xB0B0B0, 0),
    ("50/0", 0x3060D0, 0),
    ("60/0", 0xD03030, 0),
    ("70/0", 0x20A040, 0),
    ("90/0", 0x404040, 1),
]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(os.environ["TXE_GDS"], False)
view.clear_layers()
for source, colour, pattern in layers:
    node = pya.LayerPropertiesNode()
    node.source = source + "@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["TXE_PNG"], 1200, 330)
