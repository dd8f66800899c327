# ===========================================================================
# eco.tcl : repair of the last violations on the routed block
# ===========================================================================

# Stage settings
set design  $::env(DESIGN)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set sdc     $::env(FLOW_SDC)
file mkdir $reports

# Round
# A round reads the routed database and the extraction that its stage
# wrote; a new extraction here would drop the router's patches from the
# session. The make file runs rounds until timing is met or ECO_ROUNDS
# have run, the first from the route stage, the next from the last round.
set round    $::env(ECO_ROUND)
set database [expr {$round == 1 ? "$results/5_route.odb" : "$results/5_2_eco.odb"}]
set spef     [expr {$round == 1 ? "$results/5_route.spef" : "$results/5_2_eco.spef"}]

# Routed design
source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/backend.tcl
source $::env(FLOW_DIR)/lib/regions.tcl
read_db $database
set ::clock_tree_built 1
read_block_constraints $sdc
set_propagated_clock [all_clocks]
tool_hook setup
# The stage's extraction, one copy a corner with sign-off's capacitance
# scale (backend.tcl, read_routed_parasitics).
foreach corner $corners {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
}
write_timing_report $reports/5_2_eco_before_$round.rpt "ECO round $round, before the repair, extracted"

# Cells before the repair
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Port buffers
# Repair in the earlier stages took out 26 of the port buffers that
# placement put in (R7, sign-off electrical, port_buffers). Every open port
# gets its buffer back here, kept from repair, before this round's repair
# times the paths through it.
# It runs inside the incremental global route of the repair below.
source $::env(FLOW_DIR)/lib/edit.tcl
source $::env(FLOW_DIR)/lib/ports.tcl
proc restore_port_buffers {cell} {
    buffer_open_ports $cell
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
            continue
        }
        set cell_inst [[lindex [$net getITerms] 0] getInst]
        if {[is_buffer $cell_inst]} {
            set_dont_touch [$cell_inst getName]
        }
    }
}

# Repair
# The flow now extracts as sign-off does: the same rules and via values,
# capacitance scaled 1.12 at slow and 0.88 at fast. Up to R4 it read
# nominal capacitance at both corners, and its setup slack was 0.28 ns
# and its hold slack 0.08 ns better than sign-off's (runs/r05_rc_correlation.rst).
# What remains is the router's own change of the repaired nets, so the
# margins are small: 0.05 ns of setup (0.8% of the period) and 0.02 ns of
# hold, to be held against the residual that each run records. The slew
# margin keeps the line-buffer data pins under their limit.
# Fillers make way for the new and resized cells and come back at the end.
set setup_margin 0.050
set slew_margin  25
remove_fillers
global_route -start_incremental
restore_port_buffers $port_buffer
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
if {[worst_slack max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
if {[worst_slack min] < 0.0} {
    repair_timing -hold -hold_margin 0.020
}
# Hold cells at their sinks (hold_sinks.tcl), as after the tree
source $::env(FLOW_DIR)/lib/hold_sinks.tcl
split_hold_cells $hold_split_span
hold_cells_to_sinks
join_fences
detailed_placement

# Wires of the changed nets
# Every net whose pins changed or moved loses its wires, so that the router
# routes it again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $touched] nets routed again"

# Route and fill
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $reports/5_3_eco_drc.rpt \
    -verbose              1

# Violations left
# Counted from the router's report, one entry a violation, as the route
# stage counts them (route.tcl). Any violation stops the round and so the
# stage; flow-status counts the same report of the last round.
set handle [open $reports/5_3_eco_drc.rpt]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
puts "eco: detailed route left $violations violations"
if {$violations > 0} {
    write_db  $results/5_2_eco_stopped.odb
    write_def $results/5_2_eco_stopped.def
    error "eco round $round: detailed route left $violations violations (markers in $reports/5_3_eco_drc.rpt)"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Repaired database
# It is written ahead of the extraction, which drops the router's patches.
write_db  $results/5_2_eco.odb
write_def $results/5_2_eco.def

# Timing after the repair
# The round's verdict goes to a file that the make file reads.
read_routed_parasitics $results/5_2_eco.spef
write_timing_report $reports/5_2_eco_after_$round.rpt "ECO round $round, after the repair, extracted"
check_hold_cells $hold_cap_limit $hold_slew_limit $reports/5_2_eco_hold_cells_$round.rpt
set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
set handle [open $results/5_2_eco.status w]
puts $handle [format "round %d setup %.3f hold %.3f %s" $round $setup_slack $hold_slack \
    [expr {$setup_slack >= 0.0 && $hold_slack >= 0.0 ? "met" : "failing"}]]
close $handle
