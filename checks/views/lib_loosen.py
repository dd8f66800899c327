#!/usr/bin/env python3
"""Bad input of the view check: one port of a Liberty view made looser than
sign-off's timing by a small step.

Reads the view check's figures of the good views (check/figures.tsv: each
port's figure in sign-off's timing and in the view) and a Liberty view,
and writes a copy in which the setup times of one input pin are smaller by
the view's margin over sign-off at that port's latest arrival, plus STEP
ns. The latest arrival that the copy allows is then STEP ns later than
sign-off's at that port, corner and edge. The tables are shifted as the
hand-off models' margin is added (flow/lib/views_margin.py).

Usage: lib_loosen.py --figures FIGURES.tsv --corner slow --pin pix_in_valid
                     --step 0.002 IN.lib OUT.lib
"""
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "lib"))
from views_margin import CHECK_TABLES, group_end, shift_arc  # noqa: E402


def fail(message):
    sys.exit("lib loosen: " + message)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--figures", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--step", type=float, required=True)
    parser.add_argument("lib")
    parser.add_argument("out")
    args = parser.parse_args()

    # The view's margin over sign-off at this port: the larger of the rise
    # and fall figures, so that both edges end up looser.
    strict = []
    with open(args.figures) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["corner"] == args.corner and row["port"] == args.pin \
                    and row["figure"].startswith("latest arrival"):
                strict.append(float(row["block_ns"]) - float(row["view_ns"]))
    if len(strict) != 2:
        fail(f"{len(strict)} latest-arrival figures of {args.pin} at {args.corner}, not 2")
    shift = max(strict) + args.step

    with open(args.lib) as handle:
        text = handle.read()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        fail(f"no pin {args.pin} in {args.lib}")
    end = group_end(text, start)
    pin = text[start:end]
    arcs = [match for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin)
            if re.search(r"timing_type\s*:\s*setup_rising\s*;", pin[match.start():group_end(pin, match.start())])]
    if len(arcs) != 1:
        fail(f"{len(arcs)} setup arcs in pin {args.pin}")
    arc_start = arcs[0].start()
    arc_end = group_end(pin, arc_start)
    pin = pin[:arc_start] + shift_arc(pin[arc_start:arc_end], -shift, CHECK_TABLES) + pin[arc_end:]
    with open(args.out, "w") as handle:
        handle.write(text[:start] + pin + text[end:])
    print(f"lib loosen: {args.out}, setup of {args.pin} {shift:.4f} ns smaller "
          f"({max(strict):.4f} ns of margin at {args.corner} plus {args.step:.4f} ns)")


if __name__ == "__main__":
    main()
