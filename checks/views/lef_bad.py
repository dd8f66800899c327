#!/usr/bin/env python3
# ===========================================================================
# lef_bad.py : faulty copies of a LEF abstract for lef_compare.py
# ===========================================================================

import argparse
import os
import re
import sys

# Copies written to --out, one fault each
#   moved_pin.lef    the first rectangle of --pin moved by one routing track
#                    of its layer, across the layer's direction
#   no_pins.lef      every PIN block removed
#   truncated.lef    the first half of the file
#   obs_outside.lef  the first OBS rectangle grown one track past the SIZE
#   obs_inside.lef   the first OBS rectangle shrunk by one track (no fault:
#                    the obstructions follow the routing)


def fail(message):
    sys.exit("lef bad copies: " + message)


def track(tech_lef, layer):
    """Pitch and direction of a routing layer in the kit's technology LEF"""
    text = open(tech_lef).read()
    block = re.search(r"^LAYER\s+%s\s*\n(.*?)^END\s+%s" % (layer, layer), text, re.S | re.M)
    pitch = block and re.search(r"^\s*PITCH\s+([\d.]+)", block.group(1), re.M)
    direction = block and re.search(r"^\s*DIRECTION\s+(\w+)", block.group(1), re.M)
    if not pitch or not direction:
        fail(f"{tech_lef}: no PITCH or DIRECTION of layer {layer}")
    return float(pitch.group(1)), direction.group(1)


def with_rect(text, match, values):
    """text with the coordinates of match's group 2 replaced"""
    coordinates = " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in values)
    return text[:match.start(2)] + coordinates + " " + text[match.end(2):]


parser = argparse.ArgumentParser(description="faulty copies of a LEF abstract")
parser.add_argument("--lef", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
text = open(args.lef).read()
os.makedirs(args.out, exist_ok=True)


def write(name, content):
    with open(os.path.join(args.out, name), "w") as handle:
        handle.write(content)


# Moved pin
RECT = re.compile(r"LAYER (\S+) ;\s*RECT\s+([-\d.\s]+);")
pin = re.search(r"^  PIN %s\n.*?^  END %s\n" % ((re.escape(args.pin),) * 2), text, re.S | re.M)
shape = pin and RECT.search(text, pin.start(), pin.end())
if not shape:
    fail(f"{args.lef}: no PIN {args.pin} with a LAYER and a RECT")
pitch, direction = track(args.tech_lef, shape.group(1))
x0, y0, x1, y1 = (float(value) for value in shape.group(2).split())
dx, dy = (0.0, pitch) if direction == "HORIZONTAL" else (pitch, 0.0)
write("moved_pin.lef", with_rect(text, shape, (x0 + dx, y0 + dy, x1 + dx, y1 + dy)))
print(f"moved_pin.lef: {args.pin} on {shape.group(1)} moved by {dx:g} {dy:g} um (one {direction.lower()} track)")

# No pins, truncated
write("no_pins.lef", re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.S | re.M))
# cut at a line's end, so that the copy ends between whole statements
write("truncated.lef", text[:text.rfind("\n", 0, len(text) // 2) + 1])

# Obstructions
obs = re.search(r"^  OBS\n", text, re.M)
shape = obs and RECT.search(text, obs.end())
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
if not shape or not size:
    fail(f"{args.lef}: no OBS rectangle or no SIZE")
pitch, _ = track(args.tech_lef, shape.group(1))
x0, y0, x1, y1 = (float(value) for value in shape.group(2).split())
write("obs_outside.lef", with_rect(text, shape, (x0, y0, float(size.group(1)) + pitch, y1)))
write("obs_inside.lef", with_rect(text, shape, (x0, y0, x1 - pitch, y1)))
print(f"no_pins.lef, truncated.lef; obs_outside.lef and obs_inside.lef on {shape.group(1)}, one track {pitch:g} um")
