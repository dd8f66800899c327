# ===========================================================================
# power_split.py : sign-off's per-instance power split by kind and by unit
# ===========================================================================
"""Splits a sign-off run's power table (power/instances.tsv) by kind and unit.

The clock tree is traced in the layout's DEF from the clk port through buffers,
inverters and clock gates. A flat-named cell takes the unit that most of the
cells it drives have, level by level back from the named cells."""

import argparse
import collections
import json
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = {"total_w": "power_mw", "internal_w": "internal_power_mw",
           "switching_w": "switching_power_mw", "leakage_w": "leakage_power_mw"}
TOLERANCE = 0.001
CLOCK_PORT = "clk"
KIND_ORDER = ["flops", "macros", "clock gates", "clock tree", "buffers", "inverters",
              "hold delay cells", "other logic", "spare cells", "tie, fill"]
BUF_OR_INV = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_(slgcp|lgcp)_\d+$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tiehi|tielo)")
CAPACITANCE = re.compile(r'^\s*capacitance\s*:\s*"?([-+]?[\d.]+(?:[eE][-+]?\d+)?)')
HEADS = ["count", "internal mW", "switching mW", "leakage mW", "total mW", "share"]

def fail(message):
    sys.exit(f"power_split: {message}")

def lines_of(path):
    try:
        return enumerate(open(path), 1)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

def read_table(path):
    rows = []
    for number, line in lines_of(path):
        fields = line.rstrip("\n").split("\t")
        try:
            if number > 1 and len(fields) == len(COLUMNS):
                rows.append((fields[0], fields[1], *(float(value) for value in fields[2:])))
            elif fields != COLUMNS or number > 1:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: not the columns {' '.join(COLUMNS)}: {line.strip()[:80]}")
    return rows or fail(f"{path}: no instance")

def read_liberty(paths):
    """Per cell: output pins, input pin capacitance (pF), sequential or not."""
    group, cells = re.compile(r'^\s*(cell|bus|pin)\s*\(\s*"?([^")]+?)"?\s*\)'), {}
    for path in paths:
        cell = pin = None
        for _, line in lines_of(path):
            match = group.match(line)
            if match and match.group(1) == "cell":
                cell = cells.setdefault(match.group(2), {"out": set(), "cap": {}, "seq": False})
            elif match and cell is not None:
                pin = re.sub(r"\[.*", "", match.group(2))  # a bus's bits share its name
            elif cell is not None and re.match(r"^\s*(ff|latch)\s*\(", line):
                cell["seq"] = True
            elif pin and re.match(r'^\s*direction\s*:\s*"?output', line):
                cell["out"].add(pin)
            elif pin and (value := CAPACITANCE.match(line)):
                cell["cap"].setdefault(pin, float(value.group(1)))
    return cells or fail(f"{', '.join(paths)}: no cell")

def read_def(path):
    """Components (instance: master) and each net's (instance, pin) list."""
    masters, nets, section, net = {}, {}, None, None
    for _, line in lines_of(path):
        words = line.split() + ["", "", ""]  # a short line gives empty names, which fail later
        if words[0] in ("COMPONENTS", "NETS", "END"):
            section = None if words[0] == "END" else words[0]
        elif section == "COMPONENTS" and words[0] == "-":
            masters[words[1].replace("\\", "")] = words[2]
        elif section == "NETS" and (words[0] == "-" or net is not None):
            if words[0] == "-":
                net = nets.setdefault(words[1].replace("\\", ""), [])
            # The pins stand before the net's first "+" (its routing).
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0]):
                net.append((instance.replace("\\", ""), pin))
            if "+" in line or ";" in line:
                net = None
    return masters, nets

def connect(masters, nets, liberty):
    """Each driver's output net, the instances it drives, each instance's drivers."""
    output, drives, inputs = {}, collections.defaultdict(list), collections.defaultdict(list)
    for name, pins in nets.items():
        for source, pin in pins:
            if pin in liberty.get(masters.get(source), {}).get("out", ()):
                output[source] = name
                for instance, _ in pins:
                    if instance not in (source, "PIN"):
                        drives[source].append(instance)
                        inputs[instance].append(source)
                break
    return output, drives, inputs

def trace_clock(masters, nets, output, drives):
    """Tree cells from the clock port: {instance: [stage, tree cells driven, cells driven]}."""
    frontier = [name for name, pins in nets.items() if ("PIN", CLOCK_PORT) in pins]
    if len(frontier) != 1:
        fail(f"clock port {CLOCK_PORT}: {len(frontier)} nets in the DEF")
    tree, stage = {}, 0
    while frontier:
        stage, following = stage + 1, []
        for name in frontier:
            for instance, pin in nets[name]:
                cell = masters.get(instance, "")  # through a gate from its clock pin only
                through = BUF_OR_INV.match(cell) or (CLOCK_GATE.match(cell) and pin == "CLK")
                if through and instance not in tree and instance in output:
                    tree[instance] = [stage, 0, 0]
                    following.append(output[instance])
        frontier = following
    for instance in tree:
        tree[instance][1:] = [sum(i in tree for i in drives[instance]), len(drives[instance])]
    return tree

def units_of(masters, drives, inputs):
    """Unit of each instance: its name prefix, else the commonest unit that it drives."""
    unit = {i: i.split(".")[0] for i in masters if i.startswith("u_") and "." in i}
    frontier = set(unit)
    while frontier:
        found = {}
        for source in {d for i in frontier for d in inputs[i] if d not in unit}:
            votes = collections.Counter(unit[i] for i in drives[source] if i in unit)
            found[source] = min(votes, key=lambda u: (-votes[u], u))
        unit.update(found)
        frontier = set(found)
    return unit

def kind_of(instance, cell, tree, liberty):
    tests = [(CLOCK_GATE.match(cell), "clock gates"),
             (instance in tree, f"clock tree {cell[7:]}"),
             (cell.startswith("RM_IHPSG13_"), "macros"),
             (instance.startswith("spare_"), "spare cells"),
             (liberty.get(cell, {}).get("seq"), "flops"),
             (BUF_OR_INV.match(cell), ("buffers " if "_buf_" in cell else "inverters ") + cell[7:]),
             (cell.startswith("sg13g2_dlygate"), "hold delay cells"),
             (PHYSICAL.match(cell), "tie, fill, diode, decap")]
    return next((kind for test, kind in tests if test), "other logic")

def order(item):
    """Kinds in the report's order, then word by word, a word's figure (size, stage) as a number."""
    name = item[0]
    rank = next((n for n, p in enumerate(KIND_ORDER) if name.startswith(p)), len(KIND_ORDER))
    words = [(re.sub(r"\d+", "", w), int(re.sub(r"\D", "", w) or 0)) for w in name.split()]
    return rank, words

def split(rows, key, total_mw):
    """Table lines: key, count, internal, switching, leakage, total mW and share."""
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for row in rows:
        entry = sums[key(row)]
        entry[0] += 1
        entry[1:] = [total + value * 1e3 for total, value in zip(entry[1:], row[2:])]
    return [[name, f"{s[0]:,}", f"{s[1]:.3f}", f"{s[2]:.3f}", f"{s[3]:.4f}", f"{s[4]:.3f}",
             f"{100 * s[4] / total_mw:.1f}%"] for name, s in sorted(sums.items(), key=order)]

def tables(rows, tree, unit, kinds, liberty):
    """(title, header, lines) of each table of the report."""
    mw = sum(row[5] for row in rows) * 1e3
    tree_rows = [r for r in rows if r[0] in tree]

    def role(row):  # a leaf drives no tree cell; a chain stage is a buffer driving one cell
        _, children, fanout = tree[row[0]]
        chain = fanout == 1 and BUF_OR_INV.match(row[1])
        return ("leaf " if not children else "chain " if chain else "trunk ") + row[1][7:]
    by_role = split(tree_rows, role, mw)
    for line in by_role:  # the input pin load: a gate's clock pin, a buffer's A pin
        master = "sg13g2_" + line[0].split()[1]
        pin_cap = liberty[master]["cap"]["CLK" if CLOCK_GATE.match(master) else "A"]
        line.insert(6, f"{pin_cap * int(line[1].replace(',', '')) * 1e3:.1f}")
    by_unit = split(rows, lambda r: unit.get(r[0], "top"), mw)
    return [
        ("Power by kind", ["kind"] + HEADS,
         split(rows, lambda r: kinds[r[0]], mw) + split(rows, lambda r: "total", mw)),
        ("Power by unit: named cells by their prefix, the others by the cells they drive",
         ["unit", "cells"] + HEADS[1:], sorted(by_unit, key=lambda line: -float(line[5]))),
        ("Clock tree by role and master, with the cells' input pin load (Liberty capacitance)",
         ["role and master"] + HEADS[:5] + ["input fF", "share"], by_role),
        ("Clock tree by stage from the clk port (a clock gate is a stage) and master",
         ["stage and master"] + HEADS,
         split(tree_rows, lambda r: f"stage {tree[r[0]][0]} {r[1][7:]}", mw))]

def rst_table(header, lines):
    widths = [max(len(str(c)) for c in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * w for w in widths)
    text = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(c.ljust(w) for c, w in zip(line, widths)).rstrip() for line in lines]
    return text + [rule]

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's final DEF")
    parser.add_argument("--liberty", action="append", required=True, help="typical views")
    parser.add_argument("--run", required=True, help="the run that made the sign-off folder")
    parser.add_argument("--report", required=True, help="text report (the same tables)")
    parser.add_argument("--rst", required=True, help="reStructuredText tables")
    parser.add_argument("--command", required=True, help="the command that made the files")
    arguments = parser.parse_args()
    rows = read_table(f"{arguments.signoff}/power/instances.tsv")
    report = "".join(line for _, line in lines_of(f"{arguments.signoff}/report.json"))
    try:
        figures = json.loads(report)["figures"]
    except (ValueError, KeyError):
        fail(f"{arguments.signoff}/report.json: cannot parse its figures")
    liberty = read_liberty(arguments.liberty)
    masters, nets = read_def(arguments.def_path)
    # The table and the layout hold the same instances of the same masters.
    table_cells = {row[0]: row[1] for row in rows}
    for name, left in (("table instances not in the layout", set(table_cells) - set(masters)),
                       ("layout instances not in the table", set(masters) - set(table_cells)),
                       ("instances of another master in the layout",
                        {i for i, c in table_cells.items() if masters.get(i, c) != c})):
        if left:
            fail(f"{len(left)} {name}, first {sorted(left)[0]}")
    output, drives, inputs = connect(masters, nets, liberty)
    tree = trace_clock(masters, nets, output, drives)
    # Each sum meets sign-off's own figure within 0.1%, and the traced tree is its clock network.
    sums = {figure: sum(row[COLUMNS.index(column)] for row in rows) * 1e3
            for column, figure in FIGURES.items()}
    sums["clock_power_mw"] = sum(row[5] for row in rows if row[0] in tree) * 1e3
    for figure, value in sums.items():
        expected = figures.get(figure)
        if expected is None or abs(value - expected) > TOLERANCE * abs(expected):
            fail(f"the table gives {figure} {value:.4f} mW, sign-off's report.json {expected}")
    unit = units_of(masters, drives, inputs)
    kinds = {row[0]: kind_of(row[0], row[1], tree, liberty) for row in rows}

    summary = (f"Generated by ``{arguments.command}``. Run {arguments.run}, typical corner: "
               f"{len(rows):,} instances, {sums['power_mw']:.3f} mW (sign-off's power_mw); {len(tree):,}"
               f" tree cells from {CLOCK_PORT}, {sums['clock_power_mw']:.3f} mW (its clock_power_mw).")
    text = [f".. Generated by flow/lib/power_split.py ({arguments.command}).",
            ".. Do not edit: run the command again after a new sign-off run.", "", summary]
    for title, header, lines in tables(rows, tree, unit, kinds, liberty):
        text += ["", f"**{title}**", ""] + rst_table(header, lines)
    for path in (arguments.report, arguments.rst):
        with open(path, "w") as out:
            out.write("\n".join(text) + "\n")
    print(f"power_split: {summary}")

if __name__ == "__main__":
    main()
