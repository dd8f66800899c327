#!/usr/bin/env python3
"""rename_spares.py : a layout netlist with its used spare flops named as
the registers that they implement, for the equivalence check

A metal-only ECO keeps every cell's name, so a spare flop that now holds a
register of the patched RTL is still called spare_gNNN_flop0. The
equivalence check pairs registers by name; this writes a copy of the
netlist with each such instance renamed to the target's register name, as
the ECO's mapping report (spare_map.py, "Spares used") gives the pairs.
Nothing else changes. A pair whose spare is not in the netlist, or a
report without pairs, is an error.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
parser.add_argument("--netlist", required=True)
parser.add_argument("--map", required=True, help="eco2_map.rpt")
parser.add_argument("--out", required=True)
args = parser.parse_args()

pairs = {}
section = False
for line in open(args.map):
    if line.startswith("Spares used"):
        section = True
        continue
    if section and not line.strip():
        break
    if section:
        fields = line.split()
        if fields and not fields[0] == "mapped":
            register, master, spare = fields[0], fields[1], fields[2]
            pairs[spare] = register
if not pairs:
    sys.exit("rename_spares: no register on a spare flop in %s" % args.map)

text = open(args.netlist).read()
for spare, register in pairs.items():
    # the register's name as an escaped identifier of the netlist
    escaped = "\\" + register.replace("\\[", "[").replace("\\]", "]") + " "
    text, count = re.subn(r"(\bsg13g2_\w+\s+)%s(\s*\()" % re.escape(spare),
                          lambda match: match.group(1) + escaped + match.group(2), text)
    if count != 1:
        sys.exit("rename_spares: %s found %d times in %s" % (spare, count, args.netlist))
with open(args.out, "w") as out:
    out.write(text)
print("rename_spares: %d spare flops named as their registers in %s" % (len(pairs), args.out))
