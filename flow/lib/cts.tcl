# ===========================================================================
# cts.tcl : clock tree, repair after the tree, legalization
# ===========================================================================

# Stage settings
set design  $::env(DESIGN)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set sdc     $::env(FLOW_SDC)
file mkdir $reports

# Libraries and placed design
source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/backend.tcl
source $::env(FLOW_DIR)/lib/regions.tcl
read_db $results/3_place.odb
read_block_constraints $sdc
tool_hook setup

# Tree
source $::env(BLOCK_DIR)/clock.tcl

# Constraints on the built tree
# The port delays count from the mean arrival at the registers, which the
# constraints find only once the tree is built, so they are read again.
set ::clock_tree_built 1
read_block_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair after the tree
# Setup is repaired at every corner, then hold with a small margin, with
# the delay cells that earlier steps were kept from. The macros' inputs
# ask for hold that the extracted layout reads a little worse than the
# estimate, so their clock pins get a larger hold margin, for repair alone:
# a pin's own uncertainty replaces the constraints' 0.050 ns of hold
# uncertainty there. The database keeps the constraints without it.
set hold_uncertainty 0.050
repair_design
repair_timing -setup
unset_dont_use sg13g2_dlygate4sd*
set macro_cells      [get_cells -hierarchical -filter "ref_name =~ $macro_masters"]
set macro_clock_pins [get_pins -of_objects $macro_cells -filter "name == $macro_clock_pin"]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin - $hold_margin}] $macro_clock_pins
repair_timing -hold -hold_margin $hold_margin

# Hold cells at their sinks (hold_sinks.tcl)
# The moves put long wires on the paths' drivers, so design, setup and
# hold repair run again, and their new hold cells move too.
source $::env(FLOW_DIR)/lib/hold_sinks.tcl
split_hold_cells $hold_split_span
hold_cells_to_sinks
join_fences
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
split_hold_cells $hold_split_span
hold_cells_to_sinks
join_fences
detailed_placement
check_placement
estimate_parasitics -placement
check_hold_cells $hold_cap_limit $hold_slew_limit $reports/4_cts_hold_cells.rpt

# Reports
write_timing_report $reports/4_cts_timing.rpt "clock tree stage, placement estimates"
report_clock_skew
report_design_area

# Clock tree database
write_db  $results/4_cts.odb
write_def $results/4_cts.def
