# ===========================================================================
# budget.py : cell area and boundary nets of the block's regions, counted
#             from the synthesized netlist
# ===========================================================================
#
# The floorplan gives each part of the data flow a region. This script reads
# the flat netlist, puts every cell into one region, and counts the nets
# that cross each pair of regions. The floorplan document's routing budget
# is built from its output (floorplan document, section 6).
#
# Registers, macros and clock gates carry their RTL names. A combinational
# cell takes the region of the registers, macros and ports that it feeds,
# through other combinational cells. A cell that feeds two regions takes the
# region of what feeds it, if that is one region; else it is glue and counts
# as its own region, named after the regions it joins.
#
# Usage: budget.py NETLIST LEF.. --out REPORT [--tsv FILE] [--members FILE]

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="region areas and boundary nets of the netlist")
parser.add_argument("netlist")
parser.add_argument("lef", nargs="+", help="cell and macro LEF files")
parser.add_argument("--out", required=True, help="text report")
parser.add_argument("--tsv", help="boundary table, one line a region pair")
parser.add_argument("--members", help="instance and region, one line a cell, for the floorplan")
parser.add_argument("--boundaries", help="boundaries of the floorplan: name, segment, two sides")
parser.add_argument("--budget", help="routing budget of the boundaries, text")
parser.add_argument("--derate", type=float, default=0.05, help="share of tracks the router holds back")
parser.add_argument("--share", type=float, default=0.80, help="share of a boundary's tracks that its nets may take")
parser.add_argument("--counts", help="per boundary: name, nets, least length at --share, tab-separated")
args = parser.parse_args()

# Regions
# Order matters: the first pattern that fits a name gives its region. The
# window register file's slices are the bit positions of the window and
# operand registers; its kept slice modules (u_winrf.g_bit[b].u_slice) name
# them directly.
SLICE_MODULE = re.compile(r"^u_winrf\.g_bit\[(\d+)\]\.u_slice\.")
WINDOW_FLOP = re.compile(r"^u_winrf\.g_column\[\d+\]\.column_q\[(\d+)\]")
OPERAND_FLOP = re.compile(r"^u_winrf\.g_port\[\d+\]\.operand\[(\d+)\]")
NAMED_REGIONS = [
    (r"^u_linebuf\.u_lb[01]\.u_mem$", "LB slot 0"),
    (r"^u_linebuf\.u_lb[23]\.u_mem$", "LB slot 1"),
    (r"^u_mac\..*u_coef[01]\.u_mem$", "coef R"),
    (r"^u_mac\..*u_coef[25]\.u_mem$", "coef G"),
    (r"^u_mac\..*u_coef[34]\.u_mem$", "coef B"),
    (r"^u_cdiff\.u_rs\d\.u_mem$", "residue macros"),
    (r"^u_pktdec\.tap_map_q", "tap map"),
    (r"^u_pktdec\.staging\[", "coef staging"),
    (r"^u_linebuf\.((men|wen|ren)_q\[[01]\]|address_q\[[01]\]|word[01]_q|odd_slot0_q)", "slot 0 logic"),
    (r"^u_linebuf\.((men|wen|ren)_q\[[23]\]|address_q\[[23]\]|word[23]_q|odd_slot1_q)", "slot 1 logic"),
    (r"^u_linebuf\.(row[01]_q|din_q|even_pixel_q)", "LB interface"),
    (r"^u_(pktdec|phase|linebuf|rst)\.", "front end"),
    (r"^u_winrf\.", "window select"),
    (r"^u_mac\.g_lane\[0\]\.", "lane R"),
    (r"^u_mac\.g_lane\[1\]\.", "lane G"),
    (r"^u_mac\.g_lane\[2\]\.", "lane B"),
    (r"^u_mac\.", "mac control"),
    (r"^u_cdiff\.", "clamp-diffuse"),
]
NAMED_REGIONS = [(re.compile(pattern), region) for pattern, region in NAMED_REGIONS]
PORT_REGIONS = [
    (re.compile(r"^pix_in_"), "input pins"),
    (re.compile(r"^pix_out_"), "output pins"),
    (re.compile(r"^(scan_|test_mode)"), "test pins"),
    (re.compile(r"^(clk|rst_n)$"), "input pins"),
]


def named_region(name):
    found = SLICE_MODULE.match(name)
    if found:
        return "slice %d" % int(found.group(1))
    found = WINDOW_FLOP.match(name) or OPERAND_FLOP.match(name)
    if found:
        return "slice %d" % (int(found.group(1)) % 10)
    for pattern, region in NAMED_REGIONS:
        if pattern.search(name):
            return region
    return None


def port_region(name):
    for pattern, region in PORT_REGIONS:
        if pattern.search(name):
            return region
    raise SystemExit("budget: port %s fits no region" % name)


# Pin directions and cell areas from LEF
outputs = defaultdict(set)
area = {}
for lef in args.lef:
    macro = pin = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                area[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                # bus pins count by their base name, as the netlist joins them
                outputs[macro].add(pin.split("[")[0])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None

# Netlist
# gatesyn writes one module, instances with pins connected by name.
text = open(args.netlist).read()
text = re.sub(r"//[^\n]*", "", text)
instance_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_re = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
port_re = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", re.M)

ports = {}
for direction, width, names in port_re.findall(text):
    for name in names.split(","):
        name = name.strip()
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction

cells = {}
drivers = {}
loads = defaultdict(list)
for master, name, body in instance_re.findall(text):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    if master not in area:
        raise SystemExit("budget: no LEF for %s of %s" % (master, name))
    name = name.lstrip("\\").strip()
    cells[name] = master
    for pin, connection in pin_re.findall(body):
        # a bus pin takes a concatenation of nets
        for net in connection.strip("{} \n").split(","):
            net = net.strip().lstrip("\\").strip()
            if not net or net.startswith("1'b"):
                continue
            if pin in outputs[master]:
                drivers[net] = name
            else:
                loads[net].append(name)
for port, direction in ports.items():
    if direction == "input":
        drivers[port] = "port:" + port
    else:
        loads[port].append("port:" + port)
# assign statements join two nets; gatesyn writes them for port copies
for left, right in re.findall(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", text):
    left = left.lstrip("\\").strip()
    right = right.lstrip("\\").strip()
    if right in drivers:
        loads[right].append("port:" + left if left in ports else left)

if not cells:
    raise SystemExit("budget: no cell read from %s" % args.netlist)

# Sequential cells and macros keep their names; the rest take regions.
sequential = re.compile(r"^sg13g2_(df|sdf|dl|slgcp|lgcp)|^RM_")
region = {}
for name, master in cells.items():
    if sequential.search(master) or SLICE_MODULE.match(name):
        found = named_region(name)
        if found is None:
            raise SystemExit("budget: register %s fits no region" % name)
        region[name] = found
for port in ports:
    region["port:" + port] = port_region(port)

fanout = defaultdict(set)
fanin = defaultdict(set)
for net, driver in drivers.items():
    for load in loads.get(net, []):
        fanout[driver].add(load)
        fanin[load].add(driver)


# A cell that reaches two regions stops its search at once.
glue = 0
for name in cells:
    if name in region:
        continue
    sinks = set()
    stack = [name]
    seen = {name}
    while stack:
        cell = stack.pop()
        for other in fanout[cell]:
            if other in region:
                sinks.add(region[other])
            elif other not in seen:
                seen.add(other)
                stack.append(other)
        if len(sinks) > 1:
            break
    if len(sinks) == 1:
        region[name] = next(iter(sinks))
        continue
    sources = set()
    stack = [name]
    seen = {name}
    while stack:
        cell = stack.pop()
        for other in fanin[cell]:
            if other in region:
                sources.add(region[other])
            elif other not in seen and other in cells:
                seen.add(other)
                stack.append(other)
    if len(sources) == 1:
        region[name] = next(iter(sources))
    else:
        region[name] = "glue"
        glue += 1

# Areas
# Flops count at their scan twin's area where the LEF has it (sg13g2_dfrbpq_1
# becomes sg13g2_sdfrbpq_1), as the floorplan does.
cell_area = defaultdict(float)
cell_count = defaultdict(int)
for name, master in cells.items():
    twin = "sg13g2_s" + master[len("sg13g2_"):] if master.startswith("sg13g2_df") else master
    cell_area[region[name]] += area.get(twin, area[master])
    cell_count[region[name]] += 1

# Boundary nets
# A net crosses from its driver's region to each other region it loads,
# once per pair. Clock nets are left out: the tree builder routes them.
pairs = defaultdict(int)
net_sides = []
for net, driver in drivers.items():
    if net in ("clk",) or driver not in region:
        continue
    if driver in cells and re.search(r"slgcp", cells[driver]):
        continue
    source = region[driver]
    targets = {region[load] for load in loads.get(net, []) if load in region} - {source}
    for target in targets:
        pairs[(source, target)] += 1
    if targets:
        net_sides.append((source, targets))


# Routing budget
# A boundary is a straight segment of the floorplan with the regions on
# each side. A net crosses it once if its driver lies on one side and any
# load on the other. Its tracks are those of the layers that run across
# the segment, less the router's derating: Metal3 and Metal5 (0.42 um
# pitch) across a vertical segment, Metal2 and Metal4 (0.48 um) and
# TopMetal1 (3.28 um) across a horizontal one. The power grid's straps
# take their share: Metal5 a 2 um strap pair every 98.28 um, TopMetal1 a
# 4 um pair every 100.8 um (floorplan document, section 3).
LAYERS = {
    "vertical": [("Metal3", 0.42, 0.0), ("Metal5", 0.42, 4.0 / 98.28)],
    "horizontal": [("Metal2", 0.48, 0.0), ("Metal4", 0.48, 0.0), ("TopMetal1", 3.28, 8.0 / 100.8)],
}


def side(text):
    return None if text == "*" else set(part.strip() for part in text.split(","))


def crossing(first, second):
    """Nets between two sides; the second side None means every other region."""
    count = 0
    for source, targets in net_sides:
        if source in first:
            far = targets - first if second is None else targets & second
        elif second is None or source in second:
            far = targets & first
        else:
            far = set()
        if far:
            count += 1
    return count


boundary_rows = []
if args.boundaries:
    with open(args.boundaries) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            name, x0, y0, x1, y1, first, second = line.rstrip("\n").split("\t")
            x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
            kind = "vertical" if abs(x1 - x0) < 1e-6 else "horizontal"
            length = abs(y1 - y0) if kind == "vertical" else abs(x1 - x0)
            tracks = []
            per_um = 0.0
            for layer, pitch, strap_share in LAYERS[kind]:
                layer_per_um = (1.0 - strap_share) * (1.0 - args.derate) / pitch
                per_um += layer_per_um
                tracks.append((layer, int(length * layer_per_um)))
            if side(first) is None:
                raise SystemExit("budget: boundary %s: the first side must name its regions" % name)
            known = set(region.values())
            for named in (side(first) or set()) | (side(second) or set()):
                if named not in known:
                    raise SystemExit("budget: boundary %s names region '%s', which holds no cell or port"
                                     % (name, named))
            nets = crossing(side(first), side(second))
            total = sum(count for layer, count in tracks)
            boundary_rows.append((name, kind, length, nets, tracks, total, nets / (args.share * per_um)))
    if args.budget:
        with open(args.budget, "w") as report:
            report.write("Routing budget of the floorplan's boundaries, from %s\n" % args.netlist)
            report.write("written by flow/lib/budget.py; tracks less %.0f%% derating and the grid's straps\n\n" %
                         (100 * args.derate))
            report.write("%-34s %-10s %9s %6s %-40s %7s %7s\n" %
                         ("boundary", "segment", "length", "nets", "tracks by layer", "tracks", "demand"))
            for name, kind, length, nets, tracks, total, least in boundary_rows:
                layers = " ".join("%s %d" % item for item in tracks)
                report.write("%-34s %-10s %7.1f um %6d %-40s %7d %6.0f%%\n" %
                             (name, kind, length, nets, layers, total, 100.0 * nets / max(1, total)))

with open(args.out, "w") as report:
    report.write("Regions and boundary nets of %s\n" % args.netlist)
    report.write("written by flow/lib/budget.py; flops at their scan twins' area\n\n")
    report.write("%-18s %8s %14s\n" % ("region", "cells", "area (um2)"))
    for name in sorted(cell_area, key=lambda item: -cell_area[item]):
        report.write("%-18s %8d %14.1f\n" % (name, cell_count[name], cell_area[name]))
    report.write("%-18s %8d %14.1f\n\n" % ("total", sum(cell_count.values()), sum(cell_area.values())))
    report.write("%-18s %-18s %8s\n" % ("from", "to", "nets"))
    for (source, target), count in sorted(pairs.items(), key=lambda item: -item[1]):
        report.write("%-18s %-18s %8d\n" % (source, target, count))
if args.tsv:
    with open(args.tsv, "w") as table:
        for (source, target), count in sorted(pairs.items()):
            table.write("%s\t%s\t%d\n" % (source, target, count))
if args.members:
    with open(args.members, "w") as table:
        for name in sorted(cells):
            table.write("%s\t%s\n" % (name, region[name]))
# A boundary over its share fails the run, after the reports are written,
# so that a floorplan is not taken on a budget it breaks.
over = [row for row in boundary_rows if row[2] > 0 and row[3] > args.share * row[5]]
if args.counts:
    with open(args.counts, "w") as table:
        for name, kind, length, nets, tracks, total, least in boundary_rows:
            table.write("%s\t%d\t%.2f\n" % (name, nets, least))
print("budget: %d cells, %d glue, report in %s" % (len(cells), glue, args.out))
for name, kind, length, nets, tracks, total, least in over:
    print("budget: %s carries %d nets over %d tracks, above %.0f%%" % (name, nets, total, 100 * args.share))
if over:
    sys.exit(1)
