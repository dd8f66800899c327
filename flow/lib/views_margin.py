#!/usr/bin/env python3
"""Hand-off timing model: the timer's model with a stated margin.

Reads a Liberty model as the router's write_timing_model gives it and
writes the hand-off model, in which every port figure is stricter by
MARGIN ns:
- setup and hold times (setup_rising, hold_rising, recovery_rising,
  removal_rising): every constraint value plus MARGIN;
- late clock-to-output (rising_edge without sdf_cond): every delay
  value plus MARGIN;
- early clock-to-output (rising_edge with sdf_cond, which the model's
  header names as the early times): every delay value less MARGIN.
Transition tables, clock-tree delays, the minimum period and pulse width
stay as written. An arc of any other timing type, a table of any other
kind inside an arc that is shifted, or a model without the header line
on early times is an error, so that nothing goes unread. The margin and
its source are stated in the library's comment.

Usage: views_margin.py --margin NS --reason TEXT RAW.lib OUT.lib
"""
import argparse
import re
import sys

EARLY_HEADER = "/* Early times stand in the groups with an sdf_cond. */"
CHECKS = {"setup_rising", "hold_rising", "recovery_rising", "removal_rising"}
UNCHANGED = {"min_clock_tree_path", "max_clock_tree_path", "min_pulse_width", "minimum_period"}
CHECK_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")
OTHER_TABLES = ("rise_transition", "fall_transition")
TABLE = re.compile(r"\b(\w+)\s*\(\s*\w*\s*\)\s*\{")
VALUES = re.compile(r"values\s*\(([^)]*)\)")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def fail(message):
    sys.exit("views margin: " + message)


def group_end(text, start):
    """Index after the brace that closes the group whose '{' is at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def shift_values(block, step):
    """Every number inside the values(...) of a table block, plus step."""
    def shift_list(match):
        numbers = NUMBER.sub(lambda number: "%.5f" % (float(number.group(0)) + step), match.group(1))
        return "values(" + numbers + ")"
    shifted, count = VALUES.subn(shift_list, block)
    if count != 1:
        fail(f"a table with {count} values lists")
    return shifted


def shift_arc(arc, step, tables):
    """The tables of one timing() group: those named in tables shifted by
    step, transitions kept; any other table is an error."""
    out, position = [], arc.index("{") + 1
    for match in TABLE.finditer(arc, position):
        if match.start() < position:
            continue
        name = match.group(1)
        end = group_end(arc, match.start())
        block = arc[match.start():end]
        if name in tables:
            block = shift_values(block, step)
        elif name not in OTHER_TABLES:
            fail(f"table {name} in an arc that the margin shifts")
        out.append(arc[position:match.start()])
        out.append(block)
        position = end
    out.append(arc[position:])
    return arc[:arc.index("{") + 1] + "".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--margin", type=float, required=True, help="ns added to every port figure")
    parser.add_argument("--reason", required=True, help="where the margin comes from, for the comment")
    parser.add_argument("raw")
    parser.add_argument("out")
    args = parser.parse_args()
    if args.margin < 0:
        fail("a negative margin would loosen the model")

    with open(args.raw) as handle:
        text = handle.read()
    if EARLY_HEADER not in text:
        fail(f"{args.raw} has no header line on its early times")
    if text.count('comment : "";') != 1:
        fail(f"{args.raw} has no empty library comment to state the margin in")
    comment = f"hand-off model: every setup and hold time and the late clock-to-output " \
              f"{args.margin:.3f} ns larger, the early clock-to-output {args.margin:.3f} ns smaller, " \
              f"than the timer wrote them ({args.reason})"
    text = text.replace('comment : "";', f'comment : "{comment}";')

    counts = {"checks": 0, "late": 0, "early": 0, "unchanged": 0}
    out, position = [], 0
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            fail("a timing group inside another")
        end = group_end(text, match.start())
        arc = text[match.start():end]
        kind = re.search(r"\btiming_type\s*:\s*(\w+)\s*;", arc)
        if not kind:
            fail("an arc without a timing_type")
        kind = kind.group(1)
        if kind in CHECKS:
            arc = shift_arc(arc, args.margin, CHECK_TABLES)
            counts["checks"] += 1
        elif kind == "rising_edge" and "sdf_cond" in arc:
            arc = shift_arc(arc, -args.margin, DELAY_TABLES)
            counts["early"] += 1
        elif kind == "rising_edge":
            arc = shift_arc(arc, args.margin, DELAY_TABLES)
            counts["late"] += 1
        elif kind in UNCHANGED:
            counts["unchanged"] += 1
        else:
            fail(f"an arc of timing type {kind}")
        out.append(text[position:match.start()])
        out.append(arc)
        position = end
    out.append(text[position:])
    if counts["checks"] == 0 or counts["late"] == 0 or counts["early"] != counts["late"]:
        fail(f"unexpected arcs: {counts}")

    with open(args.out, "w") as handle:
        handle.write("".join(out))
    print(f"views margin: {args.out}, {args.margin:.3f} ns on {counts['checks']} checks, "
          f"{counts['late']} late and {counts['early']} early clock-to-output arcs; "
          f"{counts['unchanged']} arcs unchanged")


if __name__ == "__main__":
    main()
