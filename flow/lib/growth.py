# ===========================================================================
# growth.py : cells that each layout step added or removed, by cell class
#             and by the repair that made them, read from the stage DEFs
# ===========================================================================
#
# Each stage's DEF lists its components. A cell that is in a stage's DEF and
# not in the one before was added by that step; one that is gone was removed
# by it. Added cells are classed by their master (buffer, inverter, tie,
# hold delay cell, other) and by the cause that their name gives: the tools
# name each new cell after the repair that made it (rebuffer, load_slew,
# fanout, max_cap, hold, clkbuf, ...). Areas come from the cells' LEF.
#
# Usage: growth.py --lef LEF.. --stage LABEL=DEF.. --out REPORT [--rst FILE]
#                  [--title TEXT]
#
# The first stage is the reference; every later one is compared with the
# stage before it. Filler and antenna cells are left out: they fill rows and
# are not logic.

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="cells added per layout step")
parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files")
parser.add_argument("--stage", nargs="+", required=True, help="LABEL=DEF, in flow order")
parser.add_argument("--out", required=True, help="text report")
parser.add_argument("--rst", help="the same tables as reStructuredText")
parser.add_argument("--title", default="", help="name of the run, for the reports")
args = parser.parse_args()

# Cell sizes
sizes = {}
for path in args.lef:
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
if not sizes:
    sys.exit("growth: no cell size read from the LEF files")


def cell_class(master):
    """Class of a standard cell by its master's name."""
    base = master.replace("sg13g2_", "")
    if base.startswith("buf_"):
        return "buffer"
    if base.startswith("inv_"):
        return "inverter"
    if base.startswith("tie"):
        return "tie"
    if base.startswith("dlygate"):
        return "hold delay"
    return "other"


# Causes by instance-name prefix, first match wins. The clock tree's cells
# and the macro clock taps are the clock class whatever their master.
CAUSES = [
    (re.compile(r"^(clkbuf|clkload|clkinv|.*_clock_tap_)"), "clock tree"),
    (re.compile(r"^hold\d"), "hold repair"),
    (re.compile(r"^rebuffer\d"), "setup rebuffering"),
    (re.compile(r"^load_slew\d"), "slew and load repair"),
    (re.compile(r"^max_cap\d"), "capacitance repair"),
    (re.compile(r"^max_length\d|^wire\d"), "wire-length repair"),
    (re.compile(r"^fanout\d"), "fanout repair"),
    (re.compile(r"^split\d"), "load splitting"),
    (re.compile(r"^remap\d|^sizeup\d|^clone\d"), "gate restructuring"),
    (re.compile(r"^scan_enable_buf"), "scan-enable tree"),
    (re.compile(r"^port_buffer|^input\d|^output\d"), "port buffers"),
    (re.compile(r"^reset_delay"), "reset delay"),
    (re.compile(r"^antenna|^ANTENNA"), "antenna diodes"),
]


def cause(name, master):
    leaf = name.split(".")[-1]
    for pattern, label in CAUSES:
        if pattern.match(leaf):
            return label
    if cell_class(master) == "tie":
        # Tie cells split off a constant net get the name of the pin's
        # instance; the netlist's own ties are in the first stage already.
        return "tie splitting"
    return "other"


def components(path):
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    found[match.group(1)] = match.group(2)
    if not found:
        sys.exit("growth: no component read from %s" % path)
    return found


def is_fill(master):
    return "fill" in master or "antennanp" in master or "decap" in master


stages = []
for item in args.stage:
    if "=" not in item:
        sys.exit("growth: stage %s is not LABEL=DEF" % item)
    label, path = item.split("=", 1)
    # A label may join its words with hyphens, as make passes it.
    stages.append((label.replace("-", " "), path, components(path)))

CLASSES = ["buffer", "inverter", "tie", "hold delay", "clock", "other"]
rows = []  # label, added count/area per class, removed count/area, causes
for (before_label, _, before), (label, _, after) in zip(stages, stages[1:]):
    added = defaultdict(lambda: [0, 0.0])
    removed = defaultdict(lambda: [0, 0.0])
    causes = defaultdict(lambda: [0, 0.0])
    for name, master in after.items():
        if name in before or is_fill(master):
            continue
        if master not in sizes:
            sys.exit("growth: master %s of %s has no size in the LEF files" % (master, name))
        area = sizes[master]
        kind = "clock" if cause(name, master) == "clock tree" else cell_class(master)
        added[kind][0] += 1
        added[kind][1] += area
        key = (cause(name, master), kind, master.replace("sg13g2_", ""))
        causes[key][0] += 1
        causes[key][1] += area
    for name, master in before.items():
        if name in after or is_fill(master):
            continue
        kind = cell_class(master)
        removed[kind][0] += 1
        removed[kind][1] += sizes.get(master, 0.0)
    total_before = sum(sizes[m] for m in before.values() if not is_fill(m) and m in sizes)
    total_after = sum(sizes[m] for m in after.values() if not is_fill(m) and m in sizes)
    rows.append((before_label, label, added, removed, causes, total_before, total_after))

# Text report
out = open(args.out, "w")
out.write("Cells added and removed by each layout step%s\n" % (", " + args.title if args.title else ""))
out.write("written by flow/lib/growth.py from %s\n\n" % ", ".join("%s=%s" % (l, p) for l, p, _ in stages))
for before_label, label, added, removed, causes, total_before, total_after in rows:
    out.write("%s -> %s: standard-cell area %.0f -> %.0f um2 (%+.0f)\n"
              % (before_label, label, total_before, total_after, total_after - total_before))
    out.write("  %-12s %8s %12s %8s %12s\n" % ("class", "added", "um2", "removed", "um2"))
    for kind in CLASSES:
        a = added.get(kind, [0, 0.0])
        r = removed.get(kind, [0, 0.0])
        if a[0] or r[0]:
            out.write("  %-12s %8d %12.0f %8d %12.0f\n" % (kind, a[0], a[1], r[0], r[1]))
    out.write("  by cause (cause, class, cell: count, um2)\n")
    for key, (count, area) in sorted(causes.items(), key=lambda item: -item[1][1]):
        if area >= 200.0:
            out.write("    %-24s %-11s %-16s %7d %10.0f\n" % (key + (count, area)))
    out.write("\n")
out.close()

# reStructuredText: one table, one row a step and cause, the classes as
# columns of count and area
if args.rst:
    with open(args.rst, "w") as handle:
        handle.write(".. generated by flow/lib/growth.py%s; do not edit\n\n"
                     % (" (" + args.title + ")" if args.title else ""))
        header = ["Step", "Cause"] + CLASSES + ["Area (um2)"]
        table = []
        for before_label, label, added, removed, causes, total_before, total_after in rows:
            by_cause = defaultdict(lambda: defaultdict(int))
            area_of = defaultdict(float)
            for (why, kind, _), (count, area) in causes.items():
                by_cause[why][kind] += count
                area_of[why] += area
            for why in sorted(by_cause, key=lambda w: -area_of[w]):
                if area_of[why] < 500.0:
                    continue
                table.append(["%s to %s" % (before_label, label), why]
                             + [str(by_cause[why].get(k, 0) or "") for k in CLASSES]
                             + ["%+.0f" % area_of[why]])
            gone = sum(r[1] for r in removed.values())
            if gone:
                table.append(["%s to %s" % (before_label, label), "removed"]
                             + [str(-removed[k][0]) if removed.get(k) and removed[k][0] else "" for k in CLASSES]
                             + ["%+.0f" % -gone])
            table.append(["%s to %s" % (before_label, label), "net change"]
                         + ["" for _ in CLASSES] + ["%+.0f" % (total_after - total_before)])
        widths = [max(len(header[i]), max(len(r[i]) for r in table)) for i in range(len(header))]
        rule = "  ".join("=" * w for w in widths)
        handle.write(rule + "\n")
        handle.write("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
        for r in table:
            handle.write("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip() + "\n")
        handle.write(rule + "\n")
print("growth: %s" % args.out)
