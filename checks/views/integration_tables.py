#!/usr/bin/env python3
# ===========================================================================
# integration_tables.py : port and keep-out tables of the integration notes,
#                         from the hand-off views and the final layout
# ===========================================================================
"""Writes the reStructuredText fragment that the integration notes include.

Port tables: setup and hold of the pixel inputs and clock-to-output of
pix_out_* and pix_in_ready, read from the Liberty views at each corner at
the input slews and output load that the signed-off constraints give (see
conditions()). A comparison table holds the same views, as the own view
check's timer reads them under the signed-off constraints, against the
view check's block figures, which are sign-off's timing of the run that a
small table names; only the mean register clock arrival is read from
sign-off's port figures (--signoff).

Keep-out table: the nearest shape of each layer to the outline in the final
DEF, apart from the pins and the wires that touch them, with the kit's
spacing rules from its technology LEF.

Run by make integration-tables (flow/views.mk). Every input is named on the
command line; a missing file, section or figure stops the script.
"""

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

# Port groups of the tables. A bus stands for its worst bit.
INPUTS = ["pix_in_data", "pix_in_valid", "pix_in_sol", "pix_in_pkt"]
OUTPUTS = ["pix_in_ready", "pix_out_valid", "pix_out_data", "pix_out_sol", "pix_out_sof"]
CORNERS = ["slow", "typ", "fast"]
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def fail(message):
    sys.exit("integration tables: " + message)


def group_of(port):
    return port.split("[")[0]


# ===========================================================================
# Liberty
# ===========================================================================

def liberty_groups(text):
    """Parses Liberty text into nested groups: (kind, args, attributes,
    children). Attributes keep their raw value text; a complex attribute
    such as values(...) keeps its argument text."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*(\{|;)?'
                       r'|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*);|(\}))', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                fail("unparsed Liberty text near: " + text[position:position + 60].strip())
            break
        position = match.end()
        name, args, opener, attribute, value, closer = match.groups()
        if closer:
            stack.pop()
            if not stack:
                fail("unbalanced braces in Liberty text")
        elif attribute:
            stack[-1][2][attribute] = value.strip().strip('"')
        elif opener == "{":
            group = (name, args.strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        else:
            stack[-1][2].setdefault(name, []).append(args)
    if len(stack) != 1:
        fail("unclosed Liberty group")
    return root


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def numbers(text):
    return [float(item) for item in re.findall(r"[-+0-9.eE]+", text)]


class Table:
    """A lookup table with its indices, looked up as the timer does:
    linear in each index, and extended linearly past the end points."""

    def __init__(self, group, templates):
        name, template, attributes, _ = group
        indices = dict(templates.get(template, {}))
        for key in ("index_1", "index_2"):
            if key in attributes:
                indices[key] = numbers(attributes[key][0])
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', attributes["values"][0])]
        self.variables = indices.get("variables", [])
        self.index_1 = indices.get("index_1", [0.0])
        self.index_2 = indices.get("index_2")
        self.rows = rows if self.index_2 else [[value] for value in rows[0]]
        if len(self.rows) != len(self.index_1):
            fail(f"table {name} has {len(self.rows)} rows for {len(self.index_1)} index values")

    @staticmethod
    def _span(index, value):
        # the two index points around value, the end pair past either end
        if len(index) == 1:
            return 0, 0, 0.0
        upper = 1
        while upper < len(index) - 1 and index[upper] < value:
            upper += 1
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    def lookup(self, **values):
        """values by variable name, for example related_pin_transition."""
        wanted = [values[variable] for variable in self.variables]
        i0, i1, fi = self._span(self.index_1, wanted[0])
        if not self.index_2:
            return self.rows[i0][0] + fi * (self.rows[i1][0] - self.rows[i0][0])
        j0, j1, fj = self._span(self.index_2, wanted[1])

        def row(i):
            return self.rows[i][j0] + fj * (self.rows[i][j1] - self.rows[i][j0])
        return row(i0) + fi * (row(i1) - row(i0))


def templates_of(library):
    templates = {}
    for template in children(library, "lu_table_template"):
        attributes = template[2]
        variables = [attributes[key] for key in ("variable_1", "variable_2") if key in attributes]
        entry = {"variables": variables}
        for key in ("index_1", "index_2"):
            if key in attributes:
                entry[key] = numbers(attributes[key][0])
        templates[template[1]] = entry
    return templates


def read_view(path):
    """The block's cell of a Liberty view: its pins by name."""
    with open(path) as handle:
        root = liberty_groups(handle.read())
    libraries = children(root, "library")
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    cells = children(library, "cell")
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, not one")
    pins = {}
    for pin in children(cells[0], "pin"):
        pins[pin[1]] = pin
    for bus in children(cells[0], "bus"):
        for pin in children(bus, "pin"):
            pins[pin[1]] = pin
    return library[1], templates_of(library), pins


def read_driver(path, cell_name, pin_name):
    """The driving cell's output transition tables, from the kit's Liberty.
    Only the library's header and that cell are parsed."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell_name), text)
    first = re.search(r"\bcell\s*\(", text)
    if not start or not first:
        fail(f"{path}: no cell {cell_name}")
    depth, end = 0, start.end() - 1
    for end in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    header = text[:first.start()] + "}"
    library = children(liberty_groups(header), "library")[0]
    cell = children(liberty_groups(text[start.start():end + 1]), "cell")[0]
    templates = templates_of(library)
    for pin in children(cell, "pin"):
        if pin[1] == pin_name:
            arcs = children(pin, "timing")
            if len(arcs) != 1:
                fail(f"{cell_name}/{pin_name}: {len(arcs)} timing arcs, not one")
            arc = arcs[0]
            return {edge: Table(children(arc, edge + "_transition")[0], templates)
                    for edge in ("rise", "fall")}
    fail(f"{path}: {cell_name} has no pin {pin_name}")


def pin_capacitance(pin, edge):
    attributes = pin[2]
    key = edge + "_capacitance"
    if key not in attributes and "capacitance" not in attributes:
        fail(f"pin {pin[1]} has no capacitance")
    return float(attributes.get(key, attributes.get("capacitance")))


def arcs(pin, kind):
    return [arc for arc in children(pin, "timing") if arc[2].get("timing_type") == kind]


# ===========================================================================
# Constraints
# ===========================================================================

def read_constraints(path):
    """Driver, input slew and loads of the signed-off constraints, as the
    view session wrote them for one mode and corner."""
    with open(path) as handle:
        text = handle.read()
    drivers = set(re.findall(r"set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}? "
                             r"-input_transition_rise ([-0-9.]+) -input_transition_fall ([-0-9.]+)", text))
    loads = set(re.findall(r"set_load -pin_load ([0-9.]+)", text))
    if len(drivers) != 1 or len(loads) != 1:
        fail(f"{path}: {len(drivers)} kinds of driving cell and {len(loads)} port loads, not one each")
    cell, pin, rise, fall = drivers.pop()
    return {"cell": cell, "pin": pin, "input_rise": float(rise), "input_fall": float(fall),
            "load": float(loads.pop())}


# ===========================================================================
# Port figures from a Liberty view
# ===========================================================================

def conditions(pins, driver, constraints):
    """Slew at each input pin and the load at each output pin.

    The constraints drive every input, the clock included, with one cell
    from a zero input slew, and load every port with the same capacitance.
    At an input the driver sees that load and the pin's own capacitance;
    an output pin drives that load and its own capacitance, as the timer
    counts them. These are the conditions of sign-off's timing, so the
    tables compare with the sign-off figures of section 3 of the notes."""
    slews, loads = {}, {}
    for name, pin in pins.items():
        direction = pin[2].get("direction")
        if direction == "input":
            slews[name] = {}
            for edge in ("rise", "fall"):
                load = constraints["load"] + pin_capacitance(pin, edge)
                slews[name][edge] = driver[edge].lookup(
                    input_net_transition=constraints["input_" + edge],
                    total_output_net_capacitance=load)
        elif direction == "output":
            loads[name] = {edge: constraints["load"] + pin_capacitance(pin, edge) for edge in ("rise", "fall")}
    return slews, loads


def port_figures(pins, templates, slews, loads):
    """Setup and hold times of the inputs, clock-to-output of the outputs,
    each at the block's clk pin, by port: {port: {figure: (ns, edge)}}."""
    clock_slew = slews["clk"]["rise"]
    figures = {}
    for name, pin in pins.items():
        group = group_of(name)
        if group in INPUTS:
            figures[name] = {}
            for kind, figure in (("setup_rising", "setup"), ("hold_rising", "hold")):
                found = arcs(pin, kind)
                if len(found) != 1:
                    fail(f"{name}: {len(found)} {kind} arcs, not one")
                values = []
                for edge in ("rise", "fall"):
                    table = Table(children(found[0], edge + "_constraint")[0], templates)
                    values.append((table.lookup(related_pin_transition=clock_slew,
                                                constrained_pin_transition=slews[name][edge]), edge))
                figures[name][figure] = max(values)
        elif group in OUTPUTS:
            # The writer gives two arcs from clk: the early one has an
            # sdf_cond, as the view's header says.
            found = arcs(pin, "rising_edge")
            early = [arc for arc in found if "sdf_cond" in arc[2]]
            late = [arc for arc in found if "sdf_cond" not in arc[2]]
            if len(early) != 1 or len(late) != 1:
                fail(f"{name}: {len(early)} early and {len(late)} late clock-to-output arcs, not one each")
            values = {}
            for side, arc in (("early", early[0]), ("late", late[0])):
                values[side] = [(Table(children(arc, "cell_" + edge)[0], templates).lookup(
                    input_net_transition=clock_slew, total_output_net_capacitance=loads[name][edge]), edge)
                    for edge in ("rise", "fall")]
            figures[name] = {"max": max(values["late"]), "min": min(values["early"])}
    for group in INPUTS + OUTPUTS:
        if not any(group_of(name) == group for name in figures):
            fail(f"the view has no pin of {group}")
    return figures


def worst(figures, group, figure, pick):
    """The worst bit of a group for one figure: (ns, edge, port)."""
    candidates = [(*values[figure], port) for port, values in figures.items() if group_of(port) == group]
    return pick(candidates)


# ===========================================================================
# Keep-out from the final DEF
# ===========================================================================

def read_lef(paths):
    """Layer widths and spacing tables, fixed vias, and macro sizes."""
    layers, vias, sizes = {}, {}, {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) == 2 and words[0] == "LAYER" and not lines[index].startswith(" "):
                name, body = words[1], []
                index += 1
                while not lines[index].startswith("END " + name):
                    body.append(lines[index])
                    index += 1
                text = " ".join(body)
                width = re.search(r"\bWIDTH\s+([0-9.]+)\s*;", text)
                table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", text)
                spacing = re.search(r"\bSPACING\s+([0-9.]+)\s*;", text)
                layers[name] = {"width": float(width.group(1)) if width else None,
                                "spacing": float(spacing.group(1)) if spacing else None,
                                "table": spacing_table(table.group(1)) if table else None}
            elif len(words) >= 2 and words[0].upper() == "VIA":
                name, shapes, layer = words[1], [], None
                index += 1
                while not lines[index].strip().startswith("END " + name):
                    item = lines[index].split()
                    if item[:1] == ["LAYER"]:
                        layer = item[1]
                    elif item[:1] == ["RECT"]:
                        shapes.append((layer, *[float(value) for value in item[1:5]]))
                    index += 1
                vias[name] = shapes
            elif len(words) == 2 and words[0] == "MACRO":
                name = words[1]
                while not lines[index].strip().startswith("END " + name):
                    size = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lines[index])
                    if size:
                        sizes[name] = (float(size.group(1)), float(size.group(2)))
                    index += 1
            index += 1
    return layers, vias, sizes


def spacing_table(text):
    """PARALLELRUNLENGTH l1 l2 .. WIDTH w s1 s2 .. as (lengths, [(w, [s])])."""
    head, *rows = re.split(r"\bWIDTH\b", text)
    lengths = numbers(head)
    return lengths, [(values[0], values[1:]) for values in map(numbers, rows)]


def spacing_text(layer):
    """The kit's least spacing, then the wider rules, in words."""
    if layer["table"]:
        lengths, rows = layer["table"]
        parts = ["%.2f" % rows[0][1][0]]
        for width, spacings in rows[1:]:
            largest = max(spacings)
            length = lengths[spacings.index(largest)]
            parts.append("%.2f beside a wire %g um or wider over %g um" % (largest, width, length))
        return parts[0] + "; " + ", ".join(parts[1:])
    return "%.2f" % layer["spacing"]


def largest_spacing(layer):
    """The largest spacing of the layer's rules. The table takes the wider
    of two wires, and a chip wire outside may be of any width, so this is
    the spacing that clears the block's shape whatever the chip draws."""
    if not layer["table"]:
        return layer["spacing"]
    return max(max(spacings) for _, spacings in layer["table"][1])


def lef_obstructions(path, design):
    """Layers of the abstract whose obstruction covers the whole macro,
    and the macro's size."""
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO %s\n(.*?)^END %s" % (design, design), text, re.S | re.M)
    if not macro:
        fail(f"{path}: no macro {design}")
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", macro.group(1))
    obstructions = re.search(r"^  OBS\n(.*?)^  END", macro.group(1), re.S | re.M)
    if not size or not obstructions:
        fail(f"{path}: no SIZE or OBS in the macro")
    width, height = float(size.group(1)), float(size.group(2))
    covered, layer = set(), None
    for line in obstructions.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and [float(value) for value in words[1:5]] == [0, 0, width, height]:
            covered.add(layer)
    return covered, (width, height)


ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
          "E": (0, 1, -1, 0), "W": (0, -1, 1, 0), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


def oriented(rect, orient):
    """A rectangle relative to a placed point, turned by a DEF orientation
    about that point."""
    a, b, c, d = ORIENT[orient]
    x1, y1, x2, y2 = rect
    xs = [a * x + b * y for x, y in ((x1, y1), (x2, y2))]
    ys = [c * x + d * y for x, y in ((x1, y1), (x2, y2))]
    return min(xs), min(ys), max(xs), max(ys)


class Nearest:
    """The nearest shape to the outline on each layer."""

    def __init__(self, width, height):
        self.width, self.height = width, height
        self.best = {}

    def add(self, layer, rect, what):
        x1, y1, x2, y2 = rect
        for distance, edge in ((x1, "west"), (self.width - x2, "east"),
                               (y1, "south"), (self.height - y2, "north")):
            if layer not in self.best or distance < self.best[layer][0]:
                self.best[layer] = (distance, edge, what)


def read_def(path, layers, lef_vias, sizes):
    """Shapes of the DEF: wires, vias and patches of every net, pins, and
    the boxes of the placed cells and macros. Coordinates in um."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    if die[0] != 0 or die[1] != 0:
        fail("the die does not start at the origin")

    def section(name):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s$" % (name, name), text, re.S | re.M)
        if not match:
            fail(f"{path}: no {name} section")
        return match.group(1)

    # Vias: the kit's fixed vias and the DEF's generated arrays, as
    # rectangles per layer around the via's point.
    vias = {name: [(layer, x1, y1, x2, y2) for layer, x1, y1, x2, y2 in shapes]
            for name, shapes in lef_vias.items()}
    for entry in section("VIAS").split(";"):
        fields = entry.split()
        if not fields:
            continue
        words = " ".join(fields)
        cut = numbers(re.search(r"CUTSIZE ([\d ]+)", words).group(1))
        bottom, _, top = re.search(r"LAYERS (\S+) (\S+) (\S+)", words).groups()
        space = numbers(re.search(r"CUTSPACING ([\d ]+)", words).group(1))
        enclosure = numbers(re.search(r"ENCLOSURE ([\d ]+)", words).group(1))
        rows, columns = numbers(re.search(r"ROWCOL ([\d ]+)", words).group(1))
        if "ORIGIN" in words or "OFFSET" in words or "PATTERN" in words:
            fail(f"via {fields[1]}: ORIGIN, OFFSET or PATTERN is not read")
        half_x = (columns * cut[0] + (columns - 1) * space[0]) / 2 / units
        half_y = (rows * cut[1] + (rows - 1) * space[1]) / 2 / units
        ex = [value / units for value in enclosure]
        vias[fields[1]] = [(bottom, -half_x - ex[0], -half_y - ex[1], half_x + ex[0], half_y + ex[1]),
                           (top, -half_x - ex[2], -half_y - ex[3], half_x + ex[2], half_y + ex[3])]

    nearest = Nearest(die[2], die[3])

    # Pins: rectangles by net and layer
    pins = {}
    for entry in section("PINS").split(";\n"):
        net = re.search(r"\+ NET (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not net or not placed:
            continue
        px, py = float(placed.group(1)) / units, float(placed.group(2)) / units
        for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            x1, y1, x2, y2 = oriented([float(value) / units for value in corners], placed.group(3))
            pins.setdefault(net.group(1), []).append((layer, x1 + px, y1 + py, x2 + px, y2 + py))

    def touches(net, layer, rect):
        for pin_layer, x1, y1, x2, y2 in pins.get(net, []):
            if pin_layer == layer and rect[0] <= x2 and rect[2] >= x1 and rect[1] <= y2 and rect[3] >= y1:
                return True
        return False

    # Wiring of the nets: each statement is a layer, points, and a via or
    # patch. A regular wire takes its layer's width and reaches half of it
    # past its end points; special wiring gives its width and stops at them.
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)")
    for name, special in (("SPECIALNETS", True), ("NETS", False)):
        for entry in section(name).split(";\n"):
            head = re.match(r"\s*- (\S+)", entry)
            if not head:
                continue
            net = head.group(1)
            kind = "supply" if special else "signal"
            for statement in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", entry)[1:]:
                words = statement.split()
                layer = words[0]
                if layer not in layers:
                    fail(f"net {net}: unknown layer {layer}")
                width = float(words[1]) / units if special else layers[layer]["width"]
                reach = 0.0 if special else width / 2
                points, last = [], (None, None)
                for x, y, _ in point.findall(statement.split("RECT")[0]):
                    last = (float(x) / units if x != "*" else last[0], float(y) / units if y != "*" else last[1])
                    points.append(last)
                shapes = []
                for (xa, ya), (xb, yb) in zip(points, points[1:]):
                    shapes.append((layer, min(xa, xb) - reach, min(ya, yb) - reach,
                                   max(xa, xb) + reach, max(ya, yb) + reach))
                if "RECT" in statement:
                    x, y = points[0]
                    dx1, dy1, dx2, dy2 = [float(value) / units for value in
                                          re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", statement).groups()]
                    shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                tail = statement.split(")")[-1].split()
                if len(points) == 1 and "RECT" not in statement:
                    if not tail or tail[0] not in vias:
                        fail(f"net {net}: a single point with no known via: {statement.strip()[:80]}")
                    x, y = points[0]
                    for via_layer, x1, y1, x2, y2 in vias[tail[0]]:
                        shapes.append((via_layer, x + x1, y + y1, x + x2, y + y2))
                for shape_layer, x1, y1, x2, y2 in shapes:
                    if not special and touches(net, shape_layer, (x1, y1, x2, y2)):
                        continue
                    nearest.add(shape_layer, (x1, y1, x2, y2), f"{kind} net {net}")

    # Placed cells and macros: their boxes bound every shape inside them.
    cells = Nearest(die[2], die[3])
    for master, orient_x, orient_y, orient in re.findall(
            r"^\s*- \S+ (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section("COMPONENTS"), re.M):
        if master not in sizes:
            fail(f"no LEF size for the cell {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = float(orient_x) / units, float(orient_y) / units
        cells.add("cells", (x, y, x + w, y + h), master)
    return die, nearest, cells, pins


# ===========================================================================
# Output
# ===========================================================================

def rst_table(header, rows):
    """A simple reStructuredText table; the last column may run long."""
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def sha(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        fail("git gave no commit")
    return head + (", with uncommitted changes" if dirty else "")


def run_commit(path, run):
    """The commit of a run's layout scripts, from the table of runs."""
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) > 2 and fields[0] == run and re.fullmatch(r"[0-9a-f]{7,40}", fields[2]):
                return fields[2]
    fail(f"run {run} is not in {path}: add its row, with the commit of its layout scripts, first")


def read_signoff(path):
    """Sign-off's figures of one run, counted from its mean register clock
    arrival, and that arrival: {(corner, figure, group): ns}, run name."""
    figures, runs = {}, set()
    with open(path) as handle:
        for row in csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"):
            runs.add(row["run"])
            figures[(row["corner"], row["figure"], row["group"])] = float(row["ns"])
    if len(runs) != 1:
        fail(f"{path}: figures of {len(runs)} runs, not one")
    return figures, runs.pop()


def read_timer_figures(path):
    """The own view check's figures: each port's figure in the block's timing
    (sign-off's, as the check times it) and in the view, from the clock
    port's edge: {(corner, figure, port): (block ns, view ns)}."""
    figures = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            figures[(row["corner"], row["figure"], row["port"])] = (float(row["block_ns"]), float(row["view_ns"]))
    if not figures:
        fail(f"{path}: no figures")
    return figures


def input_table(paths):
    """The input files with their hashes: paths inside the repository
    relative to it, the kit's as they lie."""
    rows = []
    for path in paths:
        relative = os.path.relpath(path)
        rows.append([os.path.abspath(path) if relative.startswith("..") else relative, sha(path)])
    return rst_table(["Input file", "SHA-256, first 12"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--design", default="xtc")
    parser.add_argument("--kit-lib", action="append", required=True, metavar="CORNER=FILE",
                        help="the kit's cell Liberty of each corner, for the driving cell")
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout")
    parser.add_argument("--lef", action="append", required=True, help="the kit's LEF files")
    parser.add_argument("--signoff", required=True, help="sign-off's figures of one run (TSV)")
    parser.add_argument("--chip-margin", type=float, required=True,
                        help="um that the chip keeps its shapes outside the outline")
    parser.add_argument("--run", required=True, help="the run that made the views and the layout")
    parser.add_argument("--runs", required=True, help="the table of runs, which gives the run's commit")
    parser.add_argument("--out-ports", required=True, help="fragment of the port tables")
    parser.add_argument("--out-keepout", required=True, help="fragment of the keep-out table")
    args = parser.parse_args()

    kit_libs = dict(item.split("=", 1) for item in args.kit_lib)
    port_inputs = [os.path.join(args.views, "lib", f"{args.design}_{corner}.lib") for corner in CORNERS] + \
                  [os.path.join(args.views, "sdc", f"{args.design}_func_{corner}.sdc") for corner in CORNERS] + \
                  [os.path.join(args.views, "check", "figures.tsv"), args.signoff] + \
                  [kit_libs.get(corner, "") for corner in CORNERS]
    keepout_inputs = [args.def_file, os.path.join(args.views, f"{args.design}.lef")] + args.lef
    for path in port_inputs + keepout_inputs:
        if not os.path.isfile(path):
            fail(f"missing file {path or 'for a corner'}; make views and make check-views write the views")

    # Each fragment says what made it and from what.
    generated = commit()
    layout = run_commit(args.runs, args.run)

    def heading(what):
        return [".. Generated by checks/views/integration_tables.py (make integration-tables).",
                ".. Do not edit: run the target again after a new layout and views.", "",
                f"The {what} below are generated by ``make integration-tables``",
                f"(checks/views/integration_tables.py) from the files of run {args.run} that",
                f"the last table lists. The layout of run {args.run} was built by the scripts of",
                f"commit {layout} (the table of runs); the generator ran at commit {generated}.", ""]
    out = heading("port tables")

    # Port figures of each corner, read from the Liberty views
    figures, stated = {}, {}
    for corner in CORNERS:
        library, templates, pins = read_view(port_inputs[CORNERS.index(corner)])
        constraints = read_constraints(os.path.join(args.views, "sdc", f"{args.design}_func_{corner}.sdc"))
        driver = read_driver(kit_libs[corner], constraints["cell"], constraints["pin"])
        slews, loads = conditions(pins, driver, constraints)
        figures[corner] = port_figures(pins, templates, slews, loads)
        data_slews = [slews[name][edge] for name in slews if group_of(name) in INPUTS for edge in ("rise", "fall")]
        out_loads = [loads[name][edge] for name in loads if group_of(name) in OUTPUTS for edge in ("rise", "fall")]
        stated[corner] = (library, constraints, slews["clk"]["rise"], min(data_slews), max(data_slews),
                          min(out_loads), max(out_loads))

    out += ["The tables below read the Liberty views at these conditions, those of",
            "the signed-off constraints, so that they compare with sign-off's figures.",
            "Each input pin, clk included, is driven by the constraints' cell from a",
            "zero input slew into the pin's capacitance and the constraints' port",
            "load; each output pin drives the constraints' port load and its own",
            "capacitance, as the timer counts them. The chip's own drivers and loads",
            "give other figures from the same views.", ""]
    rows = []
    for corner in CORNERS:
        library, constraints, clock, low, high, load_low, load_high = stated[corner]
        rows.append([corner, library, constraints["cell"], "%.4f" % clock, "%.4f to %.4f" % (low, high),
                     "%.0f" % (constraints["load"] * 1000), "%.1f to %.1f" % (load_low * 1000, load_high * 1000)])
    out += rst_table(["Corner", "Liberty view", "Driver", "clk slew (ns)", "Input slews (ns)",
                      "Port load (fF)", "Output load (fF)"], rows)

    out += ["Setup and hold times of the pixel inputs, in ns at the block's clk pin:",
            "the data must be stable from the setup time before the rising edge at",
            "that pin to the hold time after it. Each figure is the larger of the",
            "rising and falling data, and a bus gives its worst bit. The views carry",
            "the block's clock tree in these times, so a negative setup time lets the",
            "data arrive after the edge at the pin. They carry no uncertainty or",
            "derate, which the chip's timing adds.", ""]
    rows = []
    for group in INPUTS:
        row = [group]
        for figure in ("setup", "hold"):
            for corner in CORNERS:
                value, edge, port = worst(figures[corner], group, figure, max)
                row.append("%.3f" % value)
        rows.append(row)
    out += rst_table(["Input", "Setup slow", "Setup typ", "Setup fast", "Hold slow", "Hold typ",
                      "Hold fast"], rows)
    bits = []
    for figure in ("setup", "hold"):
        for corner in CORNERS:
            bits.append(f"{figure} {corner} {worst(figures[corner], 'pix_in_data', figure, max)[2]}")
    out += ["The worst bits of pix_in_data are: " + "; ".join(bits) + ".", ""]

    out += ["Clock-to-output delays, in ns from the rising edge at the block's clk",
            "pin: the latest (max) and the earliest (min) change of each output, of",
            "either edge. A bus gives its worst bit.", ""]
    rows = []
    for group in OUTPUTS:
        row = [group]
        for figure, pick in (("max", max), ("min", min)):
            for corner in CORNERS:
                row.append("%.3f" % worst(figures[corner], group, figure, pick)[0])
        rows.append(row)
    out += rst_table(["Output", "Max slow", "Max typ", "Max fast", "Min slow", "Min typ", "Min fast"], rows)

    # Against sign-off
    signoff, signoff_run = read_signoff(args.signoff)
    timer = read_timer_figures(port_inputs[6])
    out += [f"The following table sets the views against sign-off's timing of run {signoff_run}, in",
            "ns from the mean register clock arrival of sign-off's timing table. The",
            "sign-off figure is the own view check's block figure: the block timed as",
            "sign-off times it, on its views and parasitics, and equal to every port",
            "path of sign-off's timing tables. The view figure is the timer's reading",
            "of the views under the signed-off constraints. Both count from the clock",
            "port's edge, less that arrival. Each figure is the worst port of the group.",
            "A positive difference is a view looser than sign-off.", ""]
    if signoff_run != args.run:
        out += [f"**The sign-off figures are of run {signoff_run} and the views of run {args.run}:**",
                "**the comparison holds for neither until sign-off's figures of the views' run are entered.**", ""]
    # Each figure, the view check's figure that gives it, which port of a
    # group is the worst, and the sign of a looser view
    kinds = [("latest arrival", INPUTS, "latest arrival", min, 1),
             ("earliest change", INPUTS, "hold", max, -1),
             ("clock to output, max", OUTPUTS, "output late", max, -1),
             ("clock to output, min", OUTPUTS, "output early", min, 1)]
    rows, looser = [], []
    for figure, groups, timer_kind, pick, sign in kinds:
        for group in groups:
            row = [group, figure]
            for corner in CORNERS:
                arrival = signoff[(corner, "clock arrival", "clk")]
                values = [value for (c, kind, port), value in timer.items()
                          if c == corner and kind.startswith(timer_kind) and group_of(port) == group]
                if not values:
                    fail(f"no {timer_kind} figures of {group} at {corner} in the view check's file")
                block = pick(value[0] for value in values) - arrival
                view = pick(value[1] for value in values) - arrival
                loose = sign * (view - block)
                row += ["%.3f" % block, "%.3f" % view, "%+.3f" % loose]
                if loose > 0:
                    looser.append(f"{group} {figure} {corner}")
            rows.append(row)
    header = ["Ports", "Figure"]
    for corner in CORNERS:
        header += [f"Sign-off {corner}", f"View {corner}", "Looser"]
    out += rst_table(header, rows)
    out += [f"{len(looser)} of {len(rows) * len(CORNERS)} figures of the views are looser than sign-off's"
            + (": " + ", ".join(looser) + "." if looser else "."), ""]
    out += input_table(port_inputs)
    ports = out
    out = heading("keep-out figures")

    # Keep-out
    layers, lef_vias, sizes = read_lef(args.lef)
    die, nearest, cells, pins = read_def(args.def_file, layers, lef_vias, sizes)
    pin_layers = {}
    for net, shapes in pins.items():
        for layer, x1, y1, x2, y2 in shapes:
            # pins that touch the outline, to a thousandth of a um
            edges = {"west": x1, "east": die[2] - x2, "south": y1, "north": die[3] - y2}
            for edge, distance in edges.items():
                if distance < 0.0005 and net not in ("VDD", "VSS"):
                    pin_layers.setdefault(layer, set()).add(edge)
    out += [f"Keep-out of the layout of run {args.run}, from its DEF, in um. The nearest shape of each",
            "layer to the outline is a wire, via or patch of a net, apart from the",
            "signal pins and the wires that touch them. The distance to keep is the",
            "largest spacing of the layer in the kit's technology LEF, which holds",
            "beside a chip wire of any width, less the shape's distance to the",
            "outline: how far outside the outline a chip shape has to stay.", ""]
    rows, short = [], []
    for layer in METALS:
        if layer not in layers:
            fail(f"the technology LEF has no layer {layer}")
        pin_note = ""
        if layer in pin_layers:
            pin_note = "0 at the " + " and ".join(sorted(pin_layers[layer])) + " pins; "
        if layer not in nearest.best:
            rows.append([layer, pin_note + "no shape", spacing_text(layers[layer]), "none"])
            continue
        distance, edge, what = nearest.best[layer]
        keep = max(0.0, largest_spacing(layers[layer]) - distance)
        if keep > args.chip_margin:
            short.append(layer)
        rows.append([layer, "%s%.3f (%s edge, %s)" % (pin_note, distance, edge, what),
                     spacing_text(layers[layer]), "%.3f" % keep])
    out += rst_table(["Layer", "Nearest shape to the outline", "Kit's spacing", "To keep"], rows)
    distance, edge, what = cells.best["cells"]
    out += ["The placed cells and macros lie %.3f um or more inside the outline (%s, at the" % (distance, what),
            "%s edge), so no shape inside them comes nearer." % edge, ""]
    # The LEF abstract that the chip's tools read: layers whose obstruction
    # covers the whole outline
    covered, outline = lef_obstructions(os.path.join(args.views, f"{args.design}.lef"), args.design)
    if outline != (die[2], die[3]):
        fail(f"the LEF abstract is {outline[0]} x {outline[1]} um, the DEF's die {die[2]} x {die[3]} um")
    open_layers = [layer for layer in METALS if layer not in covered]
    out += ["The LEF abstract obstructs the whole outline on %s%s." % (
        ", ".join(layer for layer in METALS if layer in covered),
        ", and nothing on " + ", ".join(open_layers) if open_layers else ""),
        "A chip router that reads it keeps each of those layers' spacing from the",
        "outline itself, and so from every shape of the block.", ""]
    if short:
        out += ["**Layers that need more than the chip's %g um margin: %s.**" % (args.chip_margin, ", ".join(short)), ""]
    else:
        out += ["Every layer needs less than the chip's %g um margin." % args.chip_margin, ""]

    out += input_table(keepout_inputs)

    # Both fragments are written only once both are complete.
    for path, lines in ((args.out_ports, ports), (args.out_keepout, out)):
        with open(path, "w") as handle:
            handle.write("\n".join(lines))
    print(f"integration tables: {args.out_ports} and {args.out_keepout} from run {args.run}; "
          f"{len(looser)} figures looser than sign-off's; "
          f"keep-out {'short on ' + ', '.join(short) if short else 'within the chip margin'}")


if __name__ == "__main__":
    main()
