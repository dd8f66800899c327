# ===========================================================================
# clock_report.tcl : clock skew, insertion delay and macro advance
# ===========================================================================

# Settings
# CHECK_DB is a database with its clock tree, placed or routed. The make
# file loads the slow, typical and fast corners. The figures it holds to
# are the clock plan's.
set database $::env(CHECK_DB)
set report   $::env(CHECK_REPORT)

source $::env(BLOCK_DIR)/setup.tcl
foreach corner {slow typ fast} {
    if {[lsearch -exact $corners $corner] < 0} {
        error "clock report: corner $corner is not loaded"
    }
}
source $::env(FLOW_DIR)/lib/backend.tcl
read_db $database
set ::clock_tree_built 1
read_block_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set ::clock_plan_only 1
source $::env(BLOCK_DIR)/clock.tcl
set block [ord::get_db_block]

# Parasitics
# Routed wires are extracted, placed ones estimated.
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    read_routed_parasitics [file rootname $report].spef
} else {
    estimate_parasitics -placement
}

# Clock gate ahead of a register
# Walks back from a clock pin through the tree's buffers to the first cell
# that is not one; returns its name if it is a clock gate.
proc gate_ahead {pin} {
    set iterm [[ord::get_db_block] findITerm $pin]
    set net   [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match $::clock_gate_masters $master]} {
            return [$driver getName]
        }
        if {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Spare flops (release 1.3): a register whose name has the spare prefix
# and whose clock net tie cells alone drive has no clock; it is counted
# apart. The rule is checks/targets.tcl's (design review M-2).
set spare_prefix spare_
set tie_outputs  [dict create sg13g2_tielo L_LO sg13g2_tiehi L_HI]
proc spare_tied_clock {inst} {
    if {![string match "$::spare_prefix*" [$inst getName]]} {
        return 0
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return 0
    }
    set net [$clock getNet]
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    set ties 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[dict exists $::tie_outputs $master] && [dict get $::tie_outputs $master] eq [[$iterm getMTerm] getName]} {
            incr ties
        } elseif {![$iterm isInputSignal]} {
            return 0
        }
    }
    return [expr {$ties > 0}]
}

# Groups
# The window columns are the registers behind the column clock gates; the
# macros are the memories' clock pins; the rest is every other register.
set groups [dict create window {} macros {} rest {}]
set spare_flops 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} {
        set inst [[$block findITerm $name] getInst]
    }
    if {[spare_tied_clock $inst]} {
        incr spare_flops
    } elseif {[string match $macro_masters [[$inst getMaster] getName]]} {
        dict lappend groups macros $name
    } elseif {[string match $window_gates [gate_ahead $name]]} {
        dict lappend groups window $name
    } else {
        dict lappend groups rest $name
    }
}

# Figures per corner and group
set failures {}
set lines    {}
lappend lines "Clock tree of $database"
lappend lines "late rise arrival at the register clock pins, derates in; skew is the spread within a group"
if {$spare_flops > 0} {
    lappend lines "$spare_flops spare flops, clock tied, left out (prefix $spare_prefix)"
}
lappend lines ""
lappend lines [format "%-6s %-8s %7s %12s %12s %12s %10s" corner group pins min_ns mean_ns max_ns skew_ns]
foreach scene $corners {
    foreach group {window macros rest} {
        set pins [dict get $groups $group]
        if {[llength $pins] == 0} {
            lappend failures "group $group has no clock pin"
            continue
        }
        set low  1e9
        set high -1e9
        set sum  0.0
        foreach pin $pins {
            set arrival [late_arrival $pin $scene]
            set low  [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
            set sum  [expr {$sum + $arrival}]
        }
        set mean [expr {$sum / [llength $pins]}]
        set figure($scene,$group) $mean
        lappend lines [format "%-6s %-8s %7d %12.3f %12.3f %12.3f %10.3f" \
            $scene $group [llength $pins] $low $mean $high [expr {$high - $low}]]
    }
    if {[info exists figure($scene,window)] && [info exists figure($scene,rest)]} {
        set offset [expr {$figure($scene,window) - $figure($scene,rest)}]
        lappend lines [format "%-6s window columns against the rest: %+.3f ns (limit %.3f)" $scene $offset $clock_skew_limit]
        if {abs($offset) > $clock_skew_limit} {
            lappend failures [format "%s: window columns %+.3f ns from the rest" $scene $offset]
        }
    }
}

# Macro advance and the window that the macro's paths leave it
# The advance is the mean arrival at a macro's capture registers less that
# at its clock pin. Moving the macro's clock earlier by d gives its read
# paths d more setup slack and d less hold slack at the capture registers,
# and its address and data inputs d less setup and d more hold slack.
# With the advance a and the worst slacks s (setup, slow corner) and h
# (hold, fast corner) of the read paths (out) and input paths (in), the
# advances that every path meets form the window
#     low  = max(a_slow - s_out, a_fast - h_in)
#     high = min(a_fast + h_out, a_slow + s_in)
# The macro passes when its advance lies in that window at the slow and
# the fast corner, with the window at least window_least wide, so that
# neither side is met by chance. The plan's 0.300 ns is the tree's aim.
set window_least 0.100
proc worst_path_slack {from_to cell kind scene} {
    set paths [find_timing_paths $from_to [get_cells $cell] -path_delay $kind \
                   -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "clock report: no $kind path $from_to $cell in scene $scene"
    }
    return [get_property [lindex $paths 0] slack]
}
lappend lines ""
lappend lines [format "%-6s %-36s %8s %12s %12s %12s" corner macro captures capture_ns macro_ns advance_ns]
foreach scene $corners {
    foreach pin [dict get $groups macros] {
        set name     [file dirname $pin]
        set captures [capture_clock_pins [$block findInst $name]]
        if {[llength $captures] == 0} {
            lappend failures "macro $name has no capture register"
            continue
        }
        lassign [advance_now $pin $captures $scene] advance capture_mean
        set advance_at($scene,$name) $advance
        set arrival [expr {$capture_mean - $advance}]
        lappend lines [format "%-6s %-36s %8d %12.3f %12.3f %12.3f" \
            $scene $name [llength $captures] $capture_mean $arrival $advance]
    }
}
lappend lines ""
lappend lines [format "%-36s %8s %8s %8s %8s %8s %8s %8s %8s" macro s_out h_out s_in h_in \
                   a_slow a_fast low high]
foreach pin [dict get $groups macros] {
    set name [file dirname $pin]
    if {![info exists advance_at($setup_corner,$name)]} {
        continue
    }
    set s_out [worst_path_slack -from $name max $setup_corner]
    set h_out [worst_path_slack -from $name min $hold_corner]
    set s_in  [worst_path_slack -to   $name max $setup_corner]
    set h_in  [worst_path_slack -to   $name min $hold_corner]
    set a_slow $advance_at($setup_corner,$name)
    set a_fast $advance_at($hold_corner,$name)
    set low  [expr {max($a_slow - $s_out, $a_fast - $h_in)}]
    set high [expr {min($a_fast + $h_out, $a_slow + $s_in)}]
    lappend lines [format "%-36s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" \
                       $name $s_out $h_out $s_in $h_in $a_slow $a_fast $low $high]
    foreach corner [list $setup_corner $hold_corner] advance [list $a_slow $a_fast] {
        if {$advance < $low || $advance > $high} {
            lappend failures [format "%s: macro %s advanced %.3f ns, outside its window %.3f to %.3f" \
                                  $corner $name $advance $low $high]
        }
    }
    if {$high - $low < $window_least} {
        lappend failures [format "macro %s: window %.3f to %.3f ns is under %.3f ns wide" \
                              $name $low $high $window_least]
    }
}

# Verdict
lappend lines ""
foreach failure $failures {
    lappend lines "miss: $failure"
}
lappend lines "clock report: [expr {[llength $failures] == 0 ? "pass" : "FAIL"}]"
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {[llength $failures] > 0} {
    exit 1
}
