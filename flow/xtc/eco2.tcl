# ===========================================================================
# eco2.tcl : ECO 2 (CTRL held through an active frame) on the spare base's
#            routed database, in metal and vias only
# ===========================================================================

# The metal-only plan that spare_map.py wrote is carried out on the spare
# base's final database: spare pins leave their tie nets for the cones'
# nets, spare flops get a clock from a spare leaf buffer, a scan enable,
# a reset and a place in a chain, and five flops of release 1.2 take new
# data inputs. No cell is added, removed, moved or resized; the stage
# compares every cell with the start to show it. The changed nets lose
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
source $::env(FLOW_DIR)/lib/eco_spare.tcl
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
set ::spare_prefix spare_

# Every cell of the spare base, fill included, with its master and place
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco2: [dict size $start_cells] cells in the spare base, fill included"

# The plan, then each spare flop's reset within the fan-out limit. The
# spares are dont_touch in the spare base, and release 1.2's repair left
# its cells and nets dont_touch; the plan's pin moves need that lifted,
# and it is set again on every such cell and net afterwards.
set held_insts {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held_nets $net
    }
}
puts "eco2: dont_touch lifted from [llength $held_insts] cells and [llength $held_nets] nets for the plan"
global_route -start_incremental
source $plan
foreach entry [dict get $::eco spare_clocks] {
    eco_spare_reset [lindex $entry 0]
}
foreach inst $held_insts {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}

# No cell added, removed, moved or resized
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "eco2: [llength [$block getInsts]] cells, the spare base has [dict size $start_cells]"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "eco2: cell $name is new"
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "eco2: cell $name changed master or place"
    }
}

# Wires of the changed nets
# A net that lost a pin loses its wires, since they still reach that pin;
# a net that only gained pins keeps its wires, and the router adds the
# new connections to them, so that its other layers stay as they are.
set touched [lsort -unique [dict get $::eco touched]]
set lost {}
foreach entry [dict get $::eco moved_pins] {
    lappend lost [lindex $entry 2]
}
set lost [lsort -unique $lost]
set kept {}
foreach name $touched {
    set net [$block findNet $name]
    if {[lsearch -exact $lost $name] >= 0} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    } elseif {[$net getWire] ne "NULL"} {
        lappend kept $name
    }
}
global_route -end_incremental
puts "eco2: [llength $touched] nets touched, [llength $lost] lost a pin and were routed again, [llength $kept] kept their wires"

# Timing on global routes
estimate_parasitics -global_routing
write_timing_report $reports/6_1_eco2_timing.rpt "ECO 2 on spares, global-route estimates"

# Record of the change
set handle [open $reports/6_1_eco2.rpt w]
puts $handle "ECO 2 on the spare base's final database ($start), plan $plan"
puts $handle ""
puts $handle [format "%-34s %s" "cells (fill included)" [dict size $start_cells]]
puts $handle [format "%-34s %d" "cells added, removed or moved" 0]
puts $handle [format "%-34s %d" "nets added" [llength [dict get $::eco nets]]]
puts $handle [format "%-34s %d" "pins moved" [llength [dict get $::eco moved_pins]]]
puts $handle [format "%-34s %d" "nets touched" [llength $touched]]
puts $handle [format "%-34s %d" "nets that lost a pin, rerouted" [llength $lost]]
puts $handle [format "%-34s %d" "nets that kept their wires" [llength $kept]]
puts $handle ""
puts $handle "Spare flops: flop, spare leaf buffer, clock net above the leaves"
foreach entry [dict get $::eco spare_clocks] {
    puts $handle "  [join $entry {  }]"
}
puts $handle ""
puts $handle "New sinks of the clock, scan-enable and reset trees: flop, pin, net, driver, distance (um)"
foreach entry [dict get $::eco sinks] {
    puts $handle "  [join $entry {  }]"
}
puts $handle ""
puts $handle "Scan: flop, chain, after, before, chain length, distance (um)"
foreach entry [dict get $::eco scan] {
    puts $handle "  [join $entry {  }]"
}
puts $handle ""
puts $handle "Pins moved: cell, pin, from, to"
foreach entry [dict get $::eco moved_pins] {
    puts $handle "  [join $entry {  }]"
}
puts $handle ""
puts $handle "Nets touched: name, wires kept or routed again"
foreach name $touched {
    puts $handle "  $name  [expr {[lsearch -exact $kept $name] >= 0 ? {kept} : {routed again}}]"
}
close $handle
eco_write_chain_report $reports/6_1_eco2_scan.rpt

write_db  $results/6_1_eco2.odb
write_def $results/6_1_eco2.def
