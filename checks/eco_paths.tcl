# ===========================================================================
# eco_paths.tcl : timing of a metal-only ECO's new paths and new clocks
# ===========================================================================

# Reads CHECK_DB with the flow's extraction CHECK_SPEF (one copy a corner,
# CHECK_SPEF_slow.spef and so on) and writes to CHECK_REPORT, for each
# endpoint pin in CHECK_ENDS (the data pins that the ECO drove anew), the
# worst setup slack at the slow corner and the worst hold slack at the
# fast corner, with the path's start; and for each flop in CHECK_FLOPS
# (the spare flops that the ECO used), its clock pin's late arrival at
# both corners against the mean arrival of every other register clock pin.
# An endpoint or flop with no path or arrival is an error. These are the
# flow's figures; sign-off's own are in its timing reports.

set database $::env(CHECK_DB)
set spef     $::env(CHECK_SPEF)
set ends     $::env(CHECK_ENDS)
set flops    $::env(CHECK_FLOPS)
set report   $::env(CHECK_REPORT)

source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/backend.tcl
read_db $database
set ::clock_tree_built 1
read_block_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner ${spef}_$corner.spef
}

set handle [open $report w]
puts $handle "New paths of the ECO, flow extraction ($database)"
puts $handle ""
puts $handle [format "%-44s %9s %9s  %s" endpoint "setup_ns" "hold_ns" "start of the worst setup path"]
foreach pin_name $ends {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
        error "eco paths: no pin $pin_name"
    }
    set setup [find_timing_paths -to $pin -path_delay max -scenes slow]
    set hold  [find_timing_paths -to $pin -path_delay min -scenes fast]
    if {$setup eq {} || $hold eq {}} {
        error "eco paths: no timed path to $pin_name"
    }
    puts $handle [format "%-44s %9.3f %9.3f  %s" $pin_name [get_property $setup slack] [get_property $hold slack] \
        [get_full_name [get_property $setup startpoint]]]
}

# Clock arrival of the used spare flops against the other register clocks
puts $handle ""
puts $handle [format "%-28s %-6s %9s %9s %9s" flop corner "arrival" "mean" "offset"]
foreach scene {slow fast} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[catch {late_arrival [get_full_name $pin] $scene} arrival]} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    set mean [expr {$sum / $count}]
    foreach flop $flops {
        set arrival [late_arrival $flop/CLK $scene]
        puts $handle [format "%-28s %-6s %9.3f %9.3f %+9.3f" $flop $scene $arrival $mean [expr {$arrival - $mean}]]
    }
}
close $handle
puts "eco paths: [llength $ends] endpoints and [llength $flops] flops written to $report"
