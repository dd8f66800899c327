#!/usr/bin/env python3
"""eco_diff.py : derive a functional ECO from the resynthesized netlist

Compares the routed block's netlist (the start) with the synthesis of the
patched RTL (the target), register by register, and writes the change as a
Tcl plan that the ECO script carries out on the routed database.

Method (random signatures, eco_netlist.py; proofs come later from the
equivalence check of the ECO's final netlist):

1. Registers that the target adds, and registers that the start lacks.
2. Copies. A new register whose next state, with every new register at its
   reset value, equals an existing register's is a copy of it that the
   patched RTL uses in some of its places (a separate clear select, say).
   The start's loads of that register (and of its buffered copies) move to
   the new register where everything that they reach, in the start, is
   reached from the new register alone in the target; a load that reaches
   both stops the derivation.
3. Cones. Every register whose next state still differs, and every new
   register, gets the target's logic cone of its data input, cut wherever
   a net of the start computes the same function: only the gates above the
   cut are copied. Buffers of the target are not copied.
4. Check. The start with the plan applied is simulated again; every
   register's next state, reset and every output must equal the target's.

The plan names each new cell with a target location: the centre of the
placed cells that it connects to. Clock, reset and scan-enable pins of new
flops take the nets of the nearest flop on the same clock.
"""

import argparse
import math
import re
import sys

import eco_netlist as en

# Signatures with fewer ones or zeros than this are not matched (0 keeps
# every signature, as release 1.2's plan was derived; --min-ones sets it).
MIN_ONES = 0


def _well_drawn(value):
    ones = bin(value).count("1")
    return min(ones, en.WIDTH - ones) >= MIN_ONES


# The kit's Liberty allows a fan-out of 8; a start net that has 8 loads
# takes a new one only if no other copy of it has room.
MAX_FANOUT = 8


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--start", required=True, help="routed netlist (Verilog)")
    parser.add_argument("--start-def", required=True, help="routed DEF, for cell locations")
    parser.add_argument("--target", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-twin", nargs="+", default=[], metavar="PLAIN=SCAN",
                        help="scan flop that replaces each plain flop in the layout")
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE",
                        help="input ports held in functional mode (scan enable, test mode)")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--patterns", choices=["uniform", "biased"], default="uniform",
                        help="random patterns of the signatures (eco_netlist.py)")
    parser.add_argument("--min-ones", type=int, default=0,
                        help="least ones and zeros of a signature that a cut may match")
    parser.add_argument("--plan", required=True, help="Tcl plan for the ECO script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    en.PATTERNS = args.patterns
    global MIN_ONES
    MIN_ONES = args.min_ones

    cells = en.read_liberty(args.liberty)
    start = en.Netlist(args.start, cells)
    target = en.Netlist(args.target, cells)
    places = read_places(args.start_def)
    twins = dict(item.split("=") for item in args.scan_twin)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = en.MASK if value == "1" else 0

    eco = Derivation(start, target, places, twins, held, args.prefix)
    eco.run()
    eco.write_plan(args.plan)
    eco.write_report(args.report)
    if eco.errors:
        for error in eco.errors:
            print("eco_diff: " + error, file=sys.stderr)
        sys.exit(1)
    print("eco_diff: %d registers added, %d rewired by copy, %d cones, %d cells to add, check %s"
          % (len(eco.new_registers), len(eco.moves), len(eco.cones), len(eco.new_cells),
             "passed" if eco.check_passed else "FAILED"))


def read_places(path):
    """Cell locations (um) and sizes from a DEF's COMPONENTS."""
    places = {}
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


class Derivation:

    def __init__(self, start, target, places, twins, held, prefix):
        self.start = start
        self.target = target
        self.places = places
        self.twins = twins
        self.held = held
        self.prefix = prefix
        self.errors = []
        self.moves = []            # (instance, pin, old net, new net)
        self.cones = []            # (register, pin, new net, cells copied)
        self.new_registers = []
        self.new_cells = {}        # name -> (master, {pin: net}, kind)
        self.new_nets = []
        self.realized = {}
        self.anchor = {}
        self.counter = 0
        self.check_passed = False
        self.added_loads = {}
        self.check_lines = []
        self.dead = []

    # ------------------------------------------------------------------
    def run(self):
        start_regs = self.start.registers()
        target_regs = self.target.registers()
        self.new_registers = sorted(set(target_regs) - set(start_regs))
        self.lost_registers = sorted(set(start_regs) - set(target_regs))
        if self.lost_registers:
            self.errors.append("registers of the start missing in the target: %s" % " ".join(self.lost_registers[:10]))

        fixed = dict(self.held)
        self.sim_start = en.Simulator(self.start, fixed)
        self.sim_target = en.Simulator(self.target, fixed)
        self._reindex(self.sim_start)

        self._find_copies(start_regs, target_regs)
        self._apply_moves()
        # The new registers enter the start as bare flops, so that their
        # outputs are leaves of the same names as in the target.
        for name in self.new_registers:
            master = self.twins.get(self.target.instances[name].master, self.target.instances[name].master)
            self.new_cells[name] = (master, {"Q": self._new_register_q(name)}, "register")
        self._resimulate()
        self._copy_cones(start_regs, target_regs)
        self._place_new_cells()
        self._check(target_regs)
        self._sweep_dead()

    def _reindex(self, simulator):
        """Signature -> nets of the start that compute it.

        A net whose signature has fewer than MIN_ONES ones or zeros is left
        out: on so few patterns a different function can share it, so the
        cone is copied on below such a net instead of being cut there."""
        self.index = {}
        nets = set(self.start.driver) | set(self.start.inputs)
        for net in sorted(nets):
            value = simulator.value(net)
            if not _well_drawn(value):
                continue
            self.index.setdefault(value, []).append(net)

    # ------------------------------------------------------------------
    # 2. Copies of existing registers
    def _find_copies(self, start_regs, target_regs):
        reset_fixed = dict(self.held)
        for name in self.new_registers:
            reset_fixed["reg:" + name] = 0          # every flop here resets Q to 0
        sim_reset = en.Simulator(self.target, reset_fixed)
        start_d = {}
        for name, instance in start_regs.items():
            start_d.setdefault(self.sim_start.value(instance.pins["D"]), []).append(name)
        self.copies = {}
        for name in self.new_registers:
            value = sim_reset.value(target_regs[name].pins["D"])
            twins = start_d.get(value, []) if _well_drawn(value) else []
            if len(twins) == 1:
                self.copies[name] = twins[0]

    def _apply_moves(self):
        for new, old in sorted(self.copies.items()):
            reach_new = self._reach(self.target, self._q_nets(self.target, new))
            reach_old = self._reach(self.target, self._q_nets(self.target, old))
            # The start's copies of the old register's output (its Q net and
            # the buffer and inverter-pair copies that repair made), in order
            # from the register outward. Once a load moves, the copies behind
            # it follow it and are not looked at again.
            old_value = self.sim_start.value(self._q_nets(self.start, old)[0])
            klass = set(self.index.get(old_value, []))
            order = self._fanout_order(self._q_nets(self.start, old))
            ordered = [net for net in order if net in klass] + sorted(klass - set(order))
            covered = set()
            q_net = self._new_register_q(new)
            for net in ordered:
                if net in covered:
                    continue
                for instance, pin in list(self.start.loads.get(net, [])):
                    if pin in ("SCD", "SCE"):
                        continue            # the scan chain stays as stitched
                    inst = self.start.instances[instance]
                    outputs = [n for p, n in inst.pins.items() if self.start.is_output(inst, p)]
                    reach = self._reach_from_pin(self.start, instance, pin)
                    if not reach:
                        continue
                    if reach <= reach_new and not (reach & reach_old):
                        copy = self._copy_path(net, q_net, self._q_nets(self.start, old))
                        self.moves.append((instance, pin, net, copy))
                        covered |= set(self._fanout_order(outputs))
                    elif reach <= reach_old and not (reach & reach_new):
                        continue
                    elif re.match(r"sg13g2_(buf|inv|dlygate)", inst.master):
                        continue            # its loads are looked at behind it
                    else:
                        self.errors.append("load %s/%s of %s reaches both %s and its copy %s"
                                           % (instance, pin, net, old, new))
            self.anchor[q_net] = self._centre([self.places.get(m[0]) for m in self.moves if m[3] == q_net])
        for instance, pin, old, new in self.moves:
            self._connect_start(instance, pin, new)

    def _copy_path(self, net, q_net, old_q_nets):
        """The new register's counterpart of a copy of the old register's output.

        A load that moves from a net behind buffers or inverters of the old
        register gets the same buffers and inverters behind the new one, at
        the same places, so that it sees the drive that it had.
        """
        if net in old_q_nets:
            return q_net
        key = ("path", net, q_net)
        if key in self.realized:
            return self.realized[key]
        driver = self.start.driver.get(net)
        inst = self.start.instances[driver[0]] if driver else None
        if inst is None or not re.match(r"sg13g2_(buf|inv|dlygate)", inst.master):
            self.errors.append("net %s is no buffered copy of the old register" % net)
            return q_net
        cell = self.start.cells[inst.master]
        upstream = self._copy_path(inst.pins[cell.inputs[0]], q_net, old_q_nets)
        output = self._net_name()
        self.new_nets.append(output)
        name = self._cell_name()
        self.new_cells[name] = (inst.master, {cell.inputs[0]: upstream, driver[1]: output}, "gate")
        self.anchor[name] = self.places.get(inst.name)
        self.realized[key] = output
        return output

    def _fanout_order(self, nets):
        """Nets reached from nets through buffers and inverters, nearest first."""
        order = []
        queue = list(nets)
        seen = set()
        while queue:
            net = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            order.append(net)
            for instance, pin in self.start.loads.get(net, []):
                inst = self.start.instances[instance]
                if re.match(r"sg13g2_(buf|inv|dlygate)", inst.master):
                    queue.extend(n for p, n in inst.pins.items() if self.start.is_output(inst, p))
        return order

    def _q_nets(self, netlist, register):
        instance = netlist.instances[register]
        return [instance.pins[pin] for pin in ("Q", "Q_N") if pin in instance.pins]

    def _reach(self, netlist, nets):
        """Register pins, macro pins and output ports that the nets reach."""
        reached = set()
        seen = set()
        stack = list(nets)
        outputs = set(netlist.outputs)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                reached.add(("port", net))
            for instance, pin in netlist.loads.get(net, []):
                reached |= self._reach_from_pin(netlist, instance, pin, stack)
        return reached

    def _reach_from_pin(self, netlist, instance_name, pin, stack=None):
        instance = netlist.instances[instance_name]
        cell = netlist.cells[instance.master]
        if cell.sequential:
            if pin in ("SCD", "SCE"):
                return set()
            return {(instance_name, pin)}
        outputs = [net for p, net in instance.pins.items() if netlist.is_output(instance, p)]
        if stack is not None:
            stack.extend(outputs)
            return set()
        return self._reach(netlist, outputs)

    def _new_register_q(self, register):
        """The net that the new register's Q drives in the layout."""
        key = ("register", register)
        if key not in self.realized:
            target_q = self.target.instances[register].pins["Q"]
            name = target_q if (not target_q.startswith("_") and target_q not in self.start.driver) else self._net_name()
            self.realized[key] = name
            self.new_nets.append(name)
        return self.realized[key]

    def _connect_start(self, instance, pin, net):
        """Change the start netlist in memory, so that the check sees it."""
        self.start.instances[instance].pins[pin] = net

    # ------------------------------------------------------------------
    # 3. Cones
    def _copy_cones(self, start_regs, target_regs):
        for name in self.new_registers:
            q_net = self._new_register_q(name)
            target = target_regs[name]
            master = self.twins.get(target.master, target.master)
            pins = {}
            anchor = self.anchor.get(q_net) or self._cone_anchor(target.pins["D"])
            for pin, net in sorted(target.pins.items()):
                if pin in ("Q", "Q_N"):
                    if pin == "Q":
                        pins[pin] = q_net
                    continue
                if pin == "CLK":
                    continue            # the clock tree's nearest leaf (below)
                pins[pin] = self.realize(net, anchor)
            self.new_cells[name] = (master, pins, "register")
            self.anchor[name] = anchor
            self.cones.append((name, "D", pins["D"], self._cells_in_cone(pins["D"])))

        self._resimulate()
        for name, target in sorted(target_regs.items()):
            if name not in start_regs:
                continue
            start = start_regs[name]
            for pin in ("D", "RESET_B"):
                if pin not in target.pins:
                    continue
                if self.sim_target.value(target.pins[pin]) == self.sim_check.value(start.pins[pin]):
                    continue
                anchor = self.places.get(name)
                net = self.realize(target.pins[pin], anchor)
                self.moves.append((name, pin, start.pins[pin], net))
                self._connect_start(name, pin, net)
                self.cones.append((name, pin, net, self._cells_in_cone(net)))

        # clock and scan enable of new flops: the nearest flop on the same clock
        for name in self.new_registers:
            master, pins, kind = self.new_cells[name]
            clock = self.target.instances[name].pins["CLK"]
            same_clock = [r for r, i in self.target.registers().items()
                          if i.pins.get("CLK") == clock and r in start_regs]
            nearest = self._nearest(self.anchor[name], same_clock)
            if nearest is None:
                self.errors.append("no flop of the start on the clock of %s" % name)
                continue
            # CLK and SCE are left to eco_clock in the layout, which picks
            # the nearest leaves of this clock's tree and of the scan-enable
            # tree that have room for a load.
            self.new_cells[name] = (master, pins, "register")
            self.clock_like = getattr(self, "clock_like", {})
            self.clock_like[name] = nearest

    def _cells_in_cone(self, net):
        cone = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, (master, pins, kind) in self.new_cells.items():
                if kind == "gate" and pins.get(self._output_pin(master)) == current:
                    cone.append(name)
                    stack.extend(net for pin, net in pins.items() if pin != self._output_pin(master))
        return cone

    def _output_pin(self, master):
        return list(self.start.cells[master].outputs)[0]

    def _cone_anchor(self, net):
        """Centre of the placed drivers of the start nets under a target net."""
        points = []
        stack = [net]
        seen = set()
        while stack and len(seen) < 2000:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            value = self.sim_target.value(current)
            if value in self.index:
                driver = self.start.driver.get(self.index[value][0])
                if driver:
                    points.append(self.places.get(driver[0]))
                continue
            driver = self.target.driver.get(current)
            if driver:
                instance = self.target.instances[driver[0]]
                cell = self.target.cells[instance.master]
                if not cell.sequential:
                    stack.extend(instance.pins[p] for p in cell.inputs if p in instance.pins)
        return self._centre(points)

    def realize(self, net, anchor):
        """A net of the layout that computes the target net's function."""
        if net in ("CONST0", "CONST1"):
            return self._constant(net, anchor)
        if net in self.realized:
            return self.realized[net]
        driver = self.target.driver.get(net)
        if driver and driver[0] in self.new_registers:
            return self._new_register_q(driver[0])
        value = self.sim_target.value(net)
        candidates = self.index.get(value)
        if candidates:
            return self._nearest_net(anchor, candidates)
        if driver is None:
            self.errors.append("target net %s has no driver and no match" % net)
            return net
        instance = self.target.instances[driver[0]]
        cell = self.target.cells[instance.master]
        if cell.sequential:
            self.errors.append("target net %s is a register output with no match in the start" % net)
            return net
        if cell.is_buffer():
            result = self.realize(instance.pins[cell.inputs[0]], anchor)
            self.realized[net] = result
            return result
        pins = {}
        for pin in cell.inputs:
            pins[pin] = self.realize(instance.pins.get(pin, "CONST0"), anchor)
        output = self._net_name()
        self.new_nets.append(output)
        pins[driver[1]] = output
        name = self._cell_name()
        self.new_cells[name] = (instance.master, pins, "gate")
        self.anchor[name] = anchor
        self.realized[net] = output
        return output

    def _constant(self, net, anchor):
        tie = "L_LO" if net == "CONST0" else "L_HI"
        nets = [n for n, (i, p) in self.start.driver.items() if p == tie]
        if not nets:
            self.errors.append("no tie cell for %s" % net)
            return net
        return self._nearest_net(anchor, nets)

    def _nearest_net(self, anchor, nets):
        """Of the start nets that compute one function, the earliest copy.

        Repair strings buffers along a net with many loads; a new load on
        the far end of such a string waits for all of them. The net with
        the fewest buffers and inverters between it and its source is taken,
        the nearest of those where several are equal.
        """
        def rank(net):
            driver = self.start.driver.get(net)
            place = self.places.get(driver[0]) if driver else None
            distance = math.inf
            if place is not None and anchor is not None:
                distance = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
            return (self._fanout(net) >= MAX_FANOUT, self._buffer_depth(net), distance, net)
        chosen = min(nets, key=rank)
        self.added_loads[chosen] = self.added_loads.get(chosen, 0) + 1
        return chosen

    def _fanout(self, net):
        """Loads of a start net, with those that the plan has added."""
        return len(self.start.loads.get(net, [])) + self.added_loads.get(net, 0)

    def _buffer_depth(self, net):
        depth = 0
        while depth < 100:
            driver = self.start.driver.get(net)
            if not driver:
                return depth
            inst = self.start.instances[driver[0]]
            if not re.match(r"sg13g2_(buf|inv|dlygate)", inst.master):
                return depth
            cell = self.start.cells[inst.master]
            net = inst.pins.get(cell.inputs[0])
            depth += 1
        return depth

    def _nearest(self, anchor, names):
        best = None
        for name in sorted(names):
            place = self.places.get(name)
            if place is None:
                continue
            d = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1]) if anchor else 0
            if best is None or d < best[0]:
                best = (d, name)
        return best[1] if best else None

    def _centre(self, points):
        points = [p for p in points if p]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def _net_name(self):
        self.counter += 1
        return "%snet_%d" % (self.prefix, self.counter)

    def _cell_name(self):
        self.counter += 1
        return "%scell_%d" % (self.prefix, self.counter)

    # ------------------------------------------------------------------
    # New cells into the start netlist, for the check
    def _resimulate(self):
        for name, (master, pins, kind) in self.new_cells.items():
            instance = en.Instance(name, master)
            instance.pins = dict(pins)
            self.start.instances[name] = instance
        self.start._index()
        self.sim_check = en.Simulator(self.start, dict(self.held))
        self._reindex(self.sim_check)

    def _place_new_cells(self):
        """Each new cell at the centre of the placed cells that it joins."""
        self._resimulate()
        for rounds in range(3):
            for name, (master, pins, kind) in self.new_cells.items():
                points = []
                for pin, net in pins.items():
                    ends = list(self.start.loads.get(net, []))
                    if net in self.start.driver:
                        ends.append(self.start.driver[net])
                    for other, other_pin in ends:
                        if other == name:
                            continue
                        if pin == "CLK" or other_pin in ("CLK", "SCE") or pin == "SCE" or pin == "RESET_B":
                            continue
                        points.append(self.places.get(other) or self.anchor.get(other))
                centre = self._centre(points) or self.anchor.get(name)
                if centre:
                    self.anchor[name] = centre

    # ------------------------------------------------------------------
    # 4. Check
    def _check(self, target_regs):
        self._resimulate()
        start_regs = self.start.registers()
        failures = 0
        for name, target in sorted(target_regs.items()):
            instance = start_regs.get(name) or self.start.instances.get(name)
            if instance is None:
                self.check_lines.append("missing register %s" % name)
                failures += 1
                continue
            for pin in ("D", "RESET_B"):
                if pin not in target.pins:
                    continue
                if self.sim_target.value(target.pins[pin]) != self.sim_check.value(instance.pins[pin]):
                    self.check_lines.append("differs: %s/%s" % (name, pin))
                    failures += 1
        for port in self.target.outputs:
            if port.startswith("scan_out"):
                continue            # stitched in the layout, tied in the RTL
            if self.sim_target.value(port) != self.sim_check.value(port):
                self.check_lines.append("differs: output %s" % port)
                failures += 1
        self.check_passed = failures == 0
        if failures:
            self.errors.append("%d registers or outputs differ after the plan" % failures)

    def _sweep_dead(self):
        """Cells of the start whose outputs no longer reach anything."""
        loads = {}
        for instance in self.start.instances.values():
            cell = self.start.cells[instance.master]
            for pin, net in instance.pins.items():
                if not self.start.is_output(instance, pin):
                    loads.setdefault(net, set()).add(instance.name)
        outputs = set(self.start.outputs)
        dead = set()
        changed = True
        while changed:
            changed = False
            for instance in self.start.instances.values():
                if instance.name in dead or instance.name in self.new_cells:
                    continue
                cell = self.start.cells[instance.master]
                if cell.sequential or not cell.outputs:
                    continue
                nets = [net for pin, net in instance.pins.items() if self.start.is_output(instance, pin)]
                if any(net in outputs or (loads.get(net, set()) - dead) for net in nets):
                    continue
                if not nets:
                    continue
                dead.add(instance.name)
                changed = True
        self.dead = sorted(dead)

    # ------------------------------------------------------------------
    def write_plan(self, path):
        with open(path, "w") as handle:
            handle.write("# ECO plan written by flow/lib/eco_diff.py (generated; do not edit)\n")
            handle.write("# eco_net NAME; eco_cell NAME MASTER X Y; eco_connect CELL PIN NET\n\n")
            for net in self.new_nets:
                handle.write("eco_net %s\n" % tcl(net))
            for name, (master, pins, kind) in sorted(self.new_cells.items()):
                x, y = self.anchor.get(name) or (0.0, 0.0)
                handle.write("eco_cell %s %s %.2f %.2f %s\n" % (tcl(name), master, x, y, kind))
            for name, (master, pins, kind) in sorted(self.new_cells.items()):
                for pin, net in sorted(pins.items()):
                    handle.write("eco_connect %s %s %s\n" % (tcl(name), pin, tcl(net)))
            for instance, pin, old, new in self.moves:
                handle.write("eco_connect %s %s %s\n" % (tcl(instance), pin, tcl(new)))
            for name in self.new_registers:
                handle.write("eco_clock %s %s\n" % (tcl(name), tcl(self.clock_like.get(name, ""))))
            for name in self.new_registers:
                handle.write("eco_scan %s %s\n" % (tcl(name), tcl(self.clock_like.get(name, ""))))

    def write_report(self, path):
        gates = [n for n, c in self.new_cells.items() if c[2] == "gate"]
        with open(path, "w") as handle:
            handle.write("ECO derivation (flow/lib/eco_diff.py)\n\n")
            handle.write("registers added       %d\n" % len(self.new_registers))
            handle.write("registers lost        %d\n" % len(self.lost_registers))
            handle.write("loads moved to copies %d\n" % len([m for m in self.moves if m[0] not in dict((c[0], 1) for c in self.cones)]))
            handle.write("cones copied          %d\n" % len(self.cones))
            handle.write("gates copied          %d\n" % len(gates))
            handle.write("cells to add          %d (estimate: registers and gates)\n" % len(self.new_cells))
            handle.write("start cells left dead %d\n" % len(self.dead))
            handle.write("check                 %s\n\n" % ("passed" if self.check_passed else "FAILED"))
            handle.write("New registers (copy of, under reset values of the new registers)\n")
            for name in self.new_registers:
                handle.write("  %-50s %s  clock as %s\n" % (name, self.copies.get(name, "-"), getattr(self, "clock_like", {}).get(name, "-")))
            handle.write("\nPin moves and new data inputs\n")
            for instance, pin, old, new in self.moves:
                handle.write("  %-50s %-8s %-40s -> %s\n" % (instance, pin, old, new))
            handle.write("\nCones copied from the target\n")
            for register, pin, net, cone in self.cones:
                handle.write("  %-50s %-8s %3d gates  %s\n" % (register, pin, len(cone), net))
            handle.write("\nCells to add\n")
            for name, (master, pins, kind) in sorted(self.new_cells.items()):
                x, y = self.anchor.get(name) or (0.0, 0.0)
                handle.write("  %-20s %-20s %-8s (%.1f, %.1f)\n" % (name, master, kind, x, y))
            handle.write("\nStart cells left dead\n")
            for name in self.dead:
                handle.write("  %s %s\n" % (name, self.start.instances[name].master))
            if self.check_lines:
                handle.write("\nCheck\n")
                for line in self.check_lines:
                    handle.write("  %s\n" % line)


def tcl(text):
    """A name as one Tcl word."""
    return "{%s}" % text


if __name__ == "__main__":
    main()
