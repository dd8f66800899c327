# ===========================================================================
# tm2_check.py : TopMetal2 shapes and line spacing in the GDS
# ===========================================================================

import argparse
import sys

import klayout.db as db

# TopMetal2
# The chip's grid owns TopMetal2, so the block should draw nothing there.
# Where a shape exists, the kit's rule TM2.bR applies: 5 um between lines
# where one is wider than 5 um and they run side by side over 50 um.
LAYER = (134, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0

parser = argparse.ArgumentParser(description="TopMetal2 shapes and TM2.bR spacing of a GDS")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"tm2 check: no top cell {args.top} in {args.gds}")
dbu = layout.dbu

# Shapes
# Every instance's shapes count, the SRAMs' and the cells' included.
index = layout.find_layer(*LAYER)
metal = db.Region()
if index is not None:
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()

# Wide lines against the rest
# Opening by half the width keeps only the parts wider than 5 um. Their
# distance to any other TopMetal2 is measured where the facing edges
# project onto each other by more than 50 um. Shielding stays off: the wide
# parts lie on the lines they came from, whose coincident edges would
# otherwise hide every pair. Two wide lines give each pair twice.
half = int(round(WIDE_UM / 2 / dbu))
wide = metal.sized(-half).sized(half) & metal
space = int(round(SPACE_UM / dbu))
run = int(round(RUN_UM / dbu)) + 1
pairs = metal.separation_check(wide, space, False, db.Metrics.Projection, None, run, None, False)
boxes = sorted({(pair.bbox().left, pair.bbox().bottom, pair.bbox().right, pair.bbox().top) for pair in pairs.each()})

lines = [
    f"TopMetal2 in {args.gds}, top cell {args.top}",
    f"{'polygons':<36} {metal.count():>10}",
    f"{'area':<36} {metal.area() * dbu * dbu:>10.1f} um2",
    f"{'parts wider than 5 um':<36} {wide.count():>10}",
    f"{'TM2.bR markers (5 um over 50 um)':<36} {len(boxes):>10}",
]
for left, bottom, right, top_edge in boxes[:20]:
    lines.append(f"marker at ({left * dbu:.2f}, {bottom * dbu:.2f}) - ({right * dbu:.2f}, {top_edge * dbu:.2f}) um")
if metal.count() == 0:
    lines.append("no shape on TopMetal2")
verdict = "pass" if not boxes else "FAIL"
lines.append(f"tm2 check: {verdict}")

with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if verdict == "pass" else 1)
