#!/usr/bin/env python3
"""gds_xor.py : a metal-only change leaves every front-end layer as it was

XORs two GDS files (a metal-only ECO's and its start's), top cell against
top cell with the whole hierarchy, on every layer that is not a metal, a
via or a top metal: the wells, active, gate poly, implants, thick oxide,
salicide block and the contact layer among them. It passes only when
every such layer is equal and at least the active, gate poly and contact
layers hold shapes. With --bad OUT it writes instead a copy of the second
file with one 1 um square added on the active layer (1/0) in the middle
of the top cell, for the check's own test.
"""

import argparse
import sys

import klayout.db as db

# Metals and vias of the kit's layer table (GDS layer numbers); every
# other layer must be equal.
METAL_LAYERS = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}
REQUIRED = {(1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont"}

parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
parser.add_argument("--start", required=True, help="GDS of the start (spare base)")
parser.add_argument("--final", required=True, help="GDS of the metal-only ECO")
parser.add_argument("--top", required=True)
parser.add_argument("--report", help="report file")
parser.add_argument("--bad", help="write a copy of --final with one active square added, and stop")
args = parser.parse_args()


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("gds_xor: no top cell %s in %s" % (args.top, path))
    return layout, top


if args.bad:
    layout, top = load(args.final)
    box = top.bbox()
    centre = box.center()
    half = int(0.5 / layout.dbu)
    top.shapes(layout.layer(1, 0)).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    layout.write(args.bad)
    print("gds_xor: bad copy %s with one active square at the top cell's centre" % args.bad)
    sys.exit(0)

start_layout, start_top = load(args.start)
final_layout, final_top = load(args.final)
store = db.DeepShapeStore()


def layers_of(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((i, layout.get_info(i)) for i in layout.layer_indexes())}


start_layers = layers_of(start_layout)
final_layers = layers_of(final_layout)
checked = sorted(k for k in set(start_layers) | set(final_layers) if k[0] not in METAL_LAYERS)
lines = []
failures = []
for key in checked:
    regions = []
    for layout, top, table in ((start_layout, start_top, start_layers), (final_layout, final_top, final_layers)):
        if key in table:
            regions.append(db.Region(top.begin_shapes_rec(table[key]), store))
        else:
            regions.append(db.Region())
    a, b = regions
    difference = (a ^ b)
    count = difference.count()
    lines.append("%-8s %-8s start %10d  final %10d  differing %6d" % ("%d/%d" % key, REQUIRED.get(key, ""),
                 a.count(), b.count(), count))
    if count:
        failures.append("layer %d/%d differs in %d polygons" % (key[0], key[1], count))
for key, name in REQUIRED.items():
    if key not in start_layers or key not in final_layers:
        failures.append("no %s (%d/%d) shapes in a file" % (name, key[0], key[1]))

text = ["Front-end layer XOR of %s against %s, top cell %s (checks/gds_xor.py)" % (args.final, args.start, args.top),
        "layers checked: %d (all but metals and vias)" % len(checked), ""] + lines + [""]
text.append("gds xor: pass" if not failures else "gds xor: FAIL: " + "; ".join(failures))
if args.report:
    with open(args.report, "w") as out:
        out.write("\n".join(text) + "\n")
print("\n".join(text))
sys.exit(1 if failures else 0)
