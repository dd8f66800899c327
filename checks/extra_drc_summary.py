# ===========================================================================
# extra_drc_summary.py : the markers of a sign-off drc run with the kit's
#                        extra rules, by rule, with their places and class
# ===========================================================================
#
# Reads a sign-off run folder (report.json and drc/*.lyrdb), the layout's
# DEF and LEF files, and the table of known marks
# (checks/extra_drc_known.tsv). Writes one row per rule: the deck that
# marked it, the markers, sign-off's count, the class and reason from the
# table, and the first places with the instances and nets under them.
#
# It fails (exit 1) when a marker matches no row of the table, and when
# the run cannot be read in full: no report.json, no drc check in it, a
# drc check that did not run to its end, extra rules that did not run, a
# missing or unreadable marker database, or a rule that sign-off lists and
# no marker database places.
#
# Table of known marks: tab-separated, with '#' comments, columns
#   rule   a rule name, or a glob such as LU.*
#   where  '*' (anywhere), 'cell=GLOB' (a master under the marker, or the
#          cell that a hierarchical marker names), or 'box=X1,Y1,X2,Y2'
#          (um; the marker's centre lies inside)
#   class  layout | kit-cell | macro | deck
#   reason free text
# The first row whose rule and where match a marker classifies it.

import argparse
import collections
import fnmatch
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

CLASSES = {
    "layout": "a fault of the block's own layout",
    "kit-cell": "a fault of a kit cell's own layout",
    "macro": "a fault of an SRAM macro's own layout",
    "deck": "an artifact of the deck",
}
GRID_UM = 20.0  # bucket size of the spatial index


def fail(problems):
    for problem in problems:
        print(f"extra_drc_summary: {problem}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_known(path):
    """The table of known marks: a list of (rule, where, class, reason, line)."""
    rows, problems = [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            problems.append(f"{path}:{number}: not four tab-separated fields")
            continue
        rule, where, kind, reason = (field.strip() for field in fields)
        if kind not in CLASSES:
            problems.append(f"{path}:{number}: class '{kind}' is none of {', '.join(CLASSES)}")
        if where != "*" and not re.fullmatch(r"cell=\S+|box=(-?[\d.]+,){3}-?[\d.]+", where):
            problems.append(f"{path}:{number}: where '{where}' is not '*', cell=GLOB or box=X1,Y1,X2,Y2")
        rows.append((rule, where, kind, reason, number))
    return rows, problems


def read_report(run):
    """Sign-off's drc check: (its entry, {rule: count}, problems)."""
    path = run / "report.json"
    if not path.is_file():
        return None, {}, [f"{path} is missing: sign-off did not finish"]
    report = json.loads(path.read_text())
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        return None, {}, [f"{path} has no drc check (was it run with --only drc?)"]
    problems, counted = [], {}
    if drc.get("status") not in ("pass", "fail"):
        problems.append(f"the drc check ended as '{drc.get('status')}'")
    items = {item["name"]: item for item in drc.get("items", [])}
    if items.get("deck", {}).get("status") != "pass":
        problems.append("the drc check has no passing 'deck' item: the decks did not run to their end")
    for note in drc.get("notes", []):
        if "extra rules were not run" in note:
            problems.append(f"sign-off says: {note}")
    for name, item in items.items():
        if name.startswith("rule/"):
            found = re.match(r"(\d+) of ", item.get("text", ""))
            if not found:
                problems.append(f"cannot read the count of {name}: {item.get('text')!r}")
                continue
            counted[name[len("rule/"):]] = int(found[1])
        elif item.get("status") != "pass" and name != "deck":
            problems.append(f"drc item {name} is '{item.get('status')}': {item.get('text')}")
    return drc, counted, problems


def read_markers(folder, top):
    """Every marker of every marker database: (markers, {deck: rules declared}, problems)."""
    markers, declared, problems = [], {}, []
    files = sorted(folder.glob("*.lyrdb"))
    if not files:
        problems.append(f"no marker database in {folder}")
    if not any(path.stem.startswith("extra") for path in files):
        problems.append(f"no marker database of the extra deck (extra*.lyrdb) in {folder}")
    number = re.compile(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)")
    for path in files:
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            problems.append(f"{path} cannot be read: {error}")
            continue
        if root.findtext("top-cell") != top:
            problems.append(f"{path} is no report on {top}")
            continue
        declared[path.stem] = {entry.findtext("name") for entry in root.iterfind(".//categories/category")}
        for item in root.iterfind("items/item"):
            rule = item.findtext("category", "").strip("'\"")
            shapes = " ".join(value.text or "" for value in item.iterfind("values/value"))
            points = [(float(x), float(y)) for x, y in number.findall(shapes)]
            if not points:
                problems.append(f"{path}: a marker of {rule} has no shape: {shapes[:80]!r}")
                continue
            xs, ys = zip(*points)
            cell = (item.findtext("cell") or top).split(":")[0]
            markers.append((rule, path.stem, cell, (min(xs), min(ys), max(xs), max(ys))))
    # A rule marked twice at one place (a tile line) counts once.
    return list(dict.fromkeys(markers)), declared, problems


def read_sizes(lefs):
    """{master: (width, height)} in um from LEF files."""
    sizes = {}
    for lef in lefs:
        master = None
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
                master = None
    return sizes


def read_def(path, sizes, wanted):
    """Instances and nets of a DEF near the marker boxes in wanted (a spatial index).

    Returns ({marker index: [(instance, master)]}, {marker index: {net}}, problems).
    """
    cells, nets, problems = collections.defaultdict(list), collections.defaultdict(set), []
    unit, section, net = 1000.0, None, None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    wire = re.compile(r"(?:ROUTED|NEW)\s+\w+(?:\s+(\d+))?")
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("COMPONENTS") or line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and (found := component.match(line)):
                name, master, x, y, orient = found.groups()
                if master not in sizes:
                    problems.append(f"no LEF size of {master}")
                    sizes[master] = (0.0, 0.0)
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(x) / unit, int(y) / unit
                for at in wanted.near((x, y, x + width, y + height)):
                    cells[at].append((name.replace("\\", ""), master))
            elif section in ("NETS", "SPECIALNETS"):
                if line.lstrip().startswith("- "):
                    net = line.split()[1].replace("\\", "")
                # Each ROUTED or NEW starts a path of points; '*' repeats a coordinate.
                # A special net's path gives its width; a signal wire is taken as 0.4 um.
                path = wire.search(line)
                if not path:
                    continue
                half = int(path[1]) / unit / 2 if path[1] else 0.2
                last = None
                for x, y in point.findall(line, path.end()):
                    x = last[0] if x == "*" else int(x) / unit
                    y = last[1] if y == "*" else int(y) / unit
                    x0, y0 = last if last is not None else (x, y)
                    box = (min(x, x0) - half, min(y, y0) - half, max(x, x0) + half, max(y, y0) + half)
                    for at in wanted.near(box):
                        nets[at].add(net)
                    last = (x, y)
    return cells, nets, problems


class Index:
    """Marker boxes in buckets of GRID_UM, for the lookups from the DEF."""

    def __init__(self, boxes):
        self.boxes, self.buckets = boxes, collections.defaultdict(list)
        for at, box in enumerate(boxes):
            for key in self._keys(box):
                self.buckets[key].append(at)

    @staticmethod
    def _keys(box):
        for i in range(int(box[0] // GRID_UM), int(box[2] // GRID_UM) + 1):
            for j in range(int(box[1] // GRID_UM), int(box[3] // GRID_UM) + 1):
                yield i, j

    def near(self, box):
        seen = set()
        for key in self._keys(box):
            for at in self.buckets.get(key, ()):
                if at not in seen:
                    seen.add(at)
                    other = self.boxes[at]
                    if box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]:
                        yield at


# ---------------------------------------------------------------------------
# Classification
# ---------------------------------------------------------------------------

def classify(marker, masters, known):
    """The first known row that matches a marker, or None."""
    rule, _, cell, box = marker
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    for row in known:
        pattern, where = row[0], row[1]
        if not fnmatch.fnmatchcase(rule, pattern):
            continue
        if where == "*":
            return row
        if where.startswith("cell="):
            names = set(masters) | {cell}
            if any(fnmatch.fnmatchcase(name, where[5:]) for name in names):
                return row
        if where.startswith("box="):
            x1, y1, x2, y2 = map(float, where[4:].split(","))
            if x1 <= centre[0] <= x2 and y1 <= centre[1] <= y2:
                return row
    return None


def place(marker, cells, nets, at, top):
    rule, _, cell, box = marker
    text = f"({box[0]:.2f}, {box[1]:.2f}; {box[2]:.2f}, {box[3]:.2f})"
    if cell != top:
        return f"{text} in cell {cell}"
    under = [f"{name} ({master})" for name, master in cells.get(at, []) if not master.startswith("sg13g2_fill")]
    parts = [text]
    if under:
        parts.append("cells " + ", ".join(sorted(under)[:3]) + (" ..." if len(under) > 3 else ""))
    if nets.get(at):
        names = sorted(nets[at])
        parts.append("nets " + ", ".join(names[:3]) + (" ..." if len(names) > 3 else ""))
    return "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off's --out folder")
    parser.add_argument("--known", required=True, help="table of known marks")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--top", default="xtc")
    parser.add_argument("--report", required=True)
    parser.add_argument("--places", type=int, default=3, help="places shown per rule")
    args = parser.parse_args()
    run = Path(args.run)

    known, problems = read_known(args.known)
    drc, counted, more = read_report(run)
    problems += more
    markers, declared, more = read_markers(run / "drc", args.top)
    problems += more
    if problems:
        fail(problems)

    # Rules that sign-off counts must have places.
    marked = {marker[0] for marker in markers}
    problems += [f"sign-off lists {rule} ({count} markers) and no marker database places it"
                 for rule, count in sorted(counted.items()) if rule not in marked]

    index = Index([marker[3] for marker in markers])
    cells, nets, more = read_def(args.def_file, read_sizes(args.lef), index)
    problems += more

    by_rule = collections.defaultdict(list)
    for at, marker in enumerate(markers):
        by_rule[marker[0]].append(at)
    rows, unknown = [], []
    for rule in sorted(by_rule):
        classes = collections.Counter()
        for at in by_rule[rule]:
            masters = [master for _, master in cells.get(at, [])]
            row = classify(markers[at], masters, known)
            if row is None:
                unknown.append(at)
                classes["UNCLASSIFIED", "matches no row of the table"] += 1
            else:
                classes[row[2], f"{row[3]} (table line {row[4]})"] += 1
        decks = sorted({markers[at][1] for at in by_rule[rule]})
        first = [place(markers[at], cells, nets, at, args.top) for at in by_rule[rule][:args.places]]
        rows.append((rule, decks, len(by_rule[rule]), counted.get(rule, 0), classes, first))

    extra_rules = set().union(*(rules for deck, rules in declared.items() if deck.startswith("extra")))
    lines = [
        "# Markers of sign-off's drc check with the kit's extra rules",
        f"# Generated by checks/extra_drc_summary.py from {run} and {args.known}; do not edit.",
        "",
        f"run folder            {run}",
        f"drc check             {drc['status']}, {drc.get('seconds', 0):.0f} s",
        f"rules declared        {sum(len(rules) for rules in declared.values())} "
        f"({len(extra_rules)} by the extra deck) in {', '.join(sorted(declared))}",
        f"markers               {len(markers)} in {len(rows)} rules "
        f"(sign-off counts {sum(counted.values())} outside its black boxes)",
        f"unclassified          {len(unknown)}",
        "",
    ]
    for note in drc.get("notes", []):
        lines.append(f"note: {note}")
    lines.append("")
    for rule, decks, count, signoff_count, classes, first in rows:
        lines.append(f"rule {rule}   deck {', '.join(decks)}   markers {count}   sign-off count {signoff_count}")
        for (kind, reason), number in classes.most_common():
            lines.append(f"    class {kind} x {number}: {reason}")
        for text in first:
            lines.append(f"    at {text}")
        lines.append("")
    if unknown:
        lines.append("Unclassified markers (rule, deck, place):")
        lines += [f"    {markers[at][0]}  {markers[at][1]}  {place(markers[at], cells, nets, at, args.top)}" for at in unknown[:50]]
        if len(unknown) > 50:
            lines.append(f"    ... and {len(unknown) - 50} more")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if unknown:
        problems.append(f"{len(unknown)} markers match no row of {args.known}")
    if problems:
        fail(problems)
    print(f"extra_drc_summary: {len(markers)} markers, every one classified; report {args.report}")


if __name__ == "__main__":
    main()
