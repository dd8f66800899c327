#!/usr/bin/env python3
"""Via current of the power grid against the technology LEF's limits.

Reads the currents that sign-off's power analysis of the workload wrote
for each supply (ir/NET.current.csv: one row per grid element, in amperes,
between two nodes), the grid's vias with their cut counts (via_dump.tcl,
from the final database) and the DCCURRENTDENSITY AVERAGE value of each
cut layer of the technology LEF. Every row whose two nodes lie on
different layers is a via element; it is matched to the via of that cut
layer whose shape holds one of its nodes, and the currents of the
elements of one via are added. Each via's current over its cuts is its
current per cut.

Reading of the LEF's unit: the value of a cut layer is taken in mA per
cut, and the check judges by it. The kit's process specification
(section 2.15, maximum current densities, 11 years at 105 C) gives the
same figures in mA per via: 0.4 for Via1 to Via4 and 1.4 for TopVia1.
The LEF reference reads a cut layer's value in mA per um2 of cut area;
the report gives each worst via's ratio by that stricter reading too, for
information.

Fails on a via over its limit, on a via element that matches no via, on a
line it cannot parse, and on a cut layer without a limit.

Usage: via_em.py --lef TECH.lef --vias VIAS.tsv --current VDD=FILE
                 --current VSS=FILE --report RPT
"""
import argparse
import csv
import re
import sys
from collections import defaultdict

BUCKET = 10.0  # um, the spatial index's bucket
NEAR = 0.1     # um, the farthest a node may lie from its via's shape


def cut_limits(lef_path):
    """mA per cut for each cut layer with a DCCURRENTDENSITY AVERAGE value."""
    limits = {}
    layer = None
    kind = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
                kind = None
            elif len(words) >= 2 and words[0] == "TYPE":
                kind = words[1].rstrip(";")
            elif layer and len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer and kind == "CUT" and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2])
    return limits


def layer_order(lef_path):
    """Layers in the order of the LEF, for the cut between two metals."""
    order = []
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                order.append(words[1])
    return order


def read_vias(path):
    """Vias by (net, cut layer): a list of (xmin, ymin, xmax, ymax, cuts) in um."""
    vias = defaultdict(list)
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9 or fields[0] != "via":
                raise SystemExit(f"via_em: unparsed line {number} of {path}: {line!r}")
            _, net, layer, x0, y0, x1, y1, cuts, area = fields
            vias[(net, layer)].append(
                (float(x0), float(y0), float(x1), float(y1), int(cuts), float(area)))
    return vias


def index(boxes):
    buckets = defaultdict(list)
    for number, (x0, y0, x1, y1, _, _) in enumerate(boxes):
        for bx in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for by in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                buckets[(bx, by)].append(number)
    return buckets


def find(boxes, buckets, x, y):
    """The via nearest to a node, within NEAR um of its shape, or None.
    The solver's nodes lie on its own grid, a few nm off the via's shape
    on the lower layer and up to some um off it on the strap."""
    best = None
    bx, by = int(x // BUCKET), int(y // BUCKET)
    for cx in (bx - 1, bx, bx + 1):
        for cy in (by - 1, by, by + 1):
            for number in buckets.get((cx, cy), []):
                x0, y0, x1, y1, _, _ = boxes[number]
                dx = max(x0 - x, 0.0, x - x1)
                dy = max(y0 - y, 0.0, y - y1)
                distance = (dx * dx + dy * dy) ** 0.5
                if distance <= NEAR and (best is None or distance < best[0]):
                    best = (distance, number)
    return None if best is None else best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--vias", required=True)
    parser.add_argument("--current", action="append", required=True, help="NET=FILE")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    limits = cut_limits(args.lef)
    order = layer_order(args.lef)
    vias = read_vias(args.vias)
    header = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
    rows = []
    failed = []
    over_by_area = defaultdict(int)
    for entry in args.current:
        net, path = entry.split("=", 1)
        indexes = {key: index(boxes) for key, boxes in vias.items() if key[0] == net}
        current = defaultdict(float)  # (cut layer, via number) -> A
        with open(path) as table:
            reader = csv.reader(table)
            if next(reader) != header:
                raise SystemExit(f"via_em: {path} does not start with the header {header}")
            for number, fields in enumerate(reader, 2):
                if len(fields) != 7:
                    raise SystemExit(f"via_em: unparsed line {number} of {path}: {fields}")
                layer0, x0, y0, layer1, x1, y1, amps = fields
                if layer0 == layer1:
                    continue
                if layer0 not in order or layer1 not in order:
                    raise SystemExit(f"via_em: unknown layer on line {number} of {path}")
                low, high = sorted((order.index(layer0), order.index(layer1)))
                if high != low + 2:
                    raise SystemExit(f"via_em: line {number} of {path} joins layers that no one cut joins")
                cut = order[low + 1]
                key = (net, cut)
                if key not in vias:
                    raise SystemExit(f"via_em: {net} has no {cut} via in {args.vias}")
                via = None
                for x, y in ((float(x0), float(y0)), (float(x1), float(y1))):
                    via = find(vias[key], indexes[key], x, y)
                    if via is not None:
                        break
                if via is None:
                    raise SystemExit(f"via_em: the {cut} element on line {number} of {path} "
                                     f"({x0}, {y0}) matches no via of {net}")
                current[(cut, via)] += float(amps)
        # Worst via of each cut layer
        worst = {}
        judged = defaultdict(int)
        for (cut, via), amps in current.items():
            if cut not in limits:
                raise SystemExit(f"via_em: no DCCURRENTDENSITY for {cut} in {args.lef}")
            x0, y0, x1, y1, cuts, area = vias[(net, cut)][via]
            per_cut = amps * 1000.0 / cuts
            ratio = per_cut / limits[cut]
            area_ratio = amps * 1000.0 / area / limits[cut]
            judged[cut] += 1
            if ratio > 1.0:
                failed.append((net, cut, x0, y0, per_cut, limits[cut]))
            if area_ratio > 1.0:
                over_by_area[(net, cut)] += 1
            if cut not in worst or ratio > worst[cut][0]:
                worst[cut] = (ratio, amps * 1000.0, cuts, per_cut, area_ratio, (x0 + x1) / 2, (y0 + y1) / 2)
        for cut in sorted(worst, key=order.index):
            ratio, total, cuts, per_cut, area_ratio, x, y = worst[cut]
            rows.append((net, cut, judged[cut], total, cuts, per_cut, limits[cut], ratio, area_ratio, x, y))

    with open(args.report, "w") as out:
        out.write("Via current of the power grid (workload power analysis), worst via of each cut layer\n")
        out.write("limit: DCCURRENTDENSITY AVERAGE of the cut layer, read in mA per cut (judged);\n")
        out.write("area ratio: the same via by the reading in mA per um2 of cut area (information)\n\n")
        out.write(f"{'net':4} {'cut':8} {'vias':>6} {'mA':>8} {'cuts':>5} {'mA/cut':>8} "
                  f"{'limit':>6} {'ratio':>6} {'area ratio':>10}  at (um)\n")
        for net, cut, count, total, cuts, per_cut, limit, ratio, area_ratio, x, y in rows:
            out.write(f"{net:4} {cut:8} {count:6d} {total:8.4f} {cuts:5d} {per_cut:8.4f} "
                      f"{limit:6.2f} {ratio:6.3f} {area_ratio:10.3f}  ({x:.2f}, {y:.2f})\n")
        out.write("\nvias over the limit by the area reading (information):")
        for (net, cut), count in sorted(over_by_area.items()):
            out.write(f" {net} {cut} {count};")
        out.write(f" {sum(over_by_area.values())} in all\n")
        out.write(f"vias over their limit: {len(failed)}\n")
        for net, cut, x, y, per_cut, limit in failed[:50]:
            out.write(f"  {net} {cut} at ({x:.2f}, {y:.2f}): {per_cut:.4f} mA per cut, limit {limit}\n")
        out.write("via current: " + ("FAIL" if failed else "pass") + "\n")
    with open(args.report) as report:
        sys.stdout.write(report.read())
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
