#!/usr/bin/env python3
"""spare_map.py : an ECO plan's cones mapped onto free spare cells

Reads the plan that eco_diff.py derived (new nets, gates copied from the
ECO's synthesis, new registers, pins moved), writes the copied gates as
one combinational module, has the synthesis tool map it onto the spare
types alone, and gives every mapped gate and every new register the
nearest free spare cell of its type. It writes a metal-only plan for the
ECO script: the same commands as eco_diff.py's plan, but no eco_cell; a
spare's pin is moved from its tie net to the cone's net (eco_connect), and
each new register is a spare flop (eco_spare_clock and eco_scan give it a
clock, a scan enable and a chain). It exits with status 1 when a type runs
out of spares or the mapped netlist holds a type that is not a spare.
"""

import argparse
import math
import os
import re
import subprocess
import sys

PLAN_NET = re.compile(r"^eco_net \{(.+)\}$")
PLAN_CELL = re.compile(r"^eco_cell \{(.+)\} (\S+) (\S+) (\S+) (\S+)$")
PLAN_CONNECT = re.compile(r"^eco_connect \{(.+)\} (\S+) \{(.+)\}$")
PLAN_CLOCK = re.compile(r"^eco_clock \{(.+)\} \{(.+)\}$")
PLAN_SCAN = re.compile(r"^eco_scan \{(.+)\} \{(.+)\}$")


def read_plan(path):
    plan = {"nets": [], "cells": {}, "connects": [], "clocks": {}, "scans": {}}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if match := PLAN_NET.match(line):
                plan["nets"].append(match.group(1))
            elif match := PLAN_CELL.match(line):
                name, master, x, y, kind = match.groups()
                plan["cells"][name] = (master, float(x), float(y), kind)
            elif match := PLAN_CONNECT.match(line):
                plan["connects"].append(match.groups())
            elif match := PLAN_CLOCK.match(line):
                plan["clocks"][match.group(1)] = match.group(2)
            elif match := PLAN_SCAN.match(line):
                plan["scans"][match.group(1)] = match.group(2)
            else:
                sys.exit("spare_map: unread plan line: %s" % line)
    return plan


def read_liberty(path, masters):
    """{master: {pin: (direction, function)}} for the named masters."""
    cells = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            if match := re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line):
                cell = match.group(1) if match.group(1) in masters else None
                if cell:
                    cells[cell] = {}
                pin = None
            elif cell and (match := re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)):
                pin = match.group(1)
                cells[cell][pin] = ["", ""]
            elif cell and pin and (match := re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)):
                cells[cell][pin][0] = match.group(1)
            elif cell and pin and (match := re.match(r"\s*function\s*:\s*\"(.+)\"", line)):
                cells[cell][pin][1] = match.group(1)
    missing = set(masters) - set(cells)
    if missing:
        sys.exit("spare_map: no Liberty cell for %s" % " ".join(sorted(missing)))
    return cells


def verilog_function(function, pins):
    """A Liberty function as a Verilog expression of the pins' nets."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: pins[m.group(1)], text)


def read_def_places(path):
    places = {}
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if section and (match := re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)):
                places[match.group(1)] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    return places


def read_def_net_cells(path, wanted):
    """{net: [component, ...]} of the named nets, from the DEF's NETS."""
    cells = {}
    section = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current = name if name in wanted else None
                if current:
                    cells[current] = []
                stripped = stripped[2 + len(name):]
            if current:
                if "+ " in stripped:
                    stripped = stripped[:stripped.index("+ ")]
                for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                    if component != "PIN":
                        cells[current].append(component)
                if line.rstrip().endswith(";") or "+ ROUTED" in line:
                    current = None
    return cells


def read_mapped(path):
    """Instances {name: (master, {pin: net})} and aliases {lhs: rhs} of a
    flat netlist from the synthesis tool."""
    text = open(path).read()
    instances = {}
    aliases = {}
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("input", "output", "wire", "endmodule")):
            continue
        if statement.startswith("assign "):
            lhs, rhs = [part.strip() for part in statement[len("assign "):].split("=")]
            aliases[lhs] = rhs
            continue
        match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement)
        if not match:
            sys.exit("spare_map: unread statement in %s: %s" % (path, statement))
        master, name, pins = match.groups()
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)", pins))
        instances[name] = (master, connections)
    return instances, aliases


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--plan", required=True, help="eco_diff.py's plan")
    parser.add_argument("--liberty", required=True, help="slow Liberty of the cells")
    parser.add_argument("--spares", required=True, help="spare table of the spare base")
    parser.add_argument("--def", dest="def_file", required=True, help="spare base's final DEF")
    parser.add_argument("--types", nargs="+", required=True, help="spare masters the synthesis may use")
    parser.add_argument("--flop", required=True, help="spare flop master")
    parser.add_argument("--buffer", default="", help="spare buffer master for long nets")
    parser.add_argument("--buffer-length", type=float, default=120.0, help="half-perimeter (um) above which a net is buffered")
    parser.add_argument("--buffer-reach", type=float, default=60.0, help="farthest spare buffer from the driver (um, x plus y)")
    parser.add_argument("--arrivals", default="", help="arrival and required times (eco_arrivals.tcl)")
    parser.add_argument("--wire-margin", type=float, default=0.5, help="ns kept from each output's required time for wires")
    parser.add_argument("--wire-delay", type=float, default=0.0, help="ns per um from an input to its farthest output")
    parser.add_argument("--synth", required=True, help="synthesis command")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="metal-only plan")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    plan = read_plan(args.plan)
    gates = {n: c for n, c in plan["cells"].items() if c[3] == "gate"}
    registers = {n: c for n, c in plan["cells"].items() if c[3] == "register"}
    if len(plan["cells"]) != len(gates) + len(registers):
        sys.exit("spare_map: the plan has cells that are neither gates nor registers")
    liberty = read_liberty(args.liberty, {c[0] for c in gates.values()})

    # The copied gates as one module: a net that a gate drives is an
    # output where anything but a copied gate reads it.
    gate_pins = {name: {} for name in gates}
    other = []
    for cell, pin, net in plan["connects"]:
        if cell in gates:
            gate_pins[cell][pin] = net
        else:
            other.append((cell, pin, net))
    driven = {}
    read_by_gates = set()
    for name, pins in gate_pins.items():
        master = gates[name][0]
        for pin, net in pins.items():
            if liberty[master][pin][0] == "output":
                driven[net] = name
            else:
                read_by_gates.add(net)
    read_elsewhere = {net for cell, pin, net in other}
    inputs = sorted(read_by_gates - set(driven))
    outputs = sorted(net for net in driven if net in read_elsewhere)
    ident = {}
    for index, net in enumerate(inputs + sorted(set(driven))):
        ident[net] = "n%d" % index
    lines = ["// written by flow/lib/spare_map.py from %s" % args.plan,
             "module eco_cones (%s);" % ", ".join(ident[n] for n in inputs + outputs)]
    lines += ["    input %s;" % ident[n] for n in inputs]
    lines += ["    output %s;" % ident[n] for n in outputs]
    lines += ["    wire %s;" % ident[n] for n in sorted(set(driven) - set(outputs))]
    for name in sorted(gate_pins):
        master = gates[name][0]
        pins = {p: ident[n] for p, n in gate_pins[name].items()}
        for pin, (direction, function) in liberty[master].items():
            if direction == "output":
                lines.append("    assign %s = %s; // %s %s" % (pins[pin], verilog_function(function, pins), master, name))
    lines.append("endmodule")
    cones = os.path.join(args.work, "cones.v")
    with open(cones, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Timing of the cone's ends in the start database (eco_arrivals.tcl):
    # each input's arrival and each output's required time, less a margin
    # for the wires to the spares, on a virtual clock of 10 ns, so that the
    # synthesis maps a late input near the output.
    sdc = os.path.join(args.work, "cones.sdc")
    with open(sdc, "w") as handle:
        handle.write("# written by flow/lib/spare_map.py from %s\n" % (args.arrivals or "no arrival times"))
        handle.write("create_clock -name vclk -period 10\n")
        times = {"arrival": {}, "required": {}}
        if args.arrivals:
            for line in open(args.arrivals):
                if line.startswith("#"):
                    continue
                kind, net, value = line.rstrip("\n").split("\t")
                times[kind][net] = float(value)
        latest_required = min(times["required"].values()) if times["required"] else 10.0
        # Each input also carries the wire to the farthest output that the
        # copied gates take it to, at --wire-delay ns per um (a chain of
        # leaf buffers), so that a late input far from its output is
        # mapped onto the output's own gate.
        def_places = read_def_places(args.def_file)
        reach = {}
        for net in inputs:
            seen = {net}
            queue = [net]
            ends = set()
            while queue:
                current = queue.pop()
                for name, pins in gate_pins.items():
                    master = gates[name][0]
                    if current not in [n for p, n in pins.items() if liberty[master][p][0] != "output"]:
                        continue
                    for p, n in pins.items():
                        if liberty[master][p][0] == "output" and n not in seen:
                            seen.add(n)
                            queue.append(n)
                            if n in outputs:
                                ends.add(n)
            reach[net] = ends
        def end_place(net):
            for cell, pin, n in other:
                if n == net:
                    if cell in registers:
                        return registers[cell][1:3]
                    if cell in def_places:
                        return def_places[cell]
            return None
        def start_place(net):
            readers = [gates[name][1:3] for name, pins in gate_pins.items() if net in pins.values()]
            return (sum(r[0] for r in readers) / len(readers), sum(r[1] for r in readers) / len(readers))
        for net in inputs:
            here = start_place(net)
            far = 0.0
            for end in reach[net]:
                there = end_place(end)
                if there:
                    far = max(far, abs(there[0] - here[0]) + abs(there[1] - here[1]))
            delay = times["arrival"].get(net, 0.0) + args.wire_delay * far
            handle.write("set_input_delay -clock vclk %.3f [get_ports %s] ;# %.0f um to the farthest output\n"
                         % (delay, ident[net], far))
        for net in outputs:
            required = times["required"].get(net, latest_required) - args.wire_margin
            handle.write("set_output_delay -clock vclk %.3f [get_ports %s]\n" % (10.0 - required, ident[net]))

    # Synthesis onto the spare types alone
    all_cells = set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?", open(args.liberty).read(), re.M))
    banned = sorted(all_cells - set(args.types))
    mapped = os.path.join(args.work, "mapped.v")
    command = args.synth.split() + ["--top", "eco_cones", "--lib", args.liberty, "--sdc", sdc, "-o", mapped]
    for cell in banned:
        command += ["--dont-use", cell]
    command.append(cones)
    with open(os.path.join(args.work, "synth.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit("spare_map: synthesis of the cones failed, log in %s/synth.log" % args.work)
    instances, aliases = read_mapped(mapped)
    liberty_all = read_liberty(args.liberty, {m for m, pins in instances.values()})
    back = {v: k for k, v in ident.items()}
    for name, (master, pins) in instances.items():
        if master not in args.types:
            sys.exit("spare_map: the mapped cones use %s (%s), which is no spare type" % (master, name))

    # Nets of the mapped netlist in the design's names: ports keep theirs,
    # inner nets get new ones. An output that the tool joined to another
    # net by an assign is that net.
    def design_net(local):
        local = aliases.get(local, local)
        if local in back:
            return back[local]
        return "eco2_map_" + re.sub(r"\W", "_", local)
    for lhs, rhs in aliases.items():
        if lhs in back and rhs in back and back[lhs] in outputs:
            sys.exit("spare_map: output %s is joined to %s; a buffer would be needed" % (back[lhs], back[rhs]))

    # Places: every net with a known end takes the mean place of it, and
    # each mapped gate the mean of its nets, three rounds.
    places = read_def_places(args.def_file)
    known = {}
    for cell, pin, net in other:
        where = registers[cell][1:3] if cell in registers else places.get(cell)
        if where:
            known.setdefault(net, []).append(where)
    for name, pins in gate_pins.items():
        for pin, net in pins.items():
            if net in inputs:
                known.setdefault(net, []).append(gates[name][1:3])
    net_place = {n: (sum(p[0] for p in ps) / len(ps), sum(p[1] for p in ps) / len(ps)) for n, ps in known.items()}
    gate_place = {}
    for _ in range(3):
        for name, (master, pins) in instances.items():
            ends = [net_place[design_net(n)] for n in pins.values() if design_net(n) in net_place]
            if ends:
                gate_place[name] = (sum(e[0] for e in ends) / len(ends), sum(e[1] for e in ends) / len(ends))
        for name, (master, pins) in instances.items():
            for net in pins.values():
                net = design_net(net)
                if net not in known and name in gate_place:
                    net_place[net] = gate_place[name]
    for name in instances:
        if name not in gate_place:
            sys.exit("spare_map: no place for mapped gate %s" % name)

    # Spares: the nearest free one of each type, gates with the most known
    # ends first
    spares = {}
    with open(args.spares) as handle:
        for line in handle:
            if line.startswith(("#", "name")):
                continue
            name, group, master, x, y = line.split()
            spares.setdefault(master, []).append((name, group, float(x), float(y)))
    used = {}
    report = []

    def take(master, x, y, what):
        free = [s for s in spares.get(master, []) if s[0] not in used]
        if not free:
            sys.exit("spare_map: no free spare %s for %s" % (master, what))
        best = min(free, key=lambda s: abs(s[2] - x) + abs(s[3] - y))
        used[best[0]] = what
        report.append((what, master, best[0], abs(best[2] - x) + abs(best[3] - y)))
        return best[0]

    spare_of = {}
    for name in sorted(registers):
        master, x, y, kind = registers[name]
        spare_of[name] = take(args.flop, x, y, name)
    order = sorted(instances, key=lambda n: (-sum(design_net(v) in known for v in instances[n][1].values()), n))
    for name in order:
        spare_of[name] = take(instances[name][0], *gate_place[name], "mapped " + name)

    # Wire length: the nets that the spares join, each with its fixed
    # pins (start cells from the DEF), and the spares on it. Moves and
    # swaps among spares of one type are kept while they shorten the sum
    # of the nets' half-perimeters.
    spare_place = {}
    spare_group = {}
    for master, entries in spares.items():
        for name, group, x, y in entries:
            spare_place[name] = (x, y)
            spare_group[name] = group
    items = {}
    for name in registers:
        items[name] = args.flop
    for name, (master, pins) in instances.items():
        items[name] = master
    item_nets = {name: set() for name in items}
    fixed = {}
    for cell, pin, net in other:
        if cell in registers:
            item_nets[cell].add(net)
        elif cell in places:
            fixed.setdefault(net, []).append(places[cell])
    for name, (master, pins) in instances.items():
        for net in pins.values():
            item_nets[name].add(design_net(net))
    existing = {n for n in inputs}
    for net, cells in read_def_net_cells(args.def_file, existing).items():
        for cell in cells:
            if cell in places:
                fixed.setdefault(net, []).append(places[cell])
    net_items = {}
    for name, nets in item_nets.items():
        for net in nets:
            net_items.setdefault(net, set()).add(name)

    def hpwl(net):
        points = list(fixed.get(net, [])) + [spare_place[spare_of[i]] for i in net_items[net]]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys))

    def cost_of(names):
        nets = set()
        for name in names:
            nets |= item_nets[name]
        return sum(hpwl(net) for net in nets)

    before = sum(hpwl(net) for net in net_items)
    holder = {spare: name for name, spare in spare_of.items()}
    for _ in range(30):
        improved = False
        for name in sorted(items):
            master = items[name]
            best = None
            for spare, group, x, y in spares[master]:
                if spare == spare_of[name]:
                    continue
                other_name = holder.get(spare)
                touched = [name] + ([other_name] if other_name else [])
                old_cost = cost_of(touched)
                mine = spare_of[name]
                spare_of[name] = spare
                if other_name:
                    spare_of[other_name] = mine
                delta = cost_of(touched) - old_cost
                spare_of[name] = mine
                if other_name:
                    spare_of[other_name] = spare
                if delta < -0.01 and (best is None or delta < best[0]):
                    best = (delta, spare, other_name)
            if best:
                delta, spare, other_name = best
                mine = spare_of[name]
                spare_of[name] = spare
                holder[spare] = name
                if other_name:
                    spare_of[other_name] = mine
                    holder[mine] = other_name
                else:
                    del holder[mine]
                improved = True
        if not improved:
            break
    after = sum(hpwl(net) for net in net_items)
    report = []
    for name in sorted(items, key=lambda n: (n not in registers, n)):
        spare = spare_of[name]
        where = registers[name][1:3] if name in registers else gate_place[name]
        distance = abs(spare_place[spare][0] - where[0]) + abs(spare_place[spare][1] - where[1])
        report.append((name if name in registers else "mapped " + name, items[name], spare, distance))

    # Long nets: a mapped gate (the kit's weakest drive) that drives a net
    # of more than --buffer-length um of half-perimeter drives a free
    # spare leaf buffer beside it instead, and the buffer drives the net.
    # Each spare flop keeps the leaf buffer of its own group for its clock
    # (the ECO script takes the nearest free one), so the long-net buffers
    # come from other groups.
    reserved = set()
    for name in registers:
        group = spare_group[spare_of[name]]
        for spare, spare_group_name, x, y in spares.get(args.buffer, []):
            if spare_group_name == group:
                reserved.add(spare)
    buffers = []
    unbuffered = []
    if args.buffer:
        for name in sorted(instances):
            master, pins = instances[name]
            out_pins = [p for p in pins if liberty_all[master][p][0] == "output"]
            for pin in out_pins:
                net = design_net(pins[pin])
                if net not in net_items or hpwl(net) <= args.buffer_length:
                    continue
                where = spare_place[spare_of[name]]
                # only a buffer beside the driver helps: one farther than
                # --buffer-reach leaves the long wire on the driver
                free = [sp for sp in spares.get(args.buffer, []) if sp[0] not in holder and sp[0] not in reserved
                        and sp[0] not in {b[1] for b in buffers}
                        and abs(sp[2] - where[0]) + abs(sp[3] - where[1]) <= args.buffer_reach]
                if not free:
                    unbuffered.append((name, net, hpwl(net)))
                    continue
                # the buffer that makes the driver's wire, counted ten
                # times (a 1x gate drives it, an 8x buffer the net), and the
                # net's half-perimeter shortest together
                loads = list(fixed.get(net, [])) + [spare_place[spare_of[i]] for i in net_items[net] if i != name]

                def buffered_length(sp):
                    xs = [p[0] for p in loads] + [sp[2]]
                    ys = [p[1] for p in loads] + [sp[3]]
                    return 10 * (abs(sp[2] - where[0]) + abs(sp[3] - where[1])) + (max(xs) - min(xs)) + (max(ys) - min(ys))
                best = min(free, key=buffered_length)
                buffers.append((name, best[0], pin, net, hpwl(net)))

    # The metal-only plan
    new_nets = set(plan["nets"]) - (set(driven) - set(outputs))
    out = ["# Metal-only ECO plan written by flow/lib/spare_map.py from %s (generated; do not edit)" % args.plan,
           "# eco_net NAME; eco_connect CELL PIN NET (a spare's pin leaves its tie net); eco_spare_clock FLOP LIKE; eco_scan FLOP LIKE",
           ""]
    inner = sorted({design_net(n) for m, pins in instances.values() for n in pins.values()} - set(inputs) - set(outputs))
    for net in sorted(new_nets) + inner:
        out.append("eco_net {%s}" % net)
    buffered = {(b[0], b[2]): b for b in buffers}
    for name, spare, pin, net, length in buffers:
        out.append("eco_net {%s_drive}" % net)
    for name in sorted(instances):
        master, pins = instances[name]
        for pin, net in sorted(pins.items()):
            if (name, pin) in buffered:
                out.append("eco_connect {%s} %s {%s_drive}" % (spare_of[name], pin, design_net(net)))
            else:
                out.append("eco_connect {%s} %s {%s}" % (spare_of[name], pin, design_net(net)))
    for name, spare, pin, net, length in buffers:
        out.append("eco_connect {%s} A {%s_drive}" % (spare, net))
        out.append("eco_connect {%s} X {%s}" % (spare, net))
    for cell, pin, net in other:
        out.append("eco_connect {%s} %s {%s}" % (spare_of.get(cell, cell), pin, net))
    for name in sorted(registers):
        out.append("eco_spare_clock {%s} {%s}" % (spare_of[name], plan["clocks"][name]))
        out.append("eco_scan {%s} {%s}" % (spare_of[name], plan["scans"].get(name, "")))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")

    counts = {}
    for master, pins in instances.values():
        counts[master] = counts.get(master, 0) + 1
    with open(args.report, "w") as handle:
        handle.write("ECO cones on spare cells (flow/lib/spare_map.py)\n\n")
        handle.write("%-34s %d\n" % ("gates copied by the plan", len(gates)))
        handle.write("%-34s %d\n" % ("gates after mapping onto spares", len(instances)))
        handle.write("%-34s %d\n" % ("new registers on spare flops", len(registers)))
        handle.write("%-34s %d\n" % ("cone inputs", len(inputs)))
        handle.write("%-34s %d\n" % ("cone outputs", len(outputs)))
        handle.write("%-34s %.0f um\n" % ("half-perimeter, nearest spares", before))
        handle.write("%-34s %.0f um\n" % ("half-perimeter, after swaps", after))
        handle.write("%-34s %d (nets over %.0f um)\n" % ("spare buffers on long nets", len(buffers), args.buffer_length))
        handle.write("\nMapped gates by type\n")
        for master in sorted(counts):
            handle.write("  %-28s %d\n" % (master, counts[master]))
        handle.write("\nSpares used: what, type, spare, distance from the place (um, x plus y)\n")
        for what, master, name, distance in report:
            handle.write("  %-44s %-22s %-24s %7.1f\n" % (what, master, name, distance))
        handle.write("\nSpare buffers: driving gate, buffer, net, half-perimeter (um)\n")
        for name, spare, pin, net, length in buffers:
            handle.write("  %-20s %-24s %-28s %7.1f\n" % ("mapped " + name, spare, net, length))
        handle.write("\nLong nets left to their gate, no free buffer within %.0f um: gate, net, half-perimeter (um)\n"
                     % args.buffer_reach)
        for name, net, length in unbuffered:
            handle.write("  %-20s %-28s %7.1f\n" % ("mapped " + name, net, length))
    print("spare_map: %d plan gates mapped to %d spare gates, %d spare flops, worst distance %.1f um"
          % (len(gates), len(instances), len(registers), max(r[3] for r in report)))


if __name__ == "__main__":
    main()
