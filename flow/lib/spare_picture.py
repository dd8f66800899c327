# ===========================================================================
# spare_picture.py : picture of the spare base with its spare groups marked
# ===========================================================================

# Draws the cells' outlines of the final DEF in grey, the macros among
# them, and a red box round each spare group (the bounding box of its
# cells, from the spare table that the spare stage wrote), as
# congestion_map.py draws congested gcells. Wires are left out.

import argparse
import collections

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="spare groups over the placement")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--map", required=True, help="layer map of the kit's flow platform")
parser.add_argument("--spares", required=True, help="spare table (spare_groups.tsv)")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
args = parser.parse_args()

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = args.map
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
for switch in ("produce_routing", "produce_special_routing", "produce_via_geometry", "produce_pins",
               "produce_lef_pins", "produce_obstructions", "produce_blockages", "produce_labels",
               "produce_lef_labels"):
    setattr(lefdef, switch, False)
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cells()[0]

# Groups: the box round each group's cells, 4 um wider on every side so
# that a group shows at the picture's scale
boxes = collections.defaultdict(lambda: [1e9, 1e9, -1e9, -1e9])
for line in open(args.spares):
    if line.startswith(("#", "name")):
        continue
    name, group, master, x, y = line.split()
    box = boxes[group]
    box[0] = min(box[0], float(x))
    box[1] = min(box[1], float(y))
    box[2] = max(box[2], float(x) + 8.0)
    box[3] = max(box[3], float(y) + 3.78)
markers = layout.layer(db.LayerInfo(1000, 0, "spares"))
for x0, y0, x1, y1 in boxes.values():
    top.shapes(markers).insert(db.DBox(x0 - 4, y0 - 4, x1 + 4, y1 + 4))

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
print(f"spare picture: {len(boxes)} groups marked in {args.out}")
