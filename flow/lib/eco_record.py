#!/usr/bin/env python3
"""eco_record.py : what an ECO changed, from the start and final DEF

Counts, by comparing the two DEFs: start cells kept, moved, resized and
removed; cells added (logic and fill apart); fill cells removed where the
ECO's cells went; nets added; nets whose routing changed. The report is the
ECO run record's table of changes; it judges nothing, except that it exits
with status 1 when a start cell other than fill moved, changed or went
away, or when a DEF has no COMPONENTS or NETS section.
"""

import argparse
import hashlib
import re
import sys

FILL = re.compile(r"^sg13g2_fill_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    """Components {name: (master, x, y, orient)} and nets {name: routing hash}."""
    components = {}
    nets = {}
    section = None
    current = None
    text = []
    found = set()
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                found.add(section)
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                found.add(section)
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                if current is not None:
                    nets[current] = digest(text)
                section = None
                current = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                if stripped.startswith("- "):
                    if current is not None:
                        nets[current] = digest(text)
                    current = stripped.split()[1]
                    text = []
                elif current is not None and ("ROUTED" in stripped or stripped.startswith("NEW")):
                    text.append(stripped)
    for needed in ("components", "nets"):
        if needed not in found:
            raise SystemExit("eco_record: %s has no %s section" % (path, needed.upper()))
    return components, nets


def digest(lines):
    return hashlib.sha1("\n".join(lines).encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)

    moved, resized, removed, kept = [], [], [], 0
    fill_removed, fill_kept = 0, 0
    for name, (master, x, y, orient) in start_cells.items():
        after = final_cells.get(name)
        if FILL.match(master):
            if after == (master, x, y, orient):
                fill_kept += 1
            else:
                fill_removed += 1
            continue
        if after is None:
            removed.append(name)
        elif after[0] != master:
            resized.append(name)
        elif after[1:] != (x, y, orient):
            moved.append(name)
        else:
            kept += 1
    added = sorted(n for n in final_cells if n not in start_cells and not FILL.match(final_cells[n][0]))
    fill_added = sum(1 for n, c in final_cells.items()
                     if FILL.match(c[0]) and start_cells.get(n) != c)
    nets_added = sorted(n for n in final_nets if n not in start_nets)
    nets_changed = sorted(n for n in final_nets if n in start_nets and final_nets[n] != start_nets[n])

    masters = {}
    for name in added:
        masters[final_cells[name][0]] = masters.get(final_cells[name][0], 0) + 1

    with open(args.report, "w") as out:
        out.write("ECO changes, %s against %s (flow/lib/eco_record.py)\n\n" % (args.final, args.start))
        rows = [
            ("start cells, fill aside", len(start_cells) - fill_kept - fill_removed),
            ("  kept in place", kept),
            ("  moved", len(moved)),
            ("  resized", len(resized)),
            ("  removed", len(removed)),
            ("cells added, fill aside", len(added)),
            ("fill cells removed", fill_removed),
            ("fill cells added", fill_added),
            ("nets added", len(nets_added)),
            ("start nets routed anew", len(nets_changed)),
        ]
        for label, value in rows:
            out.write("%-28s %8d\n" % (label, value))
        out.write("\nCells added by master\n")
        for master in sorted(masters):
            out.write("  %-24s %4d\n" % (master, masters[master]))
        out.write("\nCells added\n")
        for name in added:
            master, x, y, orient = final_cells[name]
            out.write("  %-40s %-22s (%.2f, %.2f) %s\n" % (name, master, x / 1000.0, y / 1000.0, orient))
        for label, names in (("Moved", moved), ("Resized", resized), ("Removed", removed)):
            if names:
                out.write("\n%s start cells\n" % label)
                for name in names:
                    out.write("  %s\n" % name)
    print("eco_record: %d cells added, %d fill removed, %d fill added, %d start nets routed anew, "
          "%d start cells moved, %d resized, %d removed"
          % (len(added), fill_removed, fill_added, len(nets_changed), len(moved), len(resized), len(removed)))
    if moved or resized or removed:
        sys.exit(1)


if __name__ == "__main__":
    main()
