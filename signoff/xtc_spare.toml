# ===========================================================================
# xtc_spare.toml : sign-off configuration of release 1.3, step 1: the spare
#                  base (spare groups in release 1.2's routed database)
# ===========================================================================

# The same limits, modes, views, scan and crossing entries as release 1.2's
# configuration (xtc_eco1.toml). The function is release 1.2's: the design
# is the copy that make patches with eco/eco1.patch, and files.synth is
# release 1.2's synthesis. The layout is the spare base's.

include = ["signoff/xtc.limits.toml", "signoff/xtc_power.toml"]
design  = "eco/design_eco1.json"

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
synth = "build/xtc_eco1/synth.v"
def   = "build/xtc_spare/6_final.def"
gds   = "build/xtc_spare/6_final.gds"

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
# Release 1.2's final database is the start. Its cells stay where they are,
# and ports, pin shapes, pin order, die and core are unchanged. The clock
# tree is not kept by name, though it gains nothing: the spare flops' clock
# pins are tied. Fill makes way for the spare groups; the frozen check
# leaves fill out of placement, so the fill that the stage removed and put
# back is counted by the stage's own record.
[frozen]
start  = "build/xtc_eco1/6_final.def"
keep   = ["placement", "ports", "pins", "pin_order", "outline"]
reason = "the spare base adds spare groups in free sites of release 1.2's routed database and moves none"

# Goals
# The spare plan is 125 groups, 2,359 cells with their tie cells
# (floorplan and clocking document, section 8.3). At most twice that may
# be added, the router's diodes included. No cell of release 1.2 moves.
[[goal]]
figure = "cells_added"
max = 4718

[[goal]]
figure = "cells_moved"
max = 0
