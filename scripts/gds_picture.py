"""Picture of the routed block from its GDS: routing layers M3 to M7.

Run as: $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds OUT.png
"""
import sys

import klayout.lay as lay

# ASAP7 GDS layer numbers and colours; M2 is left out, since its rails cover the rows
ROUTING = {30: 0x30c030, 40: 0xff4040, 50: 0xffc000, 60: 0xc040ff, 70: 0x40e0e0}

layout, picture = sys.argv[1], sys.argv[2]

view = lay.LayoutView()
view.load_layout(layout)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")

layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    number = node.source_layer
    node.visible = number in ROUTING and node.source_datatype == 0
    if node.visible:
        node.fill_color = ROUTING[number]
        node.frame_color = ROUTING[number]
        node.dither_pattern = 0
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(picture, 1600, 820)
