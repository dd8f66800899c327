# ===========================================================================
# report.tcl : area, utilization and timing reports of a stage
# ===========================================================================

# Cell areas

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Area of a cell once scan is in: a flop counts at its scan twin's area.
proc scan_cell_area {master} {
    set name [$master getName]
    if {[dict exists $::scan_twins $name]} {
        set master [[ord::get_db] findMaster [dict get $::scan_twins $name]]
    }
    return [master_area $master]
}

# Standard cells as placed: every instance but macros and fill.
proc standard_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} {
            continue
        }
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

# Area covered by a list of boxes {x0 y0 x1 y1}, overlaps counted once.
proc union_area {boxes} {
    set xs {}
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
    }
    set xs [lsort -real -unique $xs]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left  [lindex $xs $i]
        set right [lindex $xs [expr {$i + 1}]]
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set covered 0.0
        set reach   -1e30
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y0 y1
            set y0 [expr {max($y0, $reach)}]
            if {$y1 > $y0} {
                set covered [expr {$covered + $y1 - $y0}]
                set reach   $y1
            }
        }
        set area [expr {$area + ($right - $left) * $covered}]
    }
    return $area
}

# Utilization
# Standard-cell area over the core less macros and their halos, with each
# macro's halo clipped to the core and overlaps counted once.
proc utilization_figures {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set cx0   [expr {[$core xMin] / double($dbu)}]
    set cy0   [expr {[$core yMin] / double($dbu)}]
    set cx1   [expr {[$core xMax] / double($dbu)}]
    set cy1   [expr {[$core yMax] / double($dbu)}]
    set macro_area 0.0
    set kept {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box  [$inst getBBox]
        set halo [$inst getHalo]
        set x0 [expr {([$box xMin] - [$halo xMin]) / double($dbu)}]
        set y0 [expr {([$box yMin] - [$halo yMin]) / double($dbu)}]
        set x1 [expr {([$box xMax] + [$halo xMax]) / double($dbu)}]
        set y1 [expr {([$box yMax] + [$halo yMax]) / double($dbu)}]
        lappend kept [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] \
                           [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
        set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
    }
    set core_area  [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
    set kept_area  [union_area $kept]
    set halo_area  [expr {$kept_area - $macro_area}]
    set cell_area  [standard_cell_area]
    set free_area  [expr {$core_area - $kept_area}]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
    }
    return [dict create core_area $core_area macro_area $macro_area halo_area $halo_area \
                        free_area $free_area cell_area $cell_area row_area $row_area \
                        utilization [expr {$cell_area / $free_area}]]
}

proc write_utilization {path stage} {
    set figures [utilization_figures]
    set file [open $path w]
    puts $file "Utilization of [[ord::get_db_block] getName] at $stage"
    puts $file "utilization = standard-cell area / (core area - macro area - halo area)"
    puts $file ""
    puts $file [format "%-36s %14.1f um2" "core area"           [dict get $figures core_area]]
    puts $file [format "%-36s %14.1f um2" "macro area"          [dict get $figures macro_area]]
    puts $file [format "%-36s %14.1f um2" "halo area in the core" [dict get $figures halo_area]]
    puts $file [format "%-36s %14.1f um2" "free area"           [dict get $figures free_area]]
    puts $file [format "%-36s %14.1f um2" "standard-cell area"  [dict get $figures cell_area]]
    puts $file [format "%-36s %14.2f %%"  "utilization"         [expr {100 * [dict get $figures utilization]}]]
    puts $file ""
    puts $file [format "%-36s %14.1f um2" "row area after cuts" [dict get $figures row_area]]
    puts $file [format "%-36s %14.2f %%"  "cells over row area" \
                    [expr {100 * [dict get $figures cell_area] / [dict get $figures row_area]}]]
    close $file
    return $figures
}

# Timing
# WNS and TNS of setup, and the worst paths with a line each on where their
# delay goes. A stage times one corner, so the figures are that corner's.

proc path_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
        return macro
    }
    return register
}

# Splits a path's delay into cells and wires, and finds its slowest cell
# and its longest hop between two pins.
proc path_profile {path_end} {
    set cell_delay 0.0
    set wire_delay 0.0
    set depth 0
    set slowest 0.0
    set longest 0.0
    set previous_arrival {}
    set previous_pin {}
    foreach point [get_property $path_end points] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous_arrival eq {} && [get_property $pin direction] eq "output"} {
            # A macro's path starts on its output pin: the arrival there is
            # its clock-to-output.
            set cell_delay $arrival
            set slowest    $arrival
            incr depth
        } elseif {$previous_arrival ne {}} {
            set step [expr {$arrival - $previous_arrival}]
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
                set wire_delay [expr {$wire_delay + $step}]
                set longest [expr {max($longest, [pin_distance $previous_pin $pin])}]
            } else {
                set cell_delay [expr {$cell_delay + $step}]
                set slowest [expr {max($slowest, $step)}]
                incr depth
            }
        }
        set previous_arrival $arrival
        set previous_pin     $pin
    }
    return [list $cell_delay $wire_delay $depth $slowest $longest]
}

proc pin_location {pin} {
    set block [ord::get_db_block]
    set name  [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set bterm [$block findBTerm $name]
        set box   [$bterm getBBox]
    } else {
        set iterm [$block findITerm $name]
        set box   [[$iterm getInst] getBBox]
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_distance {from to} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [pin_location $from] x0 y0
    lassign [pin_location $to]   x1 y1
    return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}

# The plainest reading of where a path's time goes.
proc path_cause {start_kind end_kind depth slowest longest} {
    if {$start_kind eq "macro"} {
        return "SRAM clock-to-output"
    }
    if {$start_kind eq "port"} {
        return "input budget"
    }
    if {$end_kind eq "port"} {
        return "output budget"
    }
    if {$end_kind eq "macro"} {
        return "SRAM input setup"
    }
    if {$slowest > 1.0} {
        return "weak cell on a long net"
    }
    if {$longest > 300.0} {
        return "cells far apart"
    }
    if {$depth > 20} {
        return "logic depth"
    }
    return "cell delays"
}

# Records the slack and area after a step, for the table of steps that
# the timing report prints.
set timing_steps {}
proc timing_step {name} {
    lappend ::timing_steps [list $name [sta::format_time [sta::worst_slack_cmd max] 3] \
                                [sta::format_time [sta::total_negative_slack_cmd max] 3] [standard_cell_area]]
}

proc write_timing {path title corner count} {
    set wns [sta::format_time [sta::worst_slack_cmd max] 3]
    set tns [sta::format_time [sta::total_negative_slack_cmd max] 3]
    set ends [find_timing_paths -path_delay max -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack -scenes $corner]
    set ends [lrange [lsort -command compare_slack $ends] 0 [expr {$count - 1}]]
    set failing [llength [find_timing_paths -path_delay max -group_path_count 1000000 \
                              -endpoint_path_count 1 -slack_max 0 -scenes $corner]]

    set file [open $path w]
    puts $file "$title"
    puts $file "corner $corner, times in ns"
    puts $file ""
    puts $file [format "%-24s %10s" "setup WNS" $wns]
    puts $file [format "%-24s %10s" "setup TNS" $tns]
    puts $file [format "%-24s %10d" "failing endpoints" $failing]
    puts $file ""
    if {[llength $::timing_steps]} {
        puts $file "Steps of the stage"
        puts $file [format "%-36s %10s %12s %14s" step WNS TNS "cell area um2"]
        foreach step $::timing_steps {
            puts $file [format "%-36s %10s %12s %14.1f" {*}$step]
        }
        puts $file ""
    }
    puts $file "cells, wires: delay of the data path in each; depth: cells on it; slowest: its"
    puts $file "slowest cell; hop: its longest pin-to-pin distance in um."
    puts $file ""
    puts $file "Worst $count endpoints"
    write_path_header $file
    set rank 1
    foreach path_end $ends {
        write_path_line $file $rank $path_end
        incr rank
    }
    puts $file ""
    puts $file "Worst $count endpoints whose paths start elsewhere than on a macro"
    write_path_header $file
    set rank 1
    foreach path_end [lsort -command compare_slack [find_timing_paths -path_delay max \
                          -group_path_count [expr {40 * $count}] -endpoint_path_count 1 -sort_by_slack \
                          -scenes $corner]] {
        set start [get_property $path_end startpoint]
        if {[path_kind $start] eq "macro"} {
            continue
        }
        write_path_line $file $rank $path_end
        if {[incr rank] > $count} {
            break
        }
    }
    puts $file ""
    close $file
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -scenes $corner \
        -fields {fanout capacitance slew} -digits 3 >> $path
    return [list $wns $tns $failing]
}

proc write_path_header {file} {
    puts $file [format "%-4s %8s %7s %7s %5s %7s %6s  %-8s %-8s %-24s %s" \
                    rank slack cells wires depth slowest hop start end cause "startpoint -> endpoint"]
}

proc write_path_line {file rank path_end} {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    lassign [path_profile $path_end] cell_delay wire_delay depth slowest longest
    set start_kind [path_kind $start]
    set end_kind   [path_kind $end]
    set cause [path_cause $start_kind $end_kind $depth $slowest $longest]
    puts $file [format "%-4d %8.3f %7.3f %7.3f %5d %7.3f %6.0f  %-8s %-8s %-24s %s -> %s" \
                    $rank [get_property $path_end slack] $cell_delay $wire_delay $depth $slowest $longest \
                    $start_kind $end_kind $cause [get_full_name $start] [get_full_name $end]]
}

proc compare_slack {left right} {
    set a [get_property $left slack]
    set b [get_property $right slack]
    return [expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}]
}

# Buffer tree
# Follows a port's net through buffers and inverters and counts the levels,
# the cells of the tree and the pins that it reaches.
proc write_buffer_tree {path port} {
    set block  [ord::get_db_block]
    set level  0
    set nets   [list [[$block findBTerm $port] getNet]]
    set cells  0
    set sinks  0
    set widest 0
    set rows   {}
    while {[llength $nets]} {
        set next {}
        set fanout_max 0
        foreach net $nets {
            set fanout 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr fanout
                set inst [$iterm getInst]
                set cell [lindex [get_lib_cells -quiet "*/[[$inst getMaster] getName]"] 0]
                if {$cell ne {} && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                    incr cells
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                } else {
                    incr sinks
                }
            }
            set fanout_max [expr {max($fanout_max, $fanout)}]
        }
        lappend rows [list $level [llength $nets] $fanout_max]
        set nets $next
        incr level
    }
    set file [open $path w]
    puts $file "Buffer tree of $port"
    puts $file ""
    puts $file [format "%-6s %6s %12s" level nets max_fanout]
    foreach row $rows {
        puts $file [format "%-6d %6d %12d" {*}$row]
    }
    puts $file ""
    puts $file [format "%-24s %8d" "buffers and inverters" $cells]
    puts $file [format "%-24s %8d" "pins reached" $sinks]
    close $file
}

# Macro outputs
# Each SRAM output pin should drive a flop within 30 um. For every macro:
# the output pins in use, how many drive a single flop, and the longest and
# mean distance from pin to load.
proc write_macro_outputs {path limit} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set file  [open $path w]
    puts $file "SRAM outputs to their capture flops, limit $limit um"
    puts $file ""
    puts $file [format "%-36s %6s %8s %9s %9s %6s" macro outputs to_flop longest_um mean_um over]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set outputs 0
        set single  0
        set longest 0.0
        set total   0.0
        set over    0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] found px py
            set loads {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                }
            }
            if {[llength $loads] == 0} {
                continue
            }
            incr outputs
            set master [[[lindex $loads 0] getInst] getMaster]
            if {[llength $loads] == 1 && [$master isSequential]} {
                incr single
            }
            set far 0.0
            foreach load $loads {
                set box [[$load getInst] getBBox]
                set lx [expr {([$box xMin] + [$box xMax]) / 2}]
                set ly [expr {([$box yMin] + [$box yMax]) / 2}]
                set far [expr {max($far, (abs($lx - $px) + abs($ly - $py)) / double($dbu))}]
            }
            set longest [expr {max($longest, $far)}]
            set total   [expr {$total + $far}]
            if {$far > $limit} {
                incr over
            }
        }
        set mean [expr {$outputs ? $total / $outputs : 0.0}]
        puts $file [format "%-36s %6d %8d %9.1f %9.1f %6d" [$inst getName] $outputs $single $longest $mean $over]
    }
    close $file
}
