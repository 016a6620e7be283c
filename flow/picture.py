# ===================================================================
# picture.py : small PNG of the routed block from its GDS
# ===================================================================

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp) of the platform")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()

# Upper metal and the outlines only. The cells and the met1 rails would
# cover the picture at this size.
shown = {(69, 20), (70, 20), (71, 20), (72, 20), (235, 4)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    layer.next()

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"picture: {args.out}: {args.width} x {height} px")
