# ===========================================================================
# xtc_b.toml : sign-off configuration of release 2.0, revision B: release
#              1.3's function laid out afresh on release 1.3's die and pins
# ===========================================================================

# The same limits, modes, views, scan and crossing entries as release 1.3's
# configuration (xtc_eco2.toml). The design is the copy that make patches
# with eco/eco1.patch and then eco/eco2.patch (ECO 2's design file), and
# files.synth its synthesis, which revision B's layout starts from.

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
def   = "build/xtc_b/6_final.def"
gds   = "build/xtc_b/6_final.gds"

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

# Revision B's goals
# Power at the typical corner on the bench workload: 4.7% below release
# 1.3's 78.19 mW (run R20), derived part by part in the floorplan and
# clocking document, section 9 (design review R-3).
[[goal]]
figure = "power_mw"
max = 74.5

# Drop-in: the chip's tree is balanced to release 1.3's insertion delay
# (integration notes: 1.748, 1.134 and 0.779 ns at the slow, typical and
# fast corners). The mean clock arrival in func stays within 0.1 ns of it
# at each corner (design review R-1).
[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"
min = 1.648
max = 1.848

[[goal]]
figure = "clock_arrival_clk_func_typ_1p20V_25C_ns"
min = 1.034
max = 1.234

[[goal]]
figure = "clock_arrival_clk_func_fast_1p32V_m40C_ns"
min = 0.679
max = 0.879
