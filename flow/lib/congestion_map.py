# ===========================================================================
# congestion_map.py : picture of the global router's congested gcells
# ===========================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="draw the congestion report over the placement")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--map", required=True, help="layer map of the kit's flow platform")
parser.add_argument("--report", required=True, help="congestion report of the global route")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
args = parser.parse_args()

# Placement
# Only the cells' outlines are read: wires would hide the map.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = args.map
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_pins = False
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cells()[0]

# Congested gcells
# Each entry of the report ends with its box in microns.
markers = layout.layer(db.LayerInfo(1000, 0, "congestion"))
boxes = 0
with open(args.report) as handle:
    for line in handle:
        found = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
        if found:
            x0, y0, x1, y1 = (float(value) for value in found.groups())
            top.shapes(markers).insert(db.DBox(x0, y0, x1, y1))
            boxes += 1

# Picture
view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = top.name
view.add_missing_layers()
for node in view.each_layer():
    node.dither_pattern = 1
    if node.source_layer == 1000:
        node.fill_color = 0xff2020
        node.frame_color = 0xff2020
        node.dither_pattern = 0
    else:
        node.fill_color = 0x808080
        node.frame_color = 0x404040
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"congestion map: {boxes} congested gcells drawn into {args.out}")
