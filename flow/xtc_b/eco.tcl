# ===========================================================================
# eco.tcl : repair of the last violations on the routed block, then power
#           recovery, revision B
# ===========================================================================

# Release 1.1's routed repair (flow/xtc/eco.tcl), with power recovery after
# the last timing repair of the round: cells on paths with slack to spare
# are sized down until the setup slack left is recover_margin, and hold is
# repaired after it (floorplan and clocking document, section 9). The
# round's own extraction judges both.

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
set timing_met_at_start [expr {[worst_slack max] >= 0.0 && [worst_slack min] >= 0.0}]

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

# Slew at load pins of long routes
# repair_design sizes drivers; a routed net whose far load still breaks
# its slew limit is left as it is (RSZ-9430). In run R25 the first
# round's incremental global route moved the net of two coefficient
# memories' A_REN pins round the macros (1,056 um before, 2,122 um
# after), and A_REN of u_mac.u_coef2 read 1.39 ns against the memory's
# 0.595 ns after the round that met timing. Once a round starts
# with setup and hold met, each load pin over its limit gets a buffer of
# its own beside it, so that the long route ends at a cell's input (limit
# 2.5 ns) and the memory pin sees a short one. Earlier rounds leave it to
# the timing repair, whose changes move these nets again. The round's
# verdict counts the misses from the timer itself, so a pin that this
# list fails to read leaves the round failing.
proc slew_violating_loads {} {
    # Input pins over their slew limit, from the timer's violator list
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set loads {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [get_property $pin direction] eq "input"} {
            lappend loads $name
        }
    }
    return [lsort -unique $loads]
}
proc buffer_slew_loads {cell} {
    set block [ord::get_db_block]
    foreach name [slew_violating_loads] {
        set split [string last "/" $name]
        set inst  [$block findInst [string range $name 0 [expr {$split - 1}]]]
        set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
        lassign [$iterm getAvgXY] ok x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name slew_load -net_name slew_load
        puts "eco: a $cell buffer drives $name alone"
    }
}
if {$timing_met_at_start} {
    buffer_slew_loads sg13g2_buf_4
}
if {[worst_slack max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
# Power recovery
# In the first round only. Cells are sized down where setup slack is left
# on this round's extraction; the rounds after it mend what the new routes
# of the resized cells cost. A recovery that ends under its margin takes
# itself back whole, and it ends a little under whatever margin it is
# given: R22b, WNS 0.048 ns against 0.150; R22c, 2,499 cells sized down
# to WNS 0.038 ns against 0.040, 0.012 against 0.020, -0.005 against 0.
# With -0.010 ns it sized 1,822 cells down and 208 up (area -0.3%) and
# ended at +0.004 ns (trial on R22c's routed database, run record R22).
set recover_margin -0.010
if {$round == 1} {
    repair_timing -recover_power 100 -setup_margin $recover_margin
    puts [format "eco: power recovery above %.3f ns of setup: setup %.3f ns, hold %.3f ns" \
        $recover_margin [worst_slack max] [worst_slack min]]
}
if {[worst_slack min] < 0.0} {
    repair_timing -hold -hold_margin 0.020
}
# Hold cells stay where the clock and global-route stages put them, at
# their sinks. Moved again here (release 1.1's routed repair), they took
# 2,053 moves, 46 cells over 12 rows, and 3,250 nets to route again; the
# route stalled at 143 violations on Metal5 over the macros after 40
# minutes (run R22c). Only this round's new and resized cells are legalized.
# hold_sinks.tcl defines the hold-cell check at the end of the round.
source $::env(FLOW_DIR)/lib/hold_sinks.tcl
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
# A round meets its aim when setup and hold are met and no pin breaks its
# slew or capacitance limit on the extraction.
set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
set met [expr {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $slew_misses == 0 && $cap_misses == 0}]
set handle [open $results/5_2_eco.status w]
puts $handle [format "round %d setup %.3f hold %.3f slew misses %d capacitance misses %d %s" \
    $round $setup_slack $hold_slack $slew_misses $cap_misses [expr {$met ? "met" : "failing"}]]
close $handle
