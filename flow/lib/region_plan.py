# ===========================================================================
# region_plan.py : where each data-flow region stands in a placement, with
#                  its area, its box, the density in that box and the
#                  macros that the box holds or touches
# ===========================================================================
#
# Reads a placed DEF, budget.py's member table (instance and region, from
# the synthesized netlist) and the cells' LEF. Cells that the layout added
# (repair, tree, hold cells) have no region and are counted apart. A
# region's box runs from the 5th to the 95th percentile of its cells in x
# and, apart, in y (it holds 81% of them or more), so that a few far cells do not
# set it. The density is the region's cell area over the box's free area:
# the box less the macros and halos in it. A macro "in" the box overlaps
# it at all, so that a box that straddles a macro says so; one "beside" it
# touches the box with its halo only.
#
# Usage: region_plan.py DEF MEMBERS LEF.. --out REPORT [--rst FILE]
#                       [--title TEXT] [--merge NAME=REGEX ...]
#
# --merge folds regions whose names match REGEX into one, such as the ten
# register-file slices and the select logic into "register file". Cells
# placed FIXED (the macros' capture flops, which stand at their pins) form
# the region "capture flops".

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="placed regions of the data flow")
parser.add_argument("def_file")
parser.add_argument("members")
parser.add_argument("lef", nargs="+")
parser.add_argument("--out", required=True)
parser.add_argument("--rst")
parser.add_argument("--title", default="")
parser.add_argument("--merge", action="append", default=[])
args = parser.parse_args()

sizes = {}
for path in args.lef:
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))

merges = []
for item in args.merge:
    if "=" not in item:
        sys.exit("region_plan: --merge %s is not NAME=REGEX" % item)
    label, pattern = item.split("=", 1)
    merges.append((label, re.compile(pattern)))

members = {}
with open(args.members) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            sys.exit("region_plan: unparsed member line: %s" % line.strip())
        name, region = fields
        for label, pattern in merges:
            if pattern.match(region):
                region = label
                break
        members[name] = region
if not members:
    sys.exit("region_plan: no member read from %s" % args.members)

# DEF: units, placed cells and macros with their halos
units = None
cells = defaultdict(list)  # region -> (x, y, area)
added = [0, 0.0]
macros = []
inside = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("-"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?\s+\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
                             r"(?:\s+\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+))?", line)
            if not match:
                sys.exit("region_plan: unparsed or unplaced component in %s: %s"
                         % (args.def_file, line.strip()[:120]))
            name, master = match.group(1), match.group(2)
            x, y = float(match.group(4)) / units, float(match.group(5)) / units
            if master not in sizes:
                sys.exit("region_plan: master %s has no LEF size" % master)
            width, height = sizes[master]
            if match.group(7) is not None:
                halo = [float(match.group(i)) / units for i in range(7, 11)]
                macros.append((name, (x, y, x + width, y + height), halo))
                continue
            if "fill" in master or "antennanp" in master:
                continue
            area = width * height
            region = members.get(name.replace("\\", ""))
            # The macros' capture flops stand fixed at their pins by plan
            # (capture.tcl), whatever their module: a region of their own.
            if region is not None and match.group(3) == "FIXED":
                region = "capture flops"
            if region is None:
                added[0] += 1
                added[1] += area
                continue
            cells[region].append((x + width / 2, y + height / 2, area))
if units is None or not cells:
    sys.exit("region_plan: %s gave no units or no placed member cell" % args.def_file)


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))
    return ordered[index]


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def short(name):
    found = re.search(r"u_(lb|coef|rs)(\d)", name)
    return ("c" if found.group(1) == "coef" else found.group(1)) + found.group(2) if found else name


rows = []
for region, items in cells.items():
    area = sum(item[2] for item in items)
    xs = [item[0] for item in items]
    ys = [item[1] for item in items]
    box = (percentile(xs, 0.05), percentile(ys, 0.05), percentile(xs, 0.95), percentile(ys, 0.95))
    box_area = (box[2] - box[0]) * (box[3] - box[1])
    blocked = 0.0
    holds = []
    beside = []
    for name, mbox, halo in macros:
        kept = (mbox[0] - halo[0], mbox[1] - halo[1], mbox[2] + halo[2], mbox[3] + halo[3])
        blocked += overlap(box, kept)
        if overlap(box, mbox) > 0:
            holds.append(short(name))
        elif overlap(box, kept) > 0 or (kept[0] <= box[2] + 1 and kept[2] >= box[0] - 1
                                         and kept[1] <= box[3] + 1 and kept[3] >= box[1] - 1):
            beside.append(short(name))
    free = box_area - blocked
    rows.append((region, len(items), area, box, free, area / free if free > 0 else float("inf"),
                 sorted(holds), sorted(beside)))
rows.sort(key=lambda row: -row[2])

out = open(args.out, "w")
out.write("Regions of the data flow in %s%s\n" % (args.def_file, (", " + args.title) if args.title else ""))
out.write("written by flow/lib/region_plan.py; box = 5th to 95th percentile of the cells in x and y\n\n")
out.write("%-16s %6s %10s  %-32s %10s %8s  %-18s %s\n" % ("region", "cells", "area um2", "box (um)",
                                                         "free um2", "density", "macros in box", "beside"))
for region, count, area, box, free, density, holds, beside in rows:
    out.write("%-16s %6d %10.0f  %-32s %10.0f %7.1f%%  %-18s %s\n"
              % (region, count, area, "%.0f %.0f %.0f %.0f" % box, free, 100 * density,
                 ",".join(holds) or "-", ",".join(beside) or "-"))
out.write("\ncells without a region (added by the layout): %d, %.0f um2\n" % tuple(added))
out.close()

if args.rst:
    header = ["Region", "Cells", "Area (um2)", "Box x0 y0 x1 y1 (um)", "Density", "Macros in the box",
              "Macros beside"]
    table = [[region, str(count), "%.0f" % area, "%.0f %.0f %.0f %.0f" % box,
              "%.1f%%" % (100 * density) if free > 0 else "--",
              ", ".join(holds) or "none", ", ".join(beside) or "none"]
             for region, count, area, box, free, density, holds, beside in rows]
    widths = [max(len(header[i]), max(len(r[i]) for r in table)) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    with open(args.rst, "w") as handle:
        handle.write(".. generated by flow/lib/region_plan.py%s; do not edit\n\n"
                     % (" (" + args.title + ")" if args.title else ""))
        handle.write(rule + "\n" + "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip() + "\n" + rule + "\n")
        for r in table:
            handle.write("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
print("region plan: %s" % args.out)
