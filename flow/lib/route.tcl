# ===========================================================================
# route.tcl : global route, antennas, detailed route and fill
# ===========================================================================

# Stage settings
set design  $::env(DESIGN)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set sdc     $::env(FLOW_SDC)
file mkdir $reports

# Libraries and clock tree
source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/backend.tcl
source $::env(FLOW_DIR)/lib/regions.tcl
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_block_constraints $sdc
set_propagated_clock [all_clocks]
tool_hook setup

# Layers
# Signals stay on Metal2 to TopMetal1; TopMetal2 belongs to the chip's
# grid. The tree's trunks, the clock nets that reach no register, keep to
# Metal4 and up, where the window's read trees leave room: on the crowded
# lower layers they detoured and skewed the tree.
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock Metal4-$top_layer

# Global-route capacity
# Metal2 to Metal5 are derated by 5%, the share of tracks that the routing
# budget holds back (floorplan document, section 6): 15 to 17 tracks to a
# 7.2 um gcell, of which the derate takes one. TopMetal1's 3.28 um pitch
# gives a gcell two tracks, and any derate rounds that down to one, so a
# 5% derate there took 45% of its capacity (run R13b, 113,164 tracks to
# 61,912); it gets none (setup.tcl).
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $grt_derate
}
set_global_routing_layer_adjustment TopMetal1 $grt_derate_topmetal1

# Global route
# The router may take grt_rounds rounds against congestion. A route that
# ends with gcell edges over the derated capacity is written with its
# congestion report and map, and ends the stage: detailed routing starts
# only from a route with no overflow (the route gate, floorplan document,
# section 6), after the repair and timing below have been reported. The
# report lists one entry per gcell edge over capacity.
set failed [catch {
    global_route -congestion_iterations $grt_rounds -allow_congestion \
        -congestion_report_file $reports/5_1_congestion.rpt -verbose
} message]
write_db  $results/5_1_grt.odb
write_def $results/5_1_grt.def
if {$failed} {
    error "global route: $message"
}
proc grt_overflow {report} {
    set handle [open $report]
    set count [regexp -all {violation type:} [read $handle]]
    close $handle
    return $count
}
set overflow [grt_overflow $reports/5_1_congestion.rpt]
puts "global route: $overflow gcell edges over the derated capacity"

# Demand at the floorplan's boundaries, beside the budget that the
# floorplan wrote (floorplan document, section 6)
if {[file exists $results/boundaries.tsv]} {
    write_boundary_demand $results/boundaries.tsv $reports/5_1_boundaries.rpt
}

# Repair on global routes
# Routes that detour round crowded places load their drivers more than the
# placement showed. Slew, load, setup and hold are repaired on the global
# routes where anything fails, and the changed nets are routed again.
estimate_parasitics -global_routing
write_timing_report $reports/5_1_grt_timing.rpt "global route, global-route estimates"
if {[worst_slack max] < 0.0 || [worst_slack min] < 0.0} {
    global_route -start_incremental
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin 0.0
    source $::env(FLOW_DIR)/lib/hold_sinks.tcl
    split_hold_cells $hold_split_span
    hold_cells_to_sinks
    join_fences
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    write_timing_report $reports/5_1_grt_repaired_timing.rpt "global route after repair, global-route estimates"
    # The incremental route rewrites the congestion report.
    set overflow [grt_overflow $reports/5_1_congestion.rpt]
    puts "global route after repair: $overflow gcell edges over the derated capacity"
    set hold_over [check_hold_cells $hold_cap_limit $hold_slew_limit $reports/5_1_hold_cells.rpt]
    write_db  $results/5_1_grt.odb
    write_def $results/5_1_grt.def
}

# Timing gate
# Detailed routing starts only with timing nearly met: setup within the
# share of the period that ROUTE_SLACK_SHARE gives.
set period      [get_property [lindex [all_clocks] 0] period]
set slack_floor [expr {-$::env(ROUTE_SLACK_SHARE) * $period}]
set setup_slack [worst_slack max]
puts "global route: setup slack $setup_slack ns against a floor of $slack_floor ns"
if {$setup_slack < $slack_floor} {
    error "global route: setup slack $setup_slack ns is under the floor of $slack_floor ns"
}
if {$overflow > 0} {
    error "global route: $overflow gcell edges over the capacity at a $grt_derate derate; no detailed route"
}
if {[info exists hold_over] && $hold_over > 0} {
    error "global route: $hold_over hold cells over their load or slew limit; no detailed route"
}

# Antennas
# Diodes go in on the global routes; the detailed router cures what is left
# with bridges.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $reports/5_1_antennas.rpt

# Detailed route
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $reports/5_2_route_drc.rpt \
    -verbose              1
check_antennas -report_file $reports/5_2_antennas.rpt

# Fill
# Plain fill cells only: the kit's decap cells break its rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Routed database
# It is written ahead of the extraction, which drops the router's patches
# from the session.
write_db  $results/5_route.odb
write_def $results/5_route.def

# Routed timing
read_routed_parasitics $results/5_route.spef
write_timing_report $reports/5_route_timing.rpt "detailed route, extracted"
