#!/usr/bin/env python3
# ===========================================================================
# lib_bad.py : faulty copies of Liberty views for lib_windows.py
# ===========================================================================

import argparse
import os
import re
import shutil
import sys

# Folders written under --out, each with lib/ as a views folder has it
#   missing_pin     the slow view without the group of --pin
#   missing_corner  the slow and typ views only
#   bad_number      the slow view's first table with a word among its values
#   short_row       the slow view's first one-row table one value short


def fail(message):
    sys.exit("lib bad copies: " + message)


def group_end(text, start):
    """Index after the brace that closes the group opened after start"""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    fail("unbalanced braces")


def write(case, corner, text):
    folder = os.path.join(args.out, case, "lib")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, f"{args.design}_{corner}.lib"), "w") as handle:
        handle.write(text)


parser = argparse.ArgumentParser(description="faulty copies of Liberty views")
for option in ("--views", "--design", "--pin", "--out"):
    parser.add_argument(option, required=True)
args = parser.parse_args()
views = {corner: open(os.path.join(args.views, "lib", f"{args.design}_{corner}.lib")).read()
         for corner in ("slow", "typ", "fast")}
slow = views["slow"]
shutil.rmtree(args.out, ignore_errors=True)

# Missing pin
pin = re.search(r'^\s*pin\("%s"\)\s*\{' % re.escape(args.pin), slow, re.M)
if not pin:
    fail(f"no pin {args.pin} in the slow view")
write("missing_pin", "slow", slow[:pin.start()] + slow[group_end(slow, pin.start()):])

# Missing corner
for corner in ("slow", "typ"):
    write("missing_corner", corner, views[corner])

# Unparsed tables
number = re.search(r'^\s*values\("([-\d.]+),', slow, re.M)
row = re.search(r'^\s*values\("[-\d.,]+(,[-\d.]+)"\);', slow, re.M)
if not number or not row:
    fail("no table values to spoil in the slow view")
write("bad_number", "slow", slow[:number.end(1)] + ",x" + slow[number.end(1):])
write("short_row", "slow", slow[:row.start(1)] + slow[row.end(1):])
print(f"lib bad copies in {args.out}: missing_pin ({args.pin}), missing_corner (fast), "
      f"bad_number (line {slow.count(chr(10), 0, number.start()) + 1}), "
      f"short_row (line {slow.count(chr(10), 0, row.start()) + 1})")
