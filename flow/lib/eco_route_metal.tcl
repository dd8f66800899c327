# ===========================================================================
# eco_route_metal.tcl : detailed route of a metal-only ECO's changed nets
# ===========================================================================

# Reads ECO_INPUT (the ECO database whose changed nets have global routes
# and no wires), writes ECO_OUTPUT.odb and .def, its extraction, a timing
# report and the antenna check. Unlike eco_route.tcl it adds no cell: no
# diode insertion, no decap and no fill (design review M-3). An antenna
# violation stops the stage, to be mended by a layer change or a spare
# diode in the plan.

# Stage settings
set design  $::env(DESIGN)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set sdc     $::env(FLOW_SDC)
set input   $::env(ECO_INPUT)
set output  $::env(ECO_OUTPUT)
set stage   [file tail $output]
file mkdir $reports

source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/backend.tcl
read_db $input
set ::clock_tree_built 1
read_block_constraints $sdc
set_propagated_clock [all_clocks]
tool_hook setup
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock Metal4-$top_layer

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $reports/${stage}_drc.rpt \
    -verbose              1
set handle [open $reports/${stage}_drc.rpt]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
puts "$stage: detailed route left $violations violations"
set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
puts "$stage: antenna check: $antennas nets over the rule"
if {[llength [$block getInsts]] != $cells_before} {
    error "$stage: the router changed the cell count from $cells_before to [llength [$block getInsts]]"
}

write_db  $output.odb
write_def $output.def

# Timing on the extracted layout
read_routed_parasitics $output.spef
write_timing_report $reports/${stage}_timing.rpt "$stage, extracted"
set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
set handle [open $output.status w]
puts $handle [format "%s setup %.3f hold %.3f violations %d antennas %d %s" $stage $setup_slack $hold_slack \
    $violations $antennas [expr {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $violations == 0 && $antennas == 0 ? "met" : "failing"}]]
close $handle
if {$violations > 0 || $antennas > 0} {
    error "$stage: $violations router violations and $antennas antenna violations left"
}
