#!/usr/bin/env python3
"""slack_table.py : setup and hold slack per mode and corner of sign-off runs

Reads the slack check's items (setup/MODE/CORNER, hold/MODE/CORNER) of
each sign-off report given as LABEL=report.json and writes one table row
per mode, corner and kind, with each run's slack and the difference of
the last run to the first. It judges nothing; a report without the slack
check, or an item whose text carries no slack figure, is an error.
"""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
parser.add_argument("runs", nargs="+", metavar="LABEL=REPORT")
parser.add_argument("--out", required=True)
args = parser.parse_args()

tables = []
for entry in args.runs:
    label, path = entry.split("=", 1)
    report = json.load(open(path))
    slack = report.get("checks", {}).get("slack")
    if not slack:
        sys.exit("slack_table: %s has no slack check" % path)
    figures = {}
    for item in slack["items"]:
        kind, mode, corner = item["name"].split("/")
        if kind not in ("setup", "hold"):
            continue
        match = re.match(r"(-?\d+(?:\.\d+)?) ns", item["text"])
        if not match:
            sys.exit("slack_table: unread item %s: %s" % (item["name"], item["text"]))
        figures[(mode, corner, kind)] = float(match.group(1))
    tables.append((label, path, figures))

keys = sorted(set().union(*[set(t[2]) for t in tables]))
with open(args.out, "w") as out:
    out.write("Setup and hold slack (ns) per mode and corner, from the sign-off reports (checks/slack_table.py)\n")
    for label, path, figures in tables:
        out.write("  %s: %s\n" % (label, path))
    out.write("\n%-8s %-16s %-6s" % ("mode", "corner", "kind"))
    for label, path, figures in tables:
        out.write(" %10s" % label)
    out.write(" %10s\n" % "change")
    for key in keys:
        out.write("%-8s %-16s %-6s" % key)
        values = [t[2].get(key) for t in tables]
        for value in values:
            out.write(" %10s" % ("-" if value is None else "%.3f" % value))
        if values[0] is not None and values[-1] is not None:
            out.write(" %+10.3f\n" % (values[-1] - values[0]))
        else:
            out.write(" %10s\n" % "-")
print("slack_table: %d rows written to %s" % (len(keys), args.out))
