# ===========================================================================
# global_route.tcl : global route, repair on global routes, route gate and
# antennas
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
source $::env(FLOW_DIR)/lib/route_gate.tcl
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
# congestion report and map. What the router prints is kept (tee) so that
# the route gate can read the router's own overflow figures (below).
set failed [catch {
    tee -variable grt_text [list global_route -congestion_iterations $grt_rounds -allow_congestion \
        -congestion_report_file $reports/5_1_congestion.rpt -verbose]
} message]
write_db  $results/5_1_grt.odb
write_def $results/5_1_grt.def
if {$failed} {
    error "global route: $message"
}
set overflow [router_overflow $grt_text]
puts "global route: [format_overflow $overflow]"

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
    tee -variable grt_text [list global_route -end_incremental]
    estimate_parasitics -global_routing
    write_timing_report $reports/5_1_grt_repaired_timing.rpt "global route after repair, global-route estimates"
    # The incremental route prints its overflow anew and rewrites the
    # congestion report.
    set overflow [router_overflow $grt_text]
    puts "global route after repair: [format_overflow $overflow]"
    set hold_over [check_hold_cells $hold_cap_limit $hold_slew_limit $reports/5_1_hold_cells.rpt]
    write_db  $results/5_1_grt.odb
    write_def $results/5_1_grt.def
}

# Route gate
# Detailed routing starts only with timing nearly met, setup within the
# share of the period that ROUTE_SLACK_SHARE gives, with every hold cell
# within its limits, and with no gcell edge short of free tracks by the
# router's own count.
# The overflow condition is the router's count of edges whose demand
# exceeds their tracks (GRT-9010, GRT-9038), not the entries of its
# congestion report. Edges over the 5% derate alone still have free
# tracks: the derate is the margin by which placements are judged
# (floorplan document, section 6), not a capacity. R8 routed clean from
# 22,696 edges over its own derates with every edge free; run R13m was
# stopped at one edge one track over the derate, with every edge free
# (run record R14). Every edge over the derate is listed with its place
# and layers in 5_1_overflow_edges.rpt.
write_overflow_edges $reports/5_1_congestion.rpt $reports/5_1_overflow_edges.rpt $overflow
set period      [get_property [lindex [all_clocks] 0] period]
set slack_floor [expr {-$::env(ROUTE_SLACK_SHARE) * $period}]
set setup_slack [worst_slack max]
puts "global route: setup slack $setup_slack ns against a floor of $slack_floor ns"
if {$setup_slack < $slack_floor} {
    error "global route: setup slack $setup_slack ns is under the floor of $slack_floor ns"
}
if {[dict get $overflow short] > 0} {
    error "global route: [dict get $overflow short] gcell edges short of free tracks; no detailed route"
}
if {[info exists hold_over] && $hold_over > 0} {
    error "global route: $hold_over hold cells over their load or slew limit; no detailed route"
}

# Antennas
# Diodes go in on the global routes; the detailed router cures what is left
# with bridges. The database after them is the detailed route's input.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $reports/5_1_antennas.rpt
write_db $results/5_1_antennas.odb
