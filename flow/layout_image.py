# ------------------------------------------------------------------------------
# layout_image.py : a picture of the laid-out level from its GDS
# ------------------------------------------------------------------------------
#
# Draws the routing layers met1 to met5 of the final GDS in the colours of
# the platform's layer properties, at about 1500 pixels across the die. Fails
# if the GDS has no top cell of the given name or a routing layer is missing
# from the layer properties.

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=1500)
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(args.gds, True)
layout = view.cellview(index).layout()
top = layout.cell(args.top)
if top is None:
    sys.exit(f"layout_image: no cell {args.top} in {args.gds}")
view.select_cell(top.cell_index(), index)
view.load_layer_props(args.layers)
# Only the routing layers are drawn, met1 to met5 (GDS layers 68 to 72,
# datatype 20), so that the wires show above the cells' own layers.
shown = {(68, 20), (69, 20), (70, 20), (71, 20), (72, 20)}
drawn = 0
entry = view.begin_layers()
while not entry.at_end():
    props = entry.current().dup()
    visible = (props.source_layer, props.source_datatype) in shown
    props.visible = visible
    drawn += visible
    view.set_layer_properties(entry, props)
    entry.next()
if drawn != len(shown):
    sys.exit(f"layout_image: {drawn} of the {len(shown)} routing layers are in {args.layers}")
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = max(1, round(args.width * box.height() / box.width()))
view.save_image(args.output, args.width, height)
print(f"wrote {args.output}: {args.width} x {height} pixels, die {box.width():.1f} x {box.height():.1f} um")
