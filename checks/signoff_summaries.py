#!/usr/bin/env python3
"""signoff_summaries.py : each sign-off run's summary cut from a make log

A make log of ``make signoff`` holds the summary that the sign-off command
printed for each configuration: from its "signoff VERSION: NAME (block"
line to its "SIGNOFF" verdict line. This script writes each one to
OUT/NAME_summary.txt with a header naming the run. The files are excerpts
(generated); nothing in them is judged here. A log without a summary, a
summary without its verdict line, or a configuration named twice is an
error.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
parser.add_argument("--log", required=True, help="make log of the run")
parser.add_argument("--run", required=True, help="run name, such as R27")
parser.add_argument("--source", required=True, help="what ran, for the header")
parser.add_argument("--out", required=True, help="folder of the excerpts")
args = parser.parse_args()

with open(args.log) as handle:
    lines = handle.read().split("\n")

summaries = {}
name = None
for line in lines:
    start = re.match(r"signoff \S+: (\S+) \(block", line)
    if start:
        if name is not None:
            sys.exit("signoff_summaries: %s's summary has no verdict line" % name)
        name = start.group(1)
        if name in summaries:
            sys.exit("signoff_summaries: %s is summarized twice" % name)
        summaries[name] = []
    if name is not None:
        summaries[name].append(line)
        if line.startswith("SIGNOFF "):
            name = None
if name is not None:
    sys.exit("signoff_summaries: %s's summary has no verdict line" % name)
if not summaries:
    sys.exit("signoff_summaries: no sign-off summary in %s" % args.log)

for name, block in summaries.items():
    path = "%s/%s_summary.txt" % (args.out, name)
    with open(path, "w") as out:
        out.write("Sign-off summary of %s in run %s (%s),\n" % (name, args.run, args.source))
        out.write("cut from the run's make log by checks/signoff_summaries.py; generated,\n")
        out.write("nothing here is judged.\n\n")
        out.write("\n".join(block) + "\n")
    print("signoff_summaries: %s, %s" % (path, block[-1]))
