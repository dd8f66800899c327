# ===========================================================================
# xtc.toml : sign-off configuration of the block
# ===========================================================================

include = ["signoff/xtc.limits.toml", "signoff/xtc_power.toml"]
design  = "design.json"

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
synth = "build/xtc/synth.v"
def   = "build/xtc/6_final.def"
gds   = "build/xtc/6_final.gds"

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
