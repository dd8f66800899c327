# ===========================================================================
# region_map.py : picture of the placement coloured by data-flow region
# ===========================================================================
#
# Reads a placed DEF and budget.py's member table and draws each cell as a
# dot in its region's colour, macros as grey boxes. Cells that the layout
# added (buffers, hold cells, tree) are drawn dim white. Writes a PNG.
#
# Usage: region_map.py DEF MEMBERS OUT.png [--width PIXELS]

import argparse
import re
import struct
import zlib

import numpy

parser = argparse.ArgumentParser(description="placement coloured by region")
parser.add_argument("def_file")
parser.add_argument("members")
parser.add_argument("out")
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

# Colours
# Slices run through one hue; the other regions get fixed colours.
FIXED = {
    "front end": (255, 200, 0),
    "tap map": (255, 90, 0),
    "coef staging": (255, 0, 200),
    "window select": (255, 255, 255),
    "lane R": (230, 40, 40),
    "lane G": (40, 200, 40),
    "lane B": (60, 110, 255),
    "clamp-diffuse": (0, 230, 230),
    "mac control": (200, 200, 200),
    "LB interface": (255, 255, 0),
    "slot 0 logic": (255, 160, 80),
    "slot 1 logic": (255, 160, 80),
}


def colour(region):
    if region in FIXED:
        return FIXED[region]
    found = re.match(r"slice (\d+)$", region)
    if found:
        index = int(found.group(1))
        shade = 90 + 16 * index
        return (shade, 60 + 10 * index, 255 - 12 * index)
    return (120, 120, 120)


members = {}
with open(args.members) as handle:
    for line in handle:
        name, region = line.rstrip("\n").split("\t")
        members[name] = region

# DEF: units, die and placed components
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in
       re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
component = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.S)

scale = args.width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
picture = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)

macro_size = (784.48, 118.78)
for entry in section.split(";"):
    found = component.search(entry)
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    name = name.replace("\\", "")
    px = int((float(x) / units - die[0]) * scale)
    py = height - 1 - int((float(y) / units - die[1]) * scale)
    if master.startswith("RM_"):
        width = 784.48 if "256x64" in master else 596.48
        x1 = min(args.width, px + int(width * scale))
        y0 = max(0, py - int(macro_size[1] * scale))
        picture[y0:py, px:x1] = (70, 70, 70)
        continue
    if master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        continue
    region = members.get(name)
    rgb = colour(region) if region else (90, 90, 90)
    if 0 <= px < args.width and 0 <= py < height:
        picture[py, px] = rgb

# PNG, written by hand: eight-bit RGB, no filter
raw = b"".join(b"\x00" + picture[row].tobytes() for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(args.out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
    handle.write(chunk(b"IEND", b""))
print("region map: %s" % args.out)
