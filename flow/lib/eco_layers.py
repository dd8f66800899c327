#!/usr/bin/env python3
"""eco_layers.py : the masks that a metal-only ECO changed, from two DEFs

Compares the routed wiring of every regular net in the start and final
DEF, shape by shape: wire segments, patches (RECT) and vias. A via counts
on its cut layer and on the metals below and above it, whose enclosures it
draws. The report lists the nets added, removed and changed, the layers
whose shapes changed (the ECO's mask list), the layers left as they were,
and, for the nets that changed, the layers that they used before. The
power grid (SPECIALNETS) must be equal as text. It exits with status 1
when a DEF has no NETS section, a wire statement is not read, or the power
grid differs.
"""

import argparse
import hashlib
import re
import sys

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
        "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}
TOKEN = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|([A-Za-z]\w*)")


def via_layers(name):
    """Cut layer of a via by its name: Via1_* to Via4_*, TopVia1*, TopVia2*."""
    for cut in sorted(CUTS, key=len, reverse=True):
        if name.lower().startswith(cut.lower()):
            return cut
    return None


def read_def(path):
    """{net: set of shapes} of the regular nets, and a hash of SPECIALNETS."""
    nets = {}
    special = hashlib.sha256()
    section = None
    current = None
    found = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("SPECIALNETS "):
                section = "special"
                continue
            if stripped.startswith("END SPECIALNETS"):
                section = None
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                found = True
                continue
            if stripped.startswith("END NETS"):
                section = None
                continue
            if section == "special":
                special.update(stripped.encode())
                continue
            if section != "nets":
                continue
            if stripped.startswith("- "):
                current = stripped.split()[1]
                nets[current] = set()
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)$", stripped)
            if not match or current is None:
                continue
            layer = match.group(1)
            rest = match.group(2).rstrip(";").strip()
            # an optional width or TAPER/STYLE words before the first point
            rest = re.sub(r"^(?:\d+\s+)?(?:TAPER(?:RULE \S+)?\s+)?(?:STYLE \d+\s+)?", "", rest)
            last = None
            for token in TOKEN.finditer(rest):
                if token.group(1) is not None:
                    x = last[0] if token.group(1) == "*" else int(token.group(1))
                    y = last[1] if token.group(2) == "*" else int(token.group(2))
                    if last is not None and (x, y) != last:
                        a, b = sorted([last, (x, y)])
                        nets[current].add(("wire", layer) + a + b)
                    last = (x, y)
                elif token.group(4) is not None:
                    box = tuple(int(token.group(i)) for i in range(4, 8))
                    nets[current].add(("rect", layer) + last + box)
                elif token.group(8) in ("MASK", "VIRTUAL"):
                    continue
                else:
                    name = token.group(8)
                    if via_layers(name) is None:
                        sys.exit("eco_layers: %s: unread word %s in net %s" % (path, name, current))
                    nets[current].add(("via", name) + last)
    if not found:
        sys.exit("eco_layers: %s has no NETS section" % path)
    return nets, special.hexdigest()


def shape_layers(shape):
    if shape[0] == "via":
        cut = via_layers(shape[1])
        return {cut} | set(CUTS[cut])
    return {shape[1]}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    start, start_special = read_def(args.start)
    final, final_special = read_def(args.final)

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    changed = sorted(n for n in set(start) & set(final) if start[n] != final[n])
    layers_changed = {}
    used_before = {}
    for net in changed + added + removed:
        before = start.get(net, set())
        after = final.get(net, set())
        for shape in before ^ after:
            for layer in shape_layers(shape):
                layers_changed[layer] = layers_changed.get(layer, 0) + 1
        for shape in before:
            for layer in shape_layers(shape):
                used_before.setdefault(layer, set()).add(net)
    every = METALS + list(CUTS)
    unchanged = [layer for layer in every if layer not in layers_changed]

    with open(args.report, "w") as handle:
        handle.write("Metal-only ECO: wiring of %s against %s (flow/lib/eco_layers.py)\n\n" % (args.final, args.start))
        handle.write("%-34s %s\n" % ("power grid (SPECIALNETS)", "equal" if start_special == final_special else "DIFFERENT"))
        handle.write("%-34s %d\n" % ("nets added", len(added)))
        handle.write("%-34s %d\n" % ("nets removed", len(removed)))
        handle.write("%-34s %d\n" % ("nets whose wiring changed", len(changed)))
        handle.write("%-34s %s\n" % ("layers changed (masks)", " ".join(l for l in every if l in layers_changed)))
        handle.write("%-34s %s\n" % ("layers unchanged", " ".join(unchanged)))
        handle.write("\nShapes added or removed by layer\n")
        for layer in every:
            if layer in layers_changed:
                handle.write("  %-12s %7d\n" % (layer, layers_changed[layer]))
        handle.write("\nLayers that the changed nets used before, with the count of such nets\n")
        for layer in every:
            if layer in used_before:
                handle.write("  %-12s %7d\n" % (layer, len(used_before[layer])))
        handle.write("\nNets added\n")
        for net in added:
            handle.write("  %s\n" % net)
        handle.write("\nNets whose wiring changed\n")
        for net in changed:
            handle.write("  %s\n" % net)
    print("eco_layers: %d nets added, %d changed; masks changed: %s; unchanged: %s"
          % (len(added), len(changed), " ".join(l for l in every if l in layers_changed), " ".join(unchanged)))
    if start_special != final_special:
        sys.exit("eco_layers: the power grid differs")


if __name__ == "__main__":
    main()
