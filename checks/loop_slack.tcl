# ===========================================================================
# loop_slack.tcl : setup slack of the residue loop's clear select
# ===========================================================================

# Reads CHECK_DB with the flow's extraction CHECK_SPEF (one copy a corner,
# CHECK_SPEF_slow.spef and so on) and writes to CHECK_REPORT the worst
# slow-corner setup path from each register in CHECK_FROM into the left
# residue register (u_cdiff.left_half_q), with its full path. A register
# with no such path is an error.

set database $::env(CHECK_DB)
set spef     $::env(CHECK_SPEF)
set from     $::env(CHECK_FROM)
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
puts $handle "Residue loop, setup at the slow corner, flow extraction ($database)"
puts $handle ""
foreach register $from {
    set pins [get_pins -quiet $register/CLK]
    if {[llength $pins] == 0} {
        error "loop slack: no register $register"
    }
    set path [find_timing_paths -from $pins -to [get_pins u_cdiff.left_half_q*/D] -path_delay max -scenes slow]
    if {$path eq {}} {
        error "loop slack: no path from $register into left_half_q"
    }
    puts $handle [format "%-40s %8.3f ns to %s" $register [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    puts "loop slack: $register [format %.3f [get_property $path slack]] ns"
}
puts $handle ""
foreach register $from {
    with_output_to_variable text {
        report_checks -from [get_pins $register/CLK] -to [get_pins u_cdiff.left_half_q*/D] -path_delay max \
            -scenes slow -fields {cap slew fanout} -digits 3
    }
    puts $handle $text
}
close $handle
