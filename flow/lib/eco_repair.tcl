# ===========================================================================
# eco_repair.tcl : repair of an ECO's routed database that moves no start
# cell
# ===========================================================================

# Reads ECO_INPUT (routed, with its extraction beside it) and writes
# ECO_OUTPUT. The cells and nets of the start database are dont_touch:
# only the ECO's own cells are sized, and buffers and delay cells go only
# on nets that an ECO cell drives or reads. The new cells are legalized
# with every start cell held FIRM, the changed nets are routed again, and
# the rows are filled. A round that finds nothing to repair writes its
# input unchanged.

# Stage settings
set design  $::env(DESIGN)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set sdc     $::env(FLOW_SDC)
set input   $::env(ECO_INPUT)
set output  $::env(ECO_OUTPUT)
set plan    $::env(ECO_PLAN)
set stage   [file tail $output]
file mkdir $reports

source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/backend.tcl
source $::env(FLOW_DIR)/lib/hold_sinks.tcl
read_db $input.odb
set ::clock_tree_built 1
read_block_constraints $sdc
set_propagated_clock [all_clocks]
tool_hook setup
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock Metal4-$top_layer
foreach corner $corners {
    read_spef -corner $corner $input\_$corner.spef
}
write_timing_report $reports/${stage}_before.rpt "$stage, before the repair, extracted"

set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The ECO's own cells: those that the plan names, and any that an earlier
# round of this stage added (named with the plan's prefix).
set eco_cells [dict create]
set handle [open $plan]
while {[gets $handle line] >= 0} {
    if {[regexp {^eco_cell \{([^\}]*)\}} $line -> name]} {
        dict set eco_cells $name 1
    }
}
close $handle
foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]]} {
        dict set eco_cells [$inst getName] 1
    }
}

# Start cells and nets are held
set held_cells {}
set start_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_cells $name] || [lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
        continue
    }
    if {[string match FILLER_* $name]} {
        continue            ;# fill that an earlier stage of the ECO put in
    }
    lappend held_cells $name
    dict set start_cells $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set eco_net 0
    foreach iterm [$net getITerms] {
        if {[dict exists $eco_cells [[$iterm getInst] getName]]} {
            set eco_net 1
            break
        }
    }
    if {!$eco_net} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
puts "$stage: [llength $held_cells] start cells and [llength $held_nets] start nets held, [dict size $eco_cells] ECO cells"

# Cells before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# The margins of release 1.1's repair on the routed block (eco.tcl): 0.05
# ns of setup, 0.02 ns of hold; the slew margin keeps its line-buffer data
# pins under their limit.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 25
if {[worst_slack max] < 0.050} {
    repair_timing -setup -setup_margin 0.050
}
if {[worst_slack min] < 0.020} {
    repair_timing -hold -hold_margin 0.020
}

# Placement of what the repair added: start cells FIRM
foreach name $held_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$stage: start cell $name is gone after the repair"
    }
    $inst setPlacementStatus FIRM
}
detailed_placement
foreach name $held_cells {
    lassign [dict get $start_cells $name] master location orient status
    set inst [$block findInst $name]
    $inst setPlacementStatus $status
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        error "$stage: start cell $name changed"
    }
}

# Changed nets lose their wires and are routed again
set changed {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
        continue
    }
    lappend changed [list $name {*}$now]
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
global_route -end_incremental
puts "$stage: [llength $changed] cells added or changed, [llength $touched] nets routed again"

set handle [open $reports/$stage.rpt w]
puts $handle "$stage: cells that the repair added or changed (name, master, location in dbu)"
foreach entry $changed {
    puts $handle "  [join $entry {  }]"
}
close $handle

if {[llength $changed] > 0} {
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -output_drc           $reports/${stage}_drc.rpt \
        -verbose              1
    set drc [open $reports/${stage}_drc.rpt]
    set violations [regexp -all {violation type:} [read $drc]]
    close $drc
    if {$violations > 0} {
        write_db $results/${stage}_stopped.odb
        error "$stage: $violations router violations left"
    }
    set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
    if {$antennas > 0} {
        error "$stage: $antennas nets over the antenna rule"
    }
}
filler_placement $fill_cells
global_connect
check_placement

write_db  $output.odb
write_def $output.def
read_routed_parasitics $output.spef
write_timing_report $reports/${stage}_timing.rpt "$stage, after the repair, extracted"
set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
set handle [open $output.status w]
puts $handle [format "%s setup %.3f hold %.3f %s" $stage $setup_slack $hold_slack \
    [expr {$setup_slack >= 0.0 && $hold_slack >= 0.0 ? "met" : "failing"}]]
close $handle
