#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : picture of a routed GDS
# ============================================================================

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a GDS as a PNG picture.")
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
parser.add_argument("--show", required=True, help="layer numbers drawn, comma separated")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

view = lay.LayoutView()
view.load_layout(arguments.gds, True)
view.load_layer_props(arguments.layers)
shown_layers = {int(number) for number in arguments.show.split(",") if number}

# Only the layers asked for are drawn. The rails, cell layers and upper
# supply straps would hide the rest.
shown = 0
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown_layers
    view.set_layer_properties(layer, properties)
    shown += properties.visible
    layer.next()
if shown == 0:
    sys.exit("layout_picture: none of the layers asked for is in the layer properties")

view.max_hier()
top = view.cellview(0).layout().top_cell()
box = top.dbbox()
view.zoom_box(box)
height = max(1, int(arguments.width * box.height() / box.width()))
view.save_image(arguments.out, arguments.width, height)
print(f"layout_picture: wrote {arguments.out}, {arguments.width} x {height} pixels")
