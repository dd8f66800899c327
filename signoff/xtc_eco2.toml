# ===========================================================================
# xtc_eco2.toml : sign-off configuration of release 1.3, functional ECO 2
#                 (CTRL held through an active frame) on the spare base,
#                 in metal and vias only
# ===========================================================================

# The same limits, modes, views, scan and crossing entries as release 1.2's
# configuration (xtc_eco1.toml); the design is the copy that make patches
# with eco/eco1.patch and then eco/eco2.patch, files.synth its synthesis,
# and the layout is the ECO's.

include = ["signoff/xtc.limits.toml", "signoff/xtc_power.toml"]
design  = "eco/design_eco2.json"

# Modes
# Each mode reads the case file for its test inputs, then its timing. The
# flow reads constraints/xtc_func.sdc alone, with scan_en and test_mode free.
[[mode]]
name = "func"
sdc  = ["constraints/xtc_case.sdc", "constraints/xtc_func.sdc"]
vars = { CASE_SCAN_EN = "0", CASE_TEST_MODE = "0" }

[[mode]]
name = "capture"
sdc  = ["constraints/xtc_case.sdc", "constraints/xtc_test.sdc"]
vars = { CASE_SCAN_EN = "0", CASE_TEST_MODE = "1" }

[[mode]]
name = "shift"
sdc  = ["constraints/xtc_case.sdc", "constraints/xtc_test.sdc"]
vars = { CASE_SCAN_EN = "1", CASE_TEST_MODE = "1" }

# Built files
[files]
synth = "build/xtc_eco2/synth.v"
def   = "build/xtc_eco2/6_final.def"
gds   = "build/xtc_eco2/6_final.gds"

# Platform views
# The layout is made with the kit's own technology and cell LEF, whose
# TopMetal1 via rule the power grid uses; the flow platform's copy lacks it.
[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

# Decks
# Over 10,000 cells the release itself leaves the kit's extra rules out.
# A trial run on the first routed layout had not finished them after 40
# minutes, so every run here leaves them out too.
[decks]
extra_rules = false

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps every flop for its scan twin and stitches eight chains after the first global placement; the RTL ties scan_out to 0"

# Scan ports in func
# The func SDC gives the chain ports 45% of the period, as in the test
# modes, so that the flow repairs shift paths; the entry states that budget.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]

# Reset
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is an asynchronous input, asserted at once and released through the two-flop synchronizer u_rst"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture", "shift"]
reason = "in test mode the synchronizer is bypassed: the tester drives rst_n to the registers directly, and it is timed as a port at 45% of the period"

# Frozen layout
# The spare base's final database is the start. The change is in metal
# and vias only: base_layers holds every cell, fill included, in its
# place; ports, pin shapes, pin order, die and core are unchanged. The
# layers that the change leaves untouched are listed: the ECO's own layer
# comparison (flow/lib/eco_layers.py, eco2_layers.rpt) found shapes
# changed on Metal1 to TopMetal1 and Via1 to TopVia1, since nets that
# lost a pin are routed again whole and the router moved some of their
# neighbours; TopMetal2 and TopVia2 carry nothing in either database.
[frozen]
start  = "build/xtc_spare/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal2", "TopVia2"]
reason = "ECO 2 joins spare cells of the spare base by metal and moves, adds or removes no cell"

# ECO goals
# A metal-only change adds and moves no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
