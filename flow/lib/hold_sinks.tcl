# ===========================================================================
# hold_sinks.tcl : hold delay cells moved to the pins that they delay
# ===========================================================================

# Hold repair may leave its delay cells beside the driver, so that a delay
# cell, the weakest cell in the library, drives the long wire to the load.
# In run R9f a dlygate4sd3_1 drove 0.53 pF into a line-buffer pin and cost
# the path 2.8 ns of setup. Here each hold cell moves to the loads that it
# drives, the last of a chain first, so that the chain stands at its sink
# and the long wire hangs on the path's own driver, which design repair
# then sizes or buffers. Each hold cell is then held to a wire-load and a
# slew limit: hold_cap_limit (pF of wire) and hold_slew_limit (ns), set in
# setup.tcl.
#
# The moves change wires, so the caller runs design repair, hold repair
# again and legalization after it.

# Hold cells by the name that repair gives them.
proc hold_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold\d+(_split\d+)?$} [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Loads of a net that lie apart get a hold cell each. A hold cell that
# delays pins more than span um apart (the line buffer's A_DIN pins of LB1
# and LB2 face each other across the 208 um west channel) cannot stand at
# all of them: each group of loads within span of its first pin gets a
# copy of the cell, driven from the same net, so that every copy can
# stand at its own loads.
proc split_hold_cells {span} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set reach  [expr {round($span * $dbu)}]
    set copies 0
    foreach inst [hold_cells] {
        set net [output_net $inst]
        if {$net eq "NULL"} {
            continue
        }
        set input "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        # Groups of loads, each within reach of its first pin
        set groups {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set placed 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index 0] seed_x seed_y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
                    set group [lindex $groups $index]
                    lappend group [list $x $y $iterm]
                    lset groups $index $group
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list [list $x $y $iterm]]
            }
        }
        if {[llength $groups] < 2 || $input eq "NULL"} {
            continue
        }
        # The first group keeps the cell; each other one gets a copy
        foreach group [lrange $groups 1 end] {
            set name "[$inst getName]_split[incr copies]"
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            lassign [lindex $group 0] x y
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            set copy_net [odb::dbNet_create $block ${name}_net]
            foreach term [$copy getITerms] {
                if {[$term isOutputSignal]} {
                    $term connect $copy_net
                } elseif {[$term isInputSignal]} {
                    $term connect $input
                }
            }
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
    }
    puts "hold cells: $copies copies for loads more than $span um apart"
    return $copies
}

# Moves every hold cell to the middle of its loads. A chain's cells follow
# their loads one pass at a time, so the passes repeat until nothing
# moves by more than a site (or eight passes, the longest chain seen in
# R8's and R9f's databases being four cells).
proc hold_cells_to_sinks {} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set cells [hold_cells]
    set moves 0
    for {set pass 0} {$pass < 8} {incr pass} {
        set moved 0
        foreach inst $cells {
            set net [output_net $inst]
            if {$net eq "NULL"} {
                continue
            }
            set xs {}
            set ys {}
            foreach iterm [$net getITerms] {
                # The pin's own place: a macro's origin lies far from it.
                if {[$iterm isInputSignal]} {
                    lassign [$iterm getAvgXY] found x y
                    if {!$found} {
                        lassign [[$iterm getInst] getLocation] x y
                    }
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs] == 0} {
                continue
            }
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            lassign [$inst getLocation] old_x old_y
            if {abs($x - $old_x) + abs($y - $old_y) > 0.48 * $dbu} {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr moved
            }
        }
        incr moves $moved
        if {$moved == 0} {
            break
        }
    }
    puts "hold cells: [llength $cells] cells, $moves moves to their loads"
}

# Writes each hold cell whose load or output slew is over the limits, and
# returns their count. Needs estimated or extracted parasitics.
proc check_hold_cells {cap_limit slew_limit report} {
    set over {}
    set worst_cap 0.0
    # Capacitance of the wire that each hold cell drives, its pins left out
    foreach inst [hold_cells] {
        set net [output_net $inst]
        if {$net eq "NULL"} {
            continue
        }
        set pin  [get_pins [$inst getName]/X]
        # The wire alone; the pins that the cell drives come on top.
        set cap  [get_property [get_nets -of_objects $pin] wire_capacitance]
        set slew [get_property $pin slew_max]
        set worst_cap [expr {max($worst_cap, $cap)}]
        if {$cap > $cap_limit || $slew > $slew_limit} {
            lappend over [format "%-16s %-24s %8.4f pF %7.3f ns" [$inst getName] \
                              [[$inst getMaster] getName] $cap $slew]
        }
    }
    set handle [open $report w]
    puts $handle "Hold cells over the limits of $cap_limit pF of wire or $slew_limit ns slew"
    puts $handle [format "%d hold cells, %d over; largest load %.4f pF" [llength [hold_cells]] [llength $over] $worst_cap]
    foreach line $over {
        puts $handle $line
    }
    close $handle
    puts [format "hold cells: %d over %.3f pF or %.2f ns, largest load %.4f pF" [llength $over] $cap_limit $slew_limit $worst_cap]
    return [llength $over]
}
