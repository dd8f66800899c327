#!/usr/bin/env python3
"""signoff_excerpt.py : short excerpts of a whole sign-off run's reports

Writes, for a run record, the first path of a timing report's given path
group (setup.rpt, hold.rpt of sign-off's timing folder), cut at its slack
line, with a header that names the file it came from. The file is an
excerpt of a sign-off report (generated); nothing in it is judged here.
A report without the group is an error.
"""

import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
parser.add_argument("--report", required=True, help="sign-off timing report (setup.rpt, hold.rpt)")
parser.add_argument("--group", default="clk", help="path group")
parser.add_argument("--title", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.report) as handle:
    lines = handle.read().split("\n")

starts = [i for i, line in enumerate(lines) if line.startswith("Startpoint:")]
path = None
for index, start in enumerate(starts):
    end = starts[index + 1] if index + 1 < len(starts) else len(lines)
    block = lines[start:end]
    if any(line.strip() == "Path Group: %s" % args.group for line in block):
        cut = [i for i, line in enumerate(block) if "slack (" in line]
        path = block[:cut[0] + 1] if cut else block
        break
if path is None:
    sys.exit("signoff_excerpt: no path of group %s in %s" % (args.group, args.report))

with open(args.out, "w") as out:
    out.write("%s\n" % args.title)
    out.write("Excerpt of %s, its first path of group %s (checks/signoff_excerpt.py)\n\n" % (args.report, args.group))
    out.write("\n".join(path) + "\n")
