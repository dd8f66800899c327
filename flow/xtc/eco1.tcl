# ===========================================================================
# eco1.tcl : ECO 1 (diffusion enable) on release 1.1's routed database
# ===========================================================================

# The plan that eco_diff.py derived from the synthesis of the patched RTL
# is carried out on release 1.1's final database: new nets and cells,
# pins moved, new flops into the scan chains. The new cells go into free
# sites; every cell of release 1.1 keeps its place. The changed nets lose
# their wires and get global routes; detailed routing is the next stage.

# Stage settings
set design  $::env(DESIGN)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set sdc     $::env(FLOW_SDC)
set start   $::env(ECO_START)
set plan    $::env(ECO_PLAN)
file mkdir $reports

source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/backend.tcl
source $::env(FLOW_DIR)/lib/eco_patch.tcl
read_db $start
set ::clock_tree_built 1
read_block_constraints $sdc
set_propagated_clock [all_clocks]
tool_hook setup
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock Metal4-$top_layer
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $grt_derate
}
set_global_routing_layer_adjustment TopMetal1 $grt_derate_topmetal1

set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Release 1.1's cells and places
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
        continue
    }
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco1: [dict size $start_cells] cells of release 1.1 besides fill"

# Global routes of release 1.1, and the residue loop's slack on them
# (global-route estimates), before the change
global_route -start_incremental
estimate_parasitics -global_routing
proc loop_slack {from report} {
    set path [find_timing_paths -from [get_pins $from/CLK] -to [get_pins u_cdiff.left_half_q*/D] -path_delay max]
    if {$path eq {}} {
        error "eco1: no path from $from into left_half_q"
    }
    with_output_to_variable text {
        report_checks -from [get_pins $from/CLK] -to [get_pins u_cdiff.left_half_q*/D] -path_delay max \
            -format full_clock_expanded -fields {cap slew fanout} -digits 3
    }
    set handle [open $report w]
    puts $handle $text
    close $handle
    return [format "%.3f" [get_property $path slack]]
}
set loop_before [loop_slack {u_cdiff.s5_sol$_DFF_PP0_} $reports/6_1_eco1_loop_before.rpt]
puts "eco1: residue loop, s5_sol to left_half_q, before: $loop_before ns"

# The plan
# Fill cells leave the rows so that new cells can take their sites; the
# fill comes back below wherever a gap remains.
remove_fillers
source $plan

# Placement of the new cells
# Every cell of release 1.1 is held FIRM, so that the legalizer moves only
# the new cells to free sites near the places that the plan gives them.
foreach name [dict keys $start_cells] {
    [$block findInst $name] setPlacementStatus FIRM
}
detailed_placement
foreach name [dict keys $start_cells] {
    lassign [dict get $start_cells $name] location orient status
    set inst [$block findInst $name]
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        error "eco1: cell $name of release 1.1 moved"
    }
}
filler_placement $fill_cells
global_connect
check_placement

# Wires of the changed nets
# Each net whose pins changed loses its wires, and the incremental global
# route gives it new routes.
set touched [lsort -unique [dict get $::eco touched]]
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "eco1: [llength $touched] nets routed again"

# Timing on global routes
estimate_parasitics -global_routing
write_timing_report $reports/6_1_eco1_timing.rpt "ECO 1 placed, global-route estimates"
set loop_after [loop_slack {u_cdiff.s5_clear_left$_DFF_PP0_} $reports/6_1_eco1_loop_after.rpt]
puts "eco1: residue loop, s5_clear_left to left_half_q, after: $loop_after ns"

# Record of the change
set handle [open $reports/6_1_eco1.rpt w]
puts $handle "ECO 1 on release 1.1's final database ($start), plan $plan"
puts $handle ""
puts $handle [format "%-34s %s" "cells of release 1.1 (no fill)" [dict size $start_cells]]
puts $handle [format "%-34s %d" "cells added (plan)" [llength [dict get $::eco cells]]]
puts $handle [format "%-34s %d" "nets added" [llength [dict get $::eco nets]]]
puts $handle [format "%-34s %d" "pins moved" [llength [dict get $::eco moved_pins]]]
puts $handle [format "%-34s %d" "nets routed again" [llength $touched]]
puts $handle [format "%-34s %s ns" "loop slack before (s5_sol)" $loop_before]
puts $handle [format "%-34s %s ns" "loop slack after (s5_clear_left)" $loop_after]
puts $handle ""
puts $handle "Cells added, with the place that the plan gave and the legal place"
foreach entry [dict get $::eco cells] {
    lassign $entry name master kind x y
    set inst [$block findInst $name]
    lassign [$inst getLocation] lx ly
    puts $handle [format "  %-36s %-18s %-8s plan (%.1f, %.1f) placed (%.2f, %.2f)" $name $master $kind $x $y \
        [expr {$lx / 1000.0}] [expr {$ly / 1000.0}]]
}
puts $handle ""
puts $handle "Pins moved"
foreach entry [dict get $::eco moved_pins] {
    puts $handle "  [join $entry {  }]"
}
puts $handle ""
puts $handle "New sinks of the clock and scan-enable trees: flop, pin, net, driver, distance (um)"
foreach entry [dict get $::eco sinks] {
    puts $handle "  [join $entry {  }]"
}
puts $handle ""
puts $handle "Scan: flop, chain, after, before, chain length, distance (um)"
foreach entry [dict get $::eco scan] {
    puts $handle "  [join $entry {  }]"
}
close $handle
eco_write_chain_report $reports/6_1_eco1_scan.rpt

write_db  $results/6_1_eco1.odb
write_def $results/6_1_eco1.def
