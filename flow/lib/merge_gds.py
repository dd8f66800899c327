# ===========================================================================
# merge_gds.py : final GDS from the DEF and the kit's cell layouts
# ===========================================================================

import argparse
import re
import sys

import klayout.db as db

# Label datatype
# The kit's layer map draws pin shapes on datatype 2. Sign-off and the
# kit's decks read a port's name from a text on datatype 25 of its layer.
PIN_DATATYPE = 2
LABEL_DATATYPE = 25

parser = argparse.ArgumentParser(description="merge a routed DEF with its cells' GDS")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit's flow platform")
parser.add_argument("--map", required=True, help="layer map of the kit's flow platform")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Reader settings
# Paths are absolute: the technology file would count them from the DEF's
# folder, and a GDS streamed without the LEF's vias only warns.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = args.map
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

# Routed design
# Each cell of the DEF stays an empty cell of its LEF name until the GDS
# files fill it.
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.design)
if top is None:
    sys.exit(f"merge: no top cell {args.design} in {args.def_file}")

# Cell layouts
for gds in args.gds:
    layout.read(gds)

# Cells left empty
allowed = re.compile(args.allow_empty)
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed.search(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit(f"merge: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# Port labels
# The kit's layer map puts the DEF's pin names on the label datatype. A
# text left on the pin or the plain label datatype is copied there, and
# every port of the DEF must end with a label.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype not in (1, PIN_DATATYPE):
        continue
    source = layout.layer(info)
    labels = layout.layer(info.layer, LABEL_DATATYPE)
    present = set()
    for shape in top.shapes(labels).each():
        if shape.is_text():
            present.add((shape.text.string, shape.text.x, shape.text.y))
    for shape in top.shapes(source).each():
        if shape.is_text():
            text = shape.text
            if (text.string, text.x, text.y) not in present:
                top.shapes(labels).insert(text)
                copied += 1

with open(args.def_file) as handle:
    def_text = handle.read()
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.S | re.M)
ports = set(re.findall(r"^\s*- (\S+) \+ NET", pins_section.group(1), re.M)) if pins_section else set()
ports = {port.replace("\\", "") for port in ports}
labelled = set()
for info in layout.layer_infos():
    if info.datatype == LABEL_DATATYPE:
        for shape in top.shapes(layout.layer(info)).each():
            if shape.is_text():
                labelled.add(shape.text.string)
unlabelled = sorted(ports - labelled)
if not ports:
    sys.exit(f"merge: no PINS section in {args.def_file}")
if unlabelled:
    sys.exit(f"merge: {len(unlabelled)} ports have no label, such as {', '.join(unlabelled[:5])}")

# Top cell alone
# Cells that the GDS files bring but the design does not use are dropped.
used = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.each_cell()]:
    if index not in used and layout.is_valid_cell_index(index):
        layout.delete_cell(index)

# No time stamps, so that the same design gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"merge: wrote {args.out}, {len(used) - 1} cells below {args.design}, {len(ports)} ports labelled, {copied} labels copied")
