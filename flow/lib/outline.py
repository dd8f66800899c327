# ===========================================================================
# outline.py : die, core, halos, channels and starting utilization of a
#              floorplan DEF for a synthesized netlist
# ===========================================================================
#
# Utilization is the own targets check's: the netlist's standard-cell area,
# every flop at its scan twin's area, over the core less the macros and
# their halos (the union of the boxes, clipped to the core). The core is
# the die less the ring margin on each side. Channels are the gaps between
# macros that face each other along an edge.
#
# Usage: outline.py --lef LEF.. --netlist V --def DEF --margin X Y
#                   --label TEXT [--die-limit UM2] [--out REPORT]
#
# Several --def/--margin/--label/--netlist groups may be given, one a
# column of the table (the same count of each, in the same order).

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="outline figures of floorplans")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--def", dest="defs", action="append", required=True)
parser.add_argument("--margin", nargs=2, type=float, action="append", required=True)
parser.add_argument("--label", action="append", required=True)
parser.add_argument("--die-limit", type=float, default=3350000.0)
parser.add_argument("--target", type=float, default=56.0)
parser.add_argument("--out", help="reStructuredText table")
args = parser.parse_args()
count = len(args.defs)
if not (len(args.netlist) == len(args.margin) == len(args.label) == count):
    sys.exit("outline: give as many --netlist, --margin and --label as --def")

# Scan twins, as the flow's setup (flow/xtc/setup.tcl, scan_twins) has them.
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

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


def area_of(master):
    width, height = sizes[master]
    return width * height


def netlist_area(path):
    """Standard-cell area with every flop at its scan twin's area."""
    total = 0.0
    cells = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(sg13g2_\w+)\s+\S+\s*\(", line)
            if not match:
                continue
            master = match.group(1)
            if master not in sizes:
                sys.exit("outline: cell %s of %s has no LEF size" % (master, path))
            if re.match(r"sg13g2_df", master) and master not in SCAN_TWINS:
                sys.exit("outline: flop %s has no scan twin in the table" % master)
            total += area_of(SCAN_TWINS.get(master, master))
            cells += 1
    if cells == 0:
        sys.exit("outline: no standard cell read from %s" % path)
    return cells, total


def read_def(path):
    units = None
    die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif "+ HALO" in line:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
                                 r"\s+\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", line)
                if not match:
                    sys.exit("outline: unparsed macro line in %s: %s" % (path, line.strip()))
                name, master = match.group(1), match.group(2)
                x, y = float(match.group(3)), float(match.group(4))
                orient = match.group(5)
                halo = [float(match.group(i)) for i in range(6, 10)]
                macros.append((name, master, x, y, orient, halo))
    if units is None or die is None or not macros:
        sys.exit("outline: %s lacks units, die area or macros with halos" % path)
    die = [value / units for value in die]
    result = []
    for name, master, x, y, orient, halo in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = x / units, y / units
        result.append((name, master, (x0, y0, x0 + width, y0 + height), [h / units for h in halo]))
    return die, result


def union_area(boxes):
    """Area of the union of axis-parallel boxes, by a sweep over x."""
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def short(name):
    found = re.search(r"u_(lb|coef|rs)(\d)", name)
    return ("c" if found.group(1) == "coef" else found.group(1)) + found.group(2) if found else name


columns = []
for label, path, margin, netlist in zip(args.label, args.defs, args.margin, args.netlist):
    die, macros = read_def(path)
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    core = (die[0] + margin[0], die[1] + margin[1], die[2] - margin[0], die[3] - margin[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    kept = []
    macro_area = 0.0
    halos = set()
    for name, master, box, halo in macros:
        macro_area += (box[2] - box[0]) * (box[3] - box[1])
        # DEF gives a halo as left, bottom, right, top
        kept.append((max(box[0] - halo[0], core[0]), max(box[1] - halo[1], core[1]),
                     min(box[2] + halo[2], core[2]), min(box[3] + halo[3], core[3])))
        halos.update(round(h, 2) for h in halo)
    kept_area = union_area(kept)
    free = core_area - kept_area
    cells, cell_area = netlist_area(netlist)
    # Channels: gaps between two macros whose spans overlap along the other
    # axis by more than half the shorter one, and with no macro between.
    gaps = []
    for i, (name_a, _, a, _) in enumerate(macros):
        for name_b, _, b, _ in macros[i + 1:]:
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            if overlap_y > 0.5 * min(a[3] - a[1], b[3] - b[1]):
                gap = max(b[0] - a[2], a[0] - b[2])
            elif overlap_x > 0.5 * min(a[2] - a[0], b[2] - b[0]):
                gap = max(b[1] - a[3], a[1] - b[3])
            else:
                continue
            if 0 < gap < 250:
                gaps.append((gap, "%s|%s" % tuple(sorted((short(name_a), short(name_b))))))
    columns.append({
        "label": label,
        "die": "%.2f x %.2f um" % (die_w, die_h),
        "die area": "%.0f um2" % (die_w * die_h),
        "die limit": "%s (%.0f um2)" % ("within" if die_w * die_h <= args.die_limit else "over",
                                         args.die_limit),
        "aspect": "%.4f" % (die_w / die_h),
        "core": "%.2f x %.2f um" % (core[2] - core[0], core[3] - core[1]),
        "core area": "%.0f um2" % core_area,
        "macro area": "%.0f um2" % macro_area,
        "halo area": "%.0f um2" % (kept_area - macro_area),
        "halos": ", ".join("%g" % h for h in sorted(halos)) + " um",
        "channels": ", ".join("%s %.1f" % (n, g) for g, n in sorted(set(gaps), key=lambda t: t[1])) + " um",
        "free area": "%.0f um2" % free,
        "cells": "%d" % cells,
        "cell area": "%.0f um2" % cell_area,
        "utilization": "%.2f%% (target %.1f +/- 0.5)" % (100.0 * cell_area / free, args.target),
    })

ROWS = [
    ("die", "die"), ("die area", "die area"), ("die limit", "against the locked limit"),
    ("aspect", "aspect ratio"), ("core", "core"), ("core area", "core area"),
    ("macro area", "macro area"), ("halos", "halo widths"), ("halo area", "halo area in the core"),
    ("channels", "channels between macros"), ("free area", "free area"),
    ("cells", "standard cells of the netlist"), ("cell area", "their area, flops as scan twins"),
    ("utilization", "starting utilization"),
]
lines = [".. generated by flow/lib/outline.py; do not edit", ""]
header = ["Figure"] + [c["label"] for c in columns]
table = [[title] + [c[key] for c in columns] for key, title in ROWS]
# Long channel lists wrap in the table's cells poorly; they go below it.
channel_rows = [row for row in table if row[0] == "channels between macros"]
table = [row for row in table if row[0] != "channels between macros"]
widths = [max(len(header[i]), max(len(r[i]) for r in table)) for i in range(len(header))]
rule = "  ".join("=" * w for w in widths)
lines.append(rule)
lines.append("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
lines.append(rule)
for row in table:
    lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
lines.append(rule)
lines.append("")
for row in channel_rows:
    for label, value in zip(header[1:], row[1:]):
        lines.append("- Channels of %s: %s." % (label, value))
text = "\n".join(lines) + "\n"
if args.out:
    with open(args.out, "w") as handle:
        handle.write(text)
print(text, end="")
