#!/usr/bin/env python3
"""def_move_cell.py : a copy of a DEF with one component moved, a bad input

Writes OUT, a copy of DEF in which component NAME stands DX database units
further right. The ECO record check must fail on it.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--name", required=True)
parser.add_argument("--dx", type=int, default=480)
parser.add_argument("--out", required=True)
args = parser.parse_args()

place = re.compile(r"^(\s*-\s+(\S+)\s+\S+\s.*?\+\s+PLACED\s+\(\s*)(-?\d+)(\s)")
moved = 0
with open(args.def_file) as source, open(args.out, "w") as copy:
    for line in source:
        match = place.match(line)
        if match and match.group(2) == args.name and not moved:
            line = match.group(1) + str(int(match.group(3)) + args.dx) + match.group(4) + line[match.end():]
            moved = 1
        copy.write(line)
if not moved:
    sys.exit("def_move_cell: no placed component %s" % args.name)
