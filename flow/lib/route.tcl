# ===========================================================================
# route.tcl : detailed route and fill, from the global route stage's
# database with its guides and antenna diodes
# ===========================================================================

# Stage settings
set design  $::env(DESIGN)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set sdc     $::env(FLOW_SDC)
file mkdir $reports

# Libraries and global routes
# The database holds the global route's guides, which the detailed router
# follows.
source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/backend.tcl
read_db $results/5_1_antennas.odb
set ::clock_tree_built 1
read_block_constraints $sdc
set_propagated_clock [all_clocks]
tool_hook setup
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock Metal4-$top_layer

# Detailed route
# Each pass's violations go to 5_2_route_drc.rpt-N.rpt, and the log has
# each pass's count by rule and layer. The route watcher (route_watch.py,
# started beside this stage by make) creates ROUTE_STOP_FILE once the
# count has stopped falling toward zero; the router then ends the pass it
# is in and the stage stops below, with the markers of that pass.
set stop_file $::env(ROUTE_STOP_FILE)
file delete -force $stop_file
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $reports/5_2_route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_stop_file     $stop_file \
    -verbose              1
check_antennas -report_file $reports/5_2_antennas.rpt

# Violations left
# Counted from the router's final report, one entry per violation.
set handle [open $reports/5_2_route_drc.rpt]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
puts "detailed route: $violations violations left"
if {$violations > 0 || [file exists $stop_file]} {
    write_db  $results/5_route_stopped.odb
    write_def $results/5_route_stopped.def
    error "detailed route: stopped with $violations violations (markers in $reports/5_2_route_drc.rpt)"
}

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
