# ===========================================================================
# eco_arrivals.tcl : arrival and required times at an ECO plan's boundary
# ===========================================================================

# Reads the start database (ECO_START.odb with its extraction ECO_SPEF)
# and the plan that eco_diff.py wrote (ECO_PLAN). For each existing net
# that a copied gate reads, it writes the latest arrival at the net's
# driver; for each existing flop pin that the plan moves to a new net, the
# required time there: slow corner, extracted, as the sign-off reads it.
# spare_map.py gives these to the synthesis of the cones, so that a late
# input is mapped near the cone's output.

set design  $::env(DESIGN)
set out     $::env(ECO_ARRIVALS)
source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/backend.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_block_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_routed_parasitics $::env(ECO_SPEF)

set block [ord::get_db_block]
set handle [open $::env(ECO_PLAN)]
set plan [read $handle]
close $handle

set rows {}
foreach {line cell pin net} [regexp -all -inline -line {^eco_connect \{(.+)\} (\S+) \{(.+)\}$} $plan] {
    set inst [$block findInst $cell]
    if {$inst ne "NULL"} {
        # an existing flop's pin that moves to a new net: required time
        set required [get_property [get_pins -of_objects [get_cells $cell] -filter "name == $pin"] required_max]
        lappend rows [list required $net $required]
        continue
    }
    set dbnet [$block findNet $net]
    if {$dbnet eq "NULL"} {
        continue
    }
    foreach iterm [$dbnet getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lappend rows [list arrival $net [get_property [get_pins $driver] arrival_max]]
        }
    }
    foreach bterm [$dbnet getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend rows [list arrival $net [get_property [get_ports [$bterm getName]] arrival_max]]
        }
    }
}
set handle [open $out w]
puts $handle "# written by flow/lib/eco_arrivals.tcl from $::env(ECO_START) and $::env(ECO_PLAN), slow corner (ns)"
foreach row [lsort -unique $rows] {
    puts $handle [join $row "\t"]
}
close $handle
puts "eco_arrivals: [llength [lsort -unique $rows]] times written to $out"
