#!/usr/bin/env python3
"""Detailed-route markers by rule, layer and place.

Reads a detailed router's violation report (one entry a marker: its
type, its nets and its box on a layer) and the layout's DEF, and writes:
- the count by rule and layer;
- the 50 um tiles with the most markers, each with the nearest macro,
  the marker's side of it and its distance from the macro's edge;
- the markers within 4 um of a TopMetal1 strap of the grid (the via
  stacks under the straps), and within 20 um of a macro's edge.

Usage: drc_markers.py --report DRC.rpt --def LAYOUT.def --lef MACRO.lef ...
                      --out MARKERS.rpt
An entry or DEF line that does not parse is an error.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

TILE = 50.0
STRAP_NEAR = 4.0
MACRO_NEAR = 20.0

ENTRY_TYPE = re.compile(r"^violation type: (.+)$")
ENTRY_SRCS = re.compile(r"^\s*srcs:(.*)$")
ENTRY_BOX = re.compile(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def read_markers(path):
    markers = []
    rule = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = ENTRY_TYPE.match(line)
            if match:
                rule = match.group(1)
                continue
            if ENTRY_SRCS.match(line):
                continue
            match = ENTRY_BOX.match(line)
            if match and rule is not None:
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                markers.append((rule, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                rule = None
                continue
            raise SystemExit(f"drc_markers: unparsed line {number} of {path}: {line!r}")
    return markers


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Macros (name, box) and the x of each TopMetal1 strap, in um."""
    macros = []
    straps = set()
    dbu = None
    section = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                dbu = float(words[words.index("MICRONS") + 1])
            elif words[0] in ("COMPONENTS", "SPECIALNETS") and len(words) >= 2:
                section = words[0]
            elif words[0] == "END" and len(words) >= 2 and words[1] in ("COMPONENTS", "SPECIALNETS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) >= 3 and words[2] in sizes:
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    raise SystemExit(f"drc_markers: macro without a place in {path}: {line.strip()}")
                x, y = float(match.group(1)) / dbu, float(match.group(2)) / dbu
                width, height = sizes[words[2]]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((words[1], (x, y, x + width, y + height)))
            elif section == "SPECIALNETS" and "TopMetal1" in words and "STRIPE" in words:
                # A vertical strap: ( x y0 ) ( x y1 ) or ( x y0 ) ( * y1 )
                match = re.search(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line)
                if match and match.group(3) in ("*", match.group(1)):
                    straps.add(float(match.group(1)) / dbu)
    if dbu is None:
        raise SystemExit(f"drc_markers: no UNITS line in {path}")
    return macros, sorted(straps)


def nearest_macro(macros, x, y):
    best = None
    for name, (x0, y0, x1, y1) in macros:
        dx = max(x0 - x, 0.0, x - x1)
        dy = max(y0 - y, 0.0, y - y1)
        distance = (dx * dx + dy * dy) ** 0.5
        if best is None or distance < best[1]:
            if dx >= dy:
                side = "W" if x < x0 else "E"
            else:
                side = "S" if y < y0 else "N"
            if dx == 0.0 and dy == 0.0:
                side = "inside"
            best = (name, distance, side)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    markers = read_markers(args.report)
    macros, straps = read_def(args.layout, macro_sizes(args.lef))
    by_rule = Counter((rule, layer) for rule, layer, _, _ in markers)
    tiles = defaultdict(list)
    near_strap = 0
    near_macro = Counter()
    for rule, layer, x, y in markers:
        tiles[(int(x // TILE), int(y // TILE))].append((rule, layer, x, y))
        if any(abs(x - strap) <= STRAP_NEAR for strap in straps):
            near_strap += 1
        name, distance, side = nearest_macro(macros, x, y)
        if distance <= MACRO_NEAR:
            near_macro[(name, side)] += 1

    with open(args.out, "w") as out:
        out.write(f"Detailed-route markers: {len(markers)}\n\n")
        out.write("By rule and layer\n")
        for (rule, layer), count in by_rule.most_common():
            out.write(f"  {count:7d}  {rule} on {layer}\n")
        out.write(f"\nWithin {STRAP_NEAR} um of a TopMetal1 strap ({len(straps)} straps): {near_strap}\n")
        out.write(f"Within {MACRO_NEAR} um of a macro's edge: {sum(near_macro.values())}\n")
        for (name, side), count in near_macro.most_common(12):
            out.write(f"  {count:7d}  {name}, {side} side\n")
        out.write(f"\nTiles of {TILE:.0f} um with the most markers\n")
        ranked = sorted(tiles.items(), key=lambda item: -len(item[1]))
        for (tx, ty), members in ranked[:15]:
            x = (tx + 0.5) * TILE
            y = (ty + 0.5) * TILE
            name, distance, side = nearest_macro(macros, x, y)
            layers = Counter(layer for _, layer, _, _ in members)
            out.write(f"  {len(members):6d}  ({tx * TILE:.0f}, {ty * TILE:.0f}) um, "
                      f"nearest macro {name} ({side}, {distance:.1f} um), "
                      f"layers {', '.join(f'{layer} {count}' for layer, count in layers.most_common(3))}\n")
    with open(args.out) as report:
        sys.stdout.write(report.read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
