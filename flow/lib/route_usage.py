# ===========================================================================
# route_usage.py : signal-routing usage of a routed DEF, tile by tile
# ===========================================================================

# Reads the regular nets' routed wires of a DEF (special nets, the power
# grid, are left out) and writes, for every square tile of the core, the
# share of each routing layer's track length that the wires use. The spare
# plan (flow/xtc/spare.tcl) reads the table to keep spare groups out of the
# tiles whose routing is nearly full.

import argparse
import math
import re
import sys

parser = argparse.ArgumentParser(description="routing usage per tile of a routed DEF")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tile", type=float, default=14.4, help="tile side in um (two gcells)")
parser.add_argument("--out", required=True, help="table: x0 y0 (um) and usage per layer")
args = parser.parse_args()

# Layers whose usage counts, with their preferred direction and track pitch
# in um (the TRACKS lines of the flow's DEF: 0.48 in x, 0.42 in y).
LAYERS = {
    "Metal2": ("V", 0.48),
    "Metal3": ("H", 0.42),
    "Metal4": ("V", 0.48),
    "Metal5": ("H", 0.42),
}

dbu = None
die = None
usage = {}  # (layer, ix, iy) -> routed length in um


def add_segment(layer, x1, y1, x2, y2):
    """Adds a straight wire's length to the tiles that it crosses."""
    if layer not in LAYERS:
        return
    tile = args.tile
    if y1 == y2:
        fixed, lo, hi, along_x = y1, min(x1, x2), max(x1, x2), True
    elif x1 == x2:
        fixed, lo, hi, along_x = x1, min(y1, y2), max(y1, y2), False
    else:
        return
    # Tiles are walked by index, so that a wire ending on a tile edge
    # cannot stall the walk.
    across = int(fixed // tile)
    for index in range(int(lo // tile), int(hi // tile) + 1):
        length = min(hi, (index + 1) * tile) - max(lo, index * tile)
        if length <= 0:
            continue
        key = (layer, index, across) if along_x else (layer, across, index)
        usage[key] = usage.get(key, 0.0) + length


point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
in_nets = False
with open(args.def_file) as handle:
    for line in handle:
        if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif die is None and line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0] / dbu, numbers[1] / dbu, numbers[2] / dbu, numbers[3] / dbu)
        elif line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets:
            # A wire statement: ROUTED or NEW, a layer, then points; '*'
            # repeats the last coordinate.
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:\S+\s+)?\(", line)
            if not match:
                continue
            layer = match.group(1)
            last = None
            for sx, sy in point.findall(line[match.end() - 1:]):
                x = last[0] if sx == "*" else float(sx) / dbu
                y = last[1] if sy == "*" else float(sy) / dbu
                if last is not None:
                    add_segment(layer, last[0], last[1], x, y)
                last = (x, y)

if dbu is None or die is None:
    sys.exit("route_usage: no UNITS or DIEAREA line in the DEF")
if not usage:
    sys.exit("route_usage: no routed wire found")

# Share of the tile's track length per layer
columns = math.ceil(die[2] / args.tile)
rows = math.ceil(die[3] / args.tile)
with open(args.out, "w") as out:
    out.write("# written by flow/lib/route_usage.py from %s, tiles of %.1f um\n" % (args.def_file, args.tile))
    out.write("x0\ty0\t" + "\t".join(LAYERS) + "\n")
    for ix in range(columns):
        for iy in range(rows):
            shares = []
            for layer, (direction, pitch) in LAYERS.items():
                capacity = (args.tile / pitch) * args.tile
                shares.append(usage.get((layer, ix, iy), 0.0) / capacity)
            out.write("%.1f\t%.1f\t%s\n" % (ix * args.tile, iy * args.tile, "\t".join("%.3f" % s for s in shares)))
print("route_usage: %d x %d tiles of %.1f um written to %s" % (columns, rows, args.tile, args.out))
