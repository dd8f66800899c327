# ===========================================================================
# backend.tcl : procedures shared by the clock, route and final stages
# ===========================================================================

# Tool hooks
# The router's own settings, which the project keeps with the tools, come
# from PNR_HOOKS/NAME.tcl where PNR_HOOKS is set and that file exists.
proc tool_hook {name} {
    if {![info exists ::env(PNR_HOOKS)] || $::env(PNR_HOOKS) eq ""} {
        return
    }
    set file [file join $::env(PNR_HOOKS) $name.tcl]
    if {[file exists $file]} {
        puts "tool hook: $file"
        uplevel #0 [list source $file]
    }
}

# Worst slack of one kind, max or min, over every scene
proc worst_slack {kind} {
    with_output_to_variable text {
        report_worst_slack -$kind -digits 4
    }
    if {![regexp {worst slack \S+ (\S+)} $text -> slack]} {
        error "no worst $kind slack in: $text"
    }
    return $slack
}

# Routed parasitics
# Every corner reads the nominal extraction of the kit's flow platform.
# Extraction of the routed layout, as sign-off makes it: the kit's rules
# at nominal, then capacitance scaled by corner through the SPEF's C_UNIT
# line (setup.tcl, extraction_scale). Writes SPEF and one copy a corner.
proc read_routed_parasitics {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
        set scale  [dict get $::extraction_scale $corner]
        set copy   [file rootname $spef]_$corner.spef
        set input  [open $spef r]
        set output [open $copy w]
        while {[gets $input line] >= 0} {
            if {[regexp {^\*C_UNIT 1 PF} $line]} {
                set line "*C_UNIT $scale PF"
            }
            puts $output $line
        }
        close $input
        close $output
        read_spef -corner $corner $copy
    }
}

# Timing summary of a stage
proc write_timing_report {path title} {
    with_output_to_variable text {
        puts $title
        foreach scene $::corners {
            puts "\nscene $scene"
            report_checks -scenes $scene -path_delay max -format end -group_path_count 5
            report_checks -scenes $scene -path_delay min -format end -group_path_count 5
        }
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3
        report_tns -digits 3
    }
    set handle [open $path w]
    puts $handle $text
    close $handle
    puts $text
}

# Late rise arrival at a pin in one scene
proc late_arrival {pin scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 4 $pin
    }
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rise arrival at $pin in scene $scene"
    }
    return $late
}

# Clock pins of a macro's capture registers
# Every macro output goes straight into a flop; buffers that repair put on
# the way are followed.
proc capture_clock_pins {macro} {
    set pins  {}
    set queue {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend pins "[$inst getName]/CLK"
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return [lsort -unique $pins]
}

# Mean late rise arrival over pins in one scene
proc mean_arrival {pins scene} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [late_arrival $pin $scene]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Advance of a macro
# The mean arrival at its capture registers less that at its clock pin;
# returned with that mean.
proc advance_now {pin captures scene} {
    set mean [mean_arrival $captures $scene]
    return [list [expr {$mean - [late_arrival $pin $scene]}] $mean]
}

# Boundary demand
# The nets whose global routes cross each boundary segment of the
# floorplan (boundaries.tsv, floorplan.tcl), by layer, beside the budget
# that floorplan.tcl wrote from the netlist. Segments along macro pin edges
# and the die's edge stand for a length only and are left out.
proc write_boundary_demand {file report} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set segments {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line]} {
            continue
        }
        lassign [split $line "\t"] name x0 y0 x1 y1
        if {[string match "* pins" $name] || [string match "*to output pins" $name]} {
            continue
        }
        set kind [expr {abs($x1 - $x0) < 1e-6 ? "VERTICAL" : "HORIZONTAL"}]
        lappend segments [list $name $kind [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                              [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
    close $handle
    set counts [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set crossed [dict create]
        foreach guide [$net getGuides] {
            set box   [$guide getBox]
            set layer [$guide getLayer]
            set direction [$layer getDirection]
            foreach segment $segments {
                lassign $segment name kind x0 y0 x1 y1
                # a vertical segment is crossed by horizontal routes, and
                # the other way round
                if {$kind eq "VERTICAL" && $direction eq "HORIZONTAL"} {
                    set hit [expr {[$box xMin] <= $x0 && [$box xMax] > $x0 &&
                                   [$box yMin] < $y1 && [$box yMax] > $y0}]
                } elseif {$kind eq "HORIZONTAL" && $direction eq "VERTICAL"} {
                    set hit [expr {[$box yMin] <= $y0 && [$box yMax] > $y0 &&
                                   [$box xMin] < $x1 && [$box xMax] > $x0}]
                } else {
                    continue
                }
                if {$hit} {
                    dict set crossed [list $name [$layer getName]] 1
                    dict set crossed [list $name all] 1
                }
            }
        }
        foreach key [dict keys $crossed] {
            dict incr counts $key
        }
    }
    set out [open $report w]
    puts $out "Nets whose global routes cross each boundary of the floorplan, by layer"
    puts $out "written by route.tcl (write_boundary_demand); budget in floorplan's routing_budget.rpt"
    puts $out ""
    puts $out [format "%-34s %6s  %s" boundary nets "by layer"]
    foreach segment $segments {
        set name [lindex $segment 0]
        set layers {}
        foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
            if {[dict exists $counts [list $name $layer]]} {
                lappend layers "$layer [dict get $counts [list $name $layer]]"
            }
        }
        set total [expr {[dict exists $counts [list $name all]] ? [dict get $counts [list $name all]] : 0}]
        puts $out [format "%-34s %6d  %s" $name $total [join $layers ", "]]
    }
    close $out
}
