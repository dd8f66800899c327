#!/usr/bin/env python3
# ===========================================================================
# rc_fit.py : layer and via RC for the flow's estimates, fitted to sign-off
# ===========================================================================
#
# Reads one routed DEF and the SPEF that sign-off extracted from the same
# layout at one corner. For every signal net it measures the routed length
# on each layer and counts the vias of each cut layer, and reads the net's
# total capacitance and the sum of its resistors. A least-squares fit with
# no negative term then gives capacitance and resistance per micron of each
# layer and resistance per via: the values that make the flow's estimate
# (length per layer times the unit value) match sign-off's extraction.
#
# The report compares the flow's present unit values and the fitted ones
# with sign-off, by net length, and writes the fitted values as Tcl.
#
# Usage: rc_fit.py DEF SPEF CURRENT_RC_TCL OUT_TCL REPORT
# (make rc-fit, after a whole sign-off run)

import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
# A via's DEF name starts with its cut layer's name (Via2_YX, TopVia1EWNS).
CUT_OF_VIA = re.compile(r"^(TopVia1|Via[1-4])")


def parse_def(path):
    """Routed length per layer (um) and via count per cut of each net."""
    nets = {}
    units = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                break
        if units is None:
            sys.exit("rc_fit: no UNITS line before NETS in " + path)
        name = None
        for line in handle:
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                name = words[1].replace("\\", "")
                nets[name] = {"len": dict.fromkeys(LAYERS, 0.0), "via": dict.fromkeys(CUTS, 0)}
                continue
            if words[0] in ("+", "NEW") and len(words) > 2:
                if words[0] == "+" and words[1] != "ROUTED":
                    continue
                index = 2 if words[0] == "+" else 1
                layer = words[index]
                rest = " ".join(words[index + 1:])
                if "RECT" in rest:
                    continue  # pin-access patch, no length
                points = point.findall(rest)
                tail = rest.split(")")[-1].split()
                if len(points) == 2 and layer in LAYERS:
                    (x0, y0), (x1, y1) = points
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    length = abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))
                    nets[name]["len"][layer] += length / units
                if len(points) == 1 and tail:
                    match = CUT_OF_VIA.match(tail[0])
                    if match:
                        nets[name]["via"][match.group(1)] += 1
    return nets


def parse_spef(path):
    """Total capacitance (pF, scaled by C_UNIT) and sum of resistors (ohm)."""
    names = {}
    nets = {}
    c_unit = None
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
                c_unit = float(words[1]) * scale
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                current = names.get(words[1], words[1]).replace("\\", "")
                nets[current] = {"cap": float(words[2]) * c_unit, "res": 0.0}
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    nets[current]["res"] += float(words[3])
    if c_unit is None:
        sys.exit("rc_fit: no C_UNIT in " + path)
    return nets


def parse_rc_tcl(path):
    """Unit values of the flow's present file (pF/um, kohm/um, kohm/via): the
    platform's set_layer_rc lines, or the dictionaries that this script writes."""
    values = {}
    layer_entry = re.compile(r"^\s+(\S+)\s+\{res (\S+) cap (\S+)\}")
    via_entry = re.compile(r"^\s+((?:Top)?Via\d)\s+(\S+)$")
    with open(path) as handle:
        for line in handle:
            match = layer_entry.match(line)
            if match and match.group(1) in LAYERS:
                values[match.group(1)] = {"res": float(match.group(2)), "cap": float(match.group(3))}
                continue
            match = via_entry.match(line)
            if match:
                values[match.group(1)] = {"res": float(match.group(2)), "cap": 0.0}
                continue
            words = line.split()
            if len(words) >= 4 and words[0] == "set_layer_rc":
                kind = words[1].lstrip("-")
                name = words[2]
                settings = dict(zip(words[3::2], words[4::2]))
                values[name] = {
                    "res": float(settings.get("-resistance", "0")),
                    "cap": float(settings.get("-capacitance", "0")),
                    "kind": kind,
                }
    return values


def c_scale(path):
    """The C_UNIT factor of a SPEF: sign-off writes its corner's scale there."""
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                return float(line.split()[1])
    sys.exit("rc_fit: no C_UNIT in " + path)


def columns(net):
    return [net["len"][layer] for layer in LAYERS] + [net["via"][cut] for cut in CUTS]


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__ or "usage: rc_fit.py DEF SPEF CURRENT_RC_TCL OUT_TCL REPORT")
    def_path, spef_path, current_path, out_path, report_path = sys.argv[1:]
    routed = parse_def(def_path)
    extracted = parse_spef(spef_path)
    current = parse_rc_tcl(current_path)

    # Signal nets with wire on the fitted layers and an extracted value.
    names = sorted(n for n in routed if n in extracted and sum(routed[n]["len"].values()) > 1.0)
    if len(names) < 1000:
        sys.exit("rc_fit: only %d nets matched between the DEF and the SPEF" % len(names))
    a = numpy.array([columns(routed[n]) for n in names])
    cap = numpy.array([extracted[n]["cap"] for n in names])        # pF
    res = numpy.array([extracted[n]["res"] for n in names]) / 1e3   # kohm
    length = a[:, :len(LAYERS)].sum(axis=1)

    # Capacitance per layer only: the estimators have no per-via or per-pin
    # term. The fit takes nets of 20 um and more, whose wire dominates
    # their load (shorter nets carry mostly pin-access and via capacitance),
    # and minimizes the absolute error, so long nets weigh most.
    cap_terms = a[:, :len(LAYERS)]
    long_nets = length >= 20.0
    cap_fit = numpy.linalg.lstsq(cap_terms[long_nets], cap[long_nets], rcond=None)[0]
    res_fit = numpy.linalg.lstsq(a, res, rcond=None)[0]
    if (cap_fit < 0).any() or (res_fit < 0).any():
        sys.exit("rc_fit: a fitted unit value is negative: %s %s" % (cap_fit, res_fit))

    old_cap = numpy.array([current.get(layer, {}).get("cap", 0.0) for layer in LAYERS])
    old_res = numpy.array([current.get(name, {}).get("res", 0.0) for name in LAYERS + CUTS])

    def errors(predicted, actual):
        return (predicted - actual) / numpy.maximum(actual, 1e-12)

    rows = []
    bins = [(1, 20), (20, 100), (100, 300), (300, 1000), (1000, 1e9)]
    for low, high in bins:
        pick = (length >= low) & (length < high)
        if not pick.any():
            continue
        rows.append((
            "%g-%g um" % (low, high) if high < 1e9 else ">%g um" % low,
            int(pick.sum()),
            numpy.median(errors(cap_terms[pick] @ old_cap, cap[pick])) * 100,
            numpy.median(errors(cap_terms[pick] @ cap_fit, cap[pick])) * 100,
            numpy.median(errors(a[pick] @ old_res, res[pick])) * 100,
            numpy.median(errors(a[pick] @ res_fit, res[pick])) * 100,
        ))
    total_old = (cap_terms @ old_cap).sum() / cap.sum() - 1
    total_new = (cap_terms @ cap_fit).sum() / cap.sum() - 1

    with open(report_path, "w") as out:
        out.write("RC fit of the flow's unit values to sign-off's extraction\n")
        out.write("DEF  %s\nSPEF %s\nflow values %s\n" % (def_path, spef_path, current_path))
        out.write("%d signal nets, %.0f um of wire\n\n" % (len(names), length.sum()))
        out.write("%-10s %14s %14s %14s %14s\n" % ("layer", "C now pF/um", "C fit pF/um", "R now kohm/um", "R fit kohm/um"))
        for i, layer in enumerate(LAYERS):
            out.write("%-10s %14.4e %14.4e %14.4e %14.4e\n" % (layer, old_cap[i], cap_fit[i], old_res[i], res_fit[i]))
        out.write("\n%-10s %14s %14s\n" % ("cut", "R now kohm", "R fit kohm"))
        for i, cut in enumerate(CUTS):
            out.write("%-10s %14.4e %14.4e\n" % (cut, old_res[len(LAYERS) + i], res_fit[len(LAYERS) + i]))
        out.write("\nMedian error of the estimate against sign-off, per net, by routed length\n")
        out.write("%-14s %7s %12s %12s %12s %12s\n" % ("length", "nets", "C now %", "C fit %", "R now %", "R fit %"))
        for row in rows:
            out.write("%-14s %7d %12.1f %12.1f %12.1f %12.1f\n" % row)
        out.write("\nTotal capacitance: now %+.1f %%, fitted %+.1f %%\n" % (total_old * 100, total_new * 100))
        pick = length >= 100.0
        spread = numpy.percentile(errors(cap_terms[pick] @ cap_fit, cap[pick]) * 100, [10, 50, 90])
        out.write("Nets of 100 um and more, fitted capacitance error: 10th %+.1f %%, median %+.1f %%, 90th %+.1f %%\n" % tuple(spread))

    # Averages for the placement estimate, which has no layer assignment:
    # unit values weighted by the routed length on each layer, for the
    # clock nets (named clk or clknet by the flow) and for the rest.
    is_clock = numpy.array([bool(re.search(r"clk|clknet", n)) for n in names])
    averages = {}
    for kind, pick in (("signal", ~is_clock), ("clock", is_clock)):
        share = cap_terms[pick].sum(axis=0)
        share = share / share.sum()
        averages[kind] = (float(share @ res_fit[:len(LAYERS)]), float(share @ cap_fit))

    with open(out_path, "w") as out:
        out.write("# Generated by flow/lib/rc_fit.py from sign-off's extraction of a routed\n")
        out.write("# layout; do not edit by hand. Source: %s, %s.\n" % (def_path, spef_path))
        out.write("# Units: pF and kohm per micron, kohm per via. Capacitance is at the\n")
        out.write("# fitted SPEF's corner, whose capacitance scale is layer_rc_scale.\n")
        out.write("set layer_rc_scale %g\n" % c_scale(spef_path))
        out.write("set layer_rc {\n")
        for i, layer in enumerate(LAYERS):
            out.write("    %-9s {res %.5e cap %.5e}\n" % (layer, res_fit[i], cap_fit[i]))
        out.write("}\nset via_rc {\n")
        for i, cut in enumerate(CUTS):
            out.write("    %-9s %.5e\n" % (cut, res_fit[len(LAYERS) + i]))
        out.write("}\nset wire_rc {\n")
        for kind, (r, c) in averages.items():
            out.write("    %-9s {res %.5e cap %.5e}\n" % (kind, r, c))
        out.write("}\n")
    print(open(report_path).read())


if __name__ == "__main__":
    main()
