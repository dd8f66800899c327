#!/usr/bin/env python3
"""spare_record.py : the spare base's spares by type and region, and the
distance from every logic cell to its nearest spare group

Reads the spare table that the spare stage wrote (name, group, master,
place), the spare base's final DEF and release 1.1's region table
(members.tsv: cell and data-flow region). A group's place is the mean of
its cells' places; its region is the region of most of the logic cells
within 50 um of it that the table names. Distances are straight-line, in
um, from each logic cell
(fill, tap, tie, spare and macro cells aside) to the nearest group. It
judges nothing; an empty table or a DEF without COMPONENTS is an error.
"""

import argparse
import collections
import re
import sys

import numpy

parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
parser.add_argument("--spares", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--regions", required=True, help="members.tsv of release 1.1")
parser.add_argument("--prefix", default="spare_")
parser.add_argument("--dead", nargs="*", default=[], help="cells of the design that drive nothing, listed as spares")
parser.add_argument("--report", required=True)
args = parser.parse_args()

groups = collections.defaultdict(list)
masters = collections.Counter()
for line in open(args.spares):
    if line.startswith(("#", "name")):
        continue
    name, group, master, x, y = line.split()
    groups[group].append((float(x), float(y)))
    masters[master] += 1
if not groups:
    sys.exit("spare_record: no spare in %s" % args.spares)

cells = []
found = False
skip = re.compile(r"^sg13g2_(fill|decap|tielo|tiehi|antenna)|^RM_IHPSG13")
with open(args.def_file) as handle:
    section = False
    for line in handle:
        if line.startswith("COMPONENTS "):
            section = found = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) if section else None
        if match and not match.group(1).startswith(args.prefix) and not skip.match(match.group(2)):
            cells.append((match.group(1), int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0))
if not found:
    sys.exit("spare_record: %s has no COMPONENTS" % args.def_file)

region_of = {}
for line in open(args.regions):
    parts = line.rstrip("\n").split("\t")
    if len(parts) == 2:
        region_of[parts[0]] = parts[1]

names = sorted(groups)
centres = numpy.array([[numpy.mean([p[0] for p in groups[g]]), numpy.mean([p[1] for p in groups[g]])] for g in names])
points = numpy.array([[c[1], c[2]] for c in cells])
nearest = numpy.full(len(points), numpy.inf)
for centre in centres:
    nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - centre[0], points[:, 1] - centre[1]))

group_region = {}
for name, centre in zip(names, centres):
    near = numpy.hypot(points[:, 0] - centre[0], points[:, 1] - centre[1]) <= 50.0
    counts = collections.Counter(region_of[cells[i][0]] for i in numpy.nonzero(near)[0] if cells[i][0] in region_of)
    group_region[name] = counts.most_common(1)[0][0] if counts else "none within 50 um"
by_region = collections.Counter(group_region.values())

with open(args.report, "w") as out:
    out.write("Spare base: spares by type and region, distance of logic cells to spares (flow/lib/spare_record.py)\n\n")
    out.write("%-44s %d\n" % ("spare groups", len(names)))
    out.write("%-44s %d\n" % ("spare cells, tie cells included", sum(masters.values())))
    out.write("%-44s %d\n" % ("logic cells measured", len(points)))
    out.write("%-44s %.1f um\n" % ("distance to the nearest group, median", numpy.percentile(nearest, 50)))
    out.write("%-44s %.1f um\n" % ("distance to the nearest group, 99th pct", numpy.percentile(nearest, 99)))
    out.write("%-44s %.1f um\n" % ("distance to the nearest group, worst", nearest.max()))
    out.write("%-44s %.2f %%\n" % ("logic cells over 100 um from a group", 100.0 * numpy.mean(nearest > 100.0)))
    worst = int(numpy.argmax(nearest))
    out.write("%-44s %s at (%.1f, %.1f)\n" % ("farthest logic cell", cells[worst][0], cells[worst][1], cells[worst][2]))
    out.write("\nSpare cells by type\n")
    for master, count in sorted(masters.items()):
        out.write("  %-28s %6d\n" % (master, count))
    out.write("\nSpare groups by region (the region of most logic cells within 50 um)\n")
    for region, count in sorted(by_region.items(), key=lambda r: (-r[1], r[0])):
        out.write("  %-28s %6d\n" % (region, count))
    out.write("\nCells of the design that drive nothing, listed as spares (%d)\n" % len(args.dead))
    for name in args.dead:
        out.write("  %s\n" % name)
    out.write("\nGroups: name, place (um), region\n")
    for name, centre in zip(names, centres):
        out.write("  %-6s (%7.1f, %7.1f)  %s\n" % (name, centre[0], centre[1], group_region[name]))
print("spare_record: %d groups, worst distance %.1f um, 99th percentile %.1f um"
      % (len(names), nearest.max(), numpy.percentile(nearest, 99)))
