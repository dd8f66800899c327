# ===========================================================================
# timing.tcl : placed timing of one sign-off mode
# ===========================================================================

# Read with the mode's own SDC and its case values on scan_en and
# test_mode, at the setup corner, with wires estimated from placement.
source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl

set stage $::env(STAGE)
set name  $::env(MODE)
set mode  [dict get $modes $name]
read_db $::env(RESULTS)/$stage.odb

# Constraints
set ::env(CASE_SCAN_EN)   [dict get $mode scan_en]
set ::env(CASE_TEST_MODE) [dict get $mode test_mode]
read_block_constraints $constraints_dir/[dict get $mode sdc]
read_sdc $constraints_dir/$case_sdc

# Report
estimate_parasitics -placement
lassign [write_timing $::env(REPORTS)/${stage}_timing_$name.rpt \
             "Timing of $stage in mode $name (scan_en [dict get $mode scan_en], test_mode [dict get $mode test_mode])" \
             $setup_corner 20] wns tns failing
puts "timing: $stage $name WNS $wns TNS $tns, $failing failing endpoints"
