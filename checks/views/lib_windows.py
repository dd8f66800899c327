#!/usr/bin/env python3
# ===========================================================================
# lib_windows.py : port timing windows of two sets of Liberty views
# ===========================================================================

import argparse
import hashlib
import os
import re
import sys

# The parser of the integration tables, so that both read the views alike.
# Its errors (unbalanced or unparsed text) stop this script too.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from integration_tables import children, liberty_groups  # noqa: E402
from windows_rst import write_rst  # noqa: E402

# Figures of each pin: these attributes, and the minimum and the maximum of
# every table of every timing arc. Any other group in a pin or an arc stops
# the script, so that nothing goes unread.
PIN_FIGURES = {"capacitance": "pF", "rise_capacitance": "pF", "fall_capacitance": "pF",
               "max_transition": "ns", "max_capacitance": "pF"}
DELAY_TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")
TABLES = DELAY_TABLES + ("rise_transition", "fall_transition")

# Windows of the generated tables, from the constraint and delay tables, by
# timing type and early arc. The views hold their early times in the arcs
# with an sdf_cond, as their header states.
WINDOWS = {("setup_rising", False): ("setup", max), ("hold_rising", False): ("hold", max),
           ("rising_edge", False): ("clock to output, late", max),
           ("rising_edge", True): ("clock to output, early", min),
           ("min_clock_tree_path", False): ("insertion delay, min", min),
           ("max_clock_tree_path", False): ("insertion delay, max", max),
           ("minimum_period", False): ("minimum period", max)}
ORDER = [figure for figure, _ in WINDOWS.values()] + ["capacitance"]


def fail(message):
    sys.exit("lib windows: " + message)


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()[:12]


def index_length(raw):
    return len(re.findall(r'"([^"]*)"', raw)[0].split(","))


def table_values(table, templates, where):
    """Every value of a table, checked against the size of its template:
    one value of a scalar, one row of a 1-D table, index_1 rows of a 2-D one.
    A table's own index is not read: the views give none, and one whose
    length differs from its template's fails here."""
    kind, template, attributes, _ = table
    if kind not in TABLES:
        fail(f"{where}: unexpected group {kind}")
    sizes = [] if template == "scalar" else templates.get(template, [None])
    try:
        rows = [[float(value) for value in row.split(",")]
                for row in re.findall(r'"([^"]*)"', attributes.get("values", [""])[0])]
    except ValueError:
        fail(f"{where}: unparsed table {kind}")
    expected = [1] if not sizes else sizes[:1] if len(sizes) == 1 else sizes[1:] * (sizes[0] or 0)
    if None in sizes or [len(row) for row in rows] != expected:
        fail(f"{where}: unparsed table {kind} (rows of {[len(row) for row in rows]} values for {sizes})")
    return [value for row in rows for value in row]


def widen(windows, key, value, unit, statistic):
    old = windows.get(key)
    windows[key] = (value if old is None else statistic(old[0], value), unit)


def read_view(path):
    """Pins in file order, their kinds, figures and the windows of their groups"""
    if not os.path.isfile(path):
        fail(f"missing corner file {path}")
    libraries = children(liberty_groups(open(path).read()), "library")
    library = libraries[0] if len(libraries) == 1 else fail(f"{path}: {len(libraries)} libraries")
    units = (library[2].get("time_unit"), library[2].get("capacitive_load_unit", [""])[0].replace(" ", ""))
    if units != ("1ns", "1,pF"):
        fail(f"{path}: units {units}, not 1ns and 1,pF")
    templates = {group[1]: [index_length(group[2][key][0]) for key in ("index_1", "index_2") if key in group[2]]
                 for group in children(library, "lu_table_template")}
    cells = children(library, "cell")
    pins = children(cells[0], "pin") + [pin for bus in children(cells[0], "bus") for pin in children(bus, "pin")] \
        if len(cells) == 1 else []
    if not pins:
        fail(f"{path}: not one cell with pins")
    view = {"name": library[1], "corner": (library[2].get("nom_voltage"), library[2].get("nom_temperature")),
            "kinds": {}, "figures": {}, "windows": {}}
    for _, name, attributes, arcs in pins:
        group = name.split("[")[0]
        view["kinds"][name] = f"{attributes.get('direction')}, clock {attributes.get('clock', 'false')}"
        for key, unit in PIN_FIGURES.items():
            if key in attributes:
                view["figures"][f"{name} {key}"] = (float(attributes[key]), unit)
        if "capacitance" in attributes:
            widen(view["windows"], (group, "capacitance"), float(attributes["capacitance"]), "pF", max)
        for arc in arcs:
            if arc[0] != "timing":
                fail(f"{path}: unexpected group {arc[0]} in pin {name}")
            kind, early = arc[2].get("timing_type", "combinational"), "sdf_cond" in arc[2]
            arc_name = f"{name} {kind}" + (f" from {arc[2]['related_pin']}" if "related_pin" in arc[2] else "") \
                + (" early" if early else "")
            for table in arc[3]:
                values = table_values(table, templates, f"{path}: {arc_name}")
                for statistic in (min, max):
                    label = f"{arc_name} {table[0]} {statistic.__name__}"
                    if label in view["figures"]:
                        fail(f"{path}: two arcs {arc_name}")
                    view["figures"][label] = (statistic(values), "ns")
                if (kind, early) in WINDOWS and table[0] in DELAY_TABLES:
                    figure, statistic = WINDOWS[(kind, early)]
                    widen(view["windows"], (group, figure), statistic(values), "ns", statistic)
    return view


def compare(corner, args):
    """Report of one corner; returns both sides' windows, a summary and the paths"""
    paths = [os.path.join(folder, "lib", f"{args.design}_{corner}.lib") for folder in (args.ref_dir, args.new_dir)]
    ref, new = read_view(paths[0]), read_view(paths[1])

    # Missing pins, arcs or attributes fail, as does another corner
    problems = [f"pin {name} missing in {paths[1]}" for name in ref["kinds"] if name not in new["kinds"]]
    problems += [f"pin {name} not in {paths[0]}" for name in new["kinds"] if name not in ref["kinds"]]
    problems += [f"pin {name}: {ref['kinds'][name]} -> {new['kinds'][name]}"
                 for name in ref["kinds"] if name in new["kinds"] and ref["kinds"][name] != new["kinds"][name]]
    if not problems:
        problems += [f"{label} only in one view" for label in set(ref["figures"]) ^ set(new["figures"])]
    if ref["corner"] != new["corner"]:
        problems.append(f"voltage and temperature {ref['corner']} -> {new['corner']}")
    if problems:
        fail(f"{corner}: " + "; ".join(sorted(problems)))

    # Every figure compared; those over the tolerance are listed
    tolerance = {"ns": args.tol_ns, "pF": args.tol_pf}
    changes = [(label, unit, value, new["figures"][label][0]) for label, (value, unit) in ref["figures"].items()]
    over = [change for change in changes if abs(change[3] - change[2]) > tolerance[change[1]]]
    largest = {unit: max([(abs(b - a), label) for label, u, a, b in changes if u == unit], default=(0.0, "none"))
               for unit in tolerance}
    lines = [f"lib windows, corner {corner}: {new['name']} against {ref['name']}"]
    lines += [f"{side}: {path} sha256 {digest(path)}" for side, path in zip(("reference", "new"), paths)]
    lines += [f"pins {len(ref['kinds'])}, figures {len(changes)}, tolerance {args.tol_ns} ns, {args.tol_pf} pF", ""]
    lines += [f"{'figure':<64} {'unit':<4} {'reference':>10} {'new':>10} {'change':>10}"]
    lines += [f"{label:<64} {unit:<4} {a:>10.5f} {b:>10.5f} {b - a:>+10.5f}" for label, unit, a, b in over]
    lines += ["", f"largest change: {largest['ns'][0]:.5f} ns ({largest['ns'][1]}), {largest['pF'][0]:.6f} pF "
              f"({largest['pF'][1]})", f"lib windows {corner}: {len(changes)} figures compared, {len(over)} over the tolerance"]
    with open(os.path.join(args.report_dir, f"lib_windows_{corner}.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    return ref["windows"], new["windows"], (corner, len(changes), len(over), largest), paths


def main():
    parser = argparse.ArgumentParser(description="port timing windows of two sets of Liberty views")
    for option in ("--ref-dir", "--new-dir", "--report-dir", "--rst", "--ref-name", "--new-name",
                   "--ref-run", "--new-run", "--design"):
        parser.add_argument(option, required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    for option in ("--tol-ns", "--tol-pf"):
        parser.add_argument(option, type=float, required=True)
    args = parser.parse_args()
    os.makedirs(args.report_dir, exist_ok=True)
    results = [compare(corner, args) for corner in args.corners]
    write_rst(args, results, ORDER, digest)
    print(f"lib windows: {len(results)} corners compared, reports in {args.report_dir}, table in {args.rst}")


if __name__ == "__main__":
    main()
