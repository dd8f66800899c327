# ===========================================================================
# eco_patch.tcl : procedures that carry out an ECO plan on a routed database
# ===========================================================================

# The plan (written by eco_diff.py) is a Tcl file of five commands:
#   eco_net NAME                     a new net
#   eco_cell NAME MASTER X Y KIND    a new cell, its target location in um
#   eco_connect CELL PIN NET         a pin to a net (moved if connected)
#   eco_clock FLOP LIKE              a new flop's clock and scan enable
#   eco_scan FLOP LIKE               a new flop into a scan chain
# Every object is found by name; a name that is missing stops the ECO.
# The procedures record what they change in ::eco (a dict).

set ::eco [dict create nets {} cells {} touched {} moved_pins {} scan {} sinks {}]

proc eco_block {} {
    return [ord::get_db_block]
}

proc eco_find_net {name} {
    set net [[eco_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_find_inst {name} {
    set inst [[eco_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc eco_net {name} {
    if {[[eco_block] findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create [eco_block] $name
    dict lappend ::eco nets $name
}

proc eco_cell {name master x y kind} {
    set block [eco_block]
    if {[$block findInst $name] ne "NULL"} {
        error "eco: cell $name exists already"
    }
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $lib_master $name]
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    dict lappend ::eco cells [list $name $master $kind $x $y]
}

proc eco_touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict lappend ::eco touched [$net getName]
    }
}

proc eco_connect {cell pin net_name} {
    set inst  [eco_find_inst $cell]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin on $cell"
    }
    set net [eco_find_net $net_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            return
        }
        eco_touch $old
        $iterm disconnect
        dict lappend ::eco moved_pins [list $cell $pin [$old getName] $net_name]
    }
    $iterm connect $net
    eco_touch $net
}

# Scan chains of the block, traced from each scan-in port through the SCD
# pins: a list of chains, each a list of flops in shift order. The port
# drives a buffer (scan.tcl), whose output reaches the first flop.
proc eco_scan_load {net} {
    # The SCD pin that the net reaches, directly or through the buffers,
    # delay cells and inverter pairs that repair put on the shift path.
    # Each entry of the search holds a net and its inversion count.
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] current parity
        set queue [lrange $queue 1 end]
        if {[lsearch -exact $seen $current] >= 0 || [llength $seen] > 200} {
            continue
        }
        lappend seen $current
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                if {$parity % 2 == 0} {
                    lappend found $inst
                }
            } elseif {[eco_is_buffer $inst]} {
                lappend queue [list [eco_output_net $inst] $parity]
            } elseif {[regexp {^sg13g2_inv_} $master] && $parity < 4} {
                lappend queue [list [eco_output_net $inst] [expr {$parity + 1}]]
            }
        }
    }
    if {[llength $found] > 1} {
        error "eco: net [$net getName] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

proc eco_is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc eco_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc eco_trace_chains {} {
    set block  [eco_block]
    set chains {}
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        set net [[$block findBTerm "$::scan_in_port\[$chain\]"] getNet]
        set flops {}
        while {[set next [eco_scan_load $net]] ne {}} {
            lappend flops $next
            set net [[$next findITerm Q] getNet]
            if {[llength $flops] > 100000} {
                error "eco: scan chain $chain does not end"
            }
        }
        if {[llength $flops] == 0} {
            error "eco: scan chain $chain has no flop"
        }
        lappend chains $flops
    }
    return $chains
}

# A new flop goes into the chain of the nearest flop among the shortest
# chains that have no new flop yet, right after that flop (never after a
# chain's last flop, so that the scan-out side stays as stitched).
proc eco_scan {flop like} {
    set inst [eco_find_inst $flop]
    if {![info exists ::eco_chains]} {
        set ::eco_chains [eco_trace_chains]
        set ::eco_chains_used {}
    }
    set lengths {}
    foreach chain $::eco_chains {
        lappend lengths [llength $chain]
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    lassign [eco_centre $inst] x y
    set best {}
    for {set index 0} {$index < [llength $::eco_chains]} {incr index} {
        set chain [lindex $::eco_chains $index]
        if {[llength $chain] != $shortest || [lsearch $::eco_chains_used $index] >= 0} {
            continue
        }
        foreach member [lrange $chain 0 end-1] {
            lassign [eco_centre $member] mx my
            set distance [expr {abs($mx - $x) + abs($my - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $index $member]
            }
        }
    }
    if {$best eq {}} {
        error "eco: no scan chain left for $flop (chain lengths $lengths, used $::eco_chains_used)"
    }
    lassign $best distance index member
    set chain    [lindex $::eco_chains $index]
    set position [lsearch -exact $chain $member]
    set follower [lindex $chain [expr {$position + 1}]]
    # The new flop takes the follower's scan input net, with any hold cells
    # on it, and the follower reads the new flop's Q.
    set follower_scd [[$follower findITerm SCD] getNet]
    set new_q        [[$inst findITerm Q] getNet]
    eco_connect [$follower getName] SCD [$new_q getName]
    eco_connect $flop SCD [$follower_scd getName]
    lset ::eco_chains $index [linsert $chain [expr {$position + 1}] $inst]
    lappend ::eco_chains_used $index
    dict lappend ::eco scan [list $flop $index [$member getName] [$follower getName] \
        [llength [lindex $::eco_chains $index]] [expr {$distance / 1000.0}]]
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain report in the layout's format (3_place_scan.rpt): count, first and
# last flop of each chain after the ECO.
proc eco_write_chain_report {path} {
    set chains [eco_trace_chains]
    set handle [open $path w]
    puts $handle "Scan chains of [[eco_block] getName] after the ECO, traced from the scan-in ports"
    puts $handle ""
    puts $handle [format "%-6s %7s %12s  %-40s %s" chain flops "length_um" first last]
    set index 0
    foreach chain $chains {
        set length 0.0
        set last_xy {}
        foreach inst $chain {
            set xy [eco_centre $inst]
            if {$last_xy ne {}} {
                set length [expr {$length + (abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])) / 1000.0}]
            }
            set last_xy $xy
        }
        puts $handle [format "%-6d %7d %12.0f  %-40s %s" $index [llength $chain] $length \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr index
    }
    close $handle
}

# Clock and scan enable of a new flop
# The flop's clock is the clock of LIKE, a flop of release 1.1 on the same
# clock in the ECO's synthesis. Its leaf is the nearest net of that clock's
# tree that drives only flop clock pins and has fewer than eco_fanout of
# them; its scan enable is the nearest net of the scan-enable tree (nets
# that drive SCE pins) with room, so that neither tree breaks the kit's
# fan-out limit.
set eco_fanout 8

proc eco_tree_root {net} {
    # up through buffers to the net that a port or a non-buffer drives
    for {set step 0} {$step < 64} {incr step} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {} || ![eco_is_buffer $driver]} {
            return $net
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    error "eco: no root above net [$net getName]"
}

proc eco_leaf_nets {pin root} {
    # Nets whose every load is PIN of a scan flop, and, for a clock, under
    # root. Leaves that drive clock gates or macros are left out: the tree
    # clocks those earlier than the flops, and a flop there would be
    # skewed against its neighbours.
    set scan_masters [dict values $::scan_twins]
    set leaves {}
    foreach net [[eco_block] getNets] {
        set loads  0
        set driver {}
        set only   1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq $pin
                      && [lsearch -exact $scan_masters [[[$iterm getInst] getMaster] getName]] >= 0} {
                incr loads
            } else {
                set only 0
            }
        }
        if {!$only || $loads == 0 || $driver eq {} || ![eco_is_buffer $driver]} {
            continue
        }
        if {$root ne {} && [eco_tree_root $net] ne $root} {
            continue
        }
        lappend leaves [list $net $driver $loads]
    }
    return $leaves
}

proc eco_nearest_leaf {leaves inst} {
    lassign [eco_centre $inst] x y
    set best {}
    foreach entry $leaves {
        lassign $entry net driver loads
        if {$loads >= $::eco_fanout - [eco_added_loads $net]} {
            continue
        }
        lassign [eco_centre $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq {}} {
        error "eco: no leaf with room near [$inst getName]"
    }
    return [lindex $best 1]
}

set ::eco_leaf_loads [dict create]

proc eco_added_loads {net} {
    if {[dict exists $::eco_leaf_loads [$net getName]]} {
        return [dict get $::eco_leaf_loads [$net getName]]
    }
    return 0
}

proc eco_clock {flop like} {
    set inst [eco_find_inst $flop]
    set root [eco_tree_root [[[eco_find_inst $like] findITerm CLK] getNet]]
    if {![info exists ::eco_clock_leaves]} {
        set ::eco_clock_leaves [dict create]
    }
    if {![dict exists $::eco_clock_leaves [$root getName]]} {
        dict set ::eco_clock_leaves [$root getName] [eco_leaf_nets CLK $root]
    }
    if {![info exists ::eco_enable_leaves]} {
        set ::eco_enable_leaves [eco_leaf_nets SCE {}]
    }
    eco_clock_leaf $inst [dict get $::eco_clock_leaves [$root getName]]
    set net [eco_nearest_leaf $::eco_enable_leaves $inst]
    eco_connect $flop SCE [$net getName]
    dict incr ::eco_leaf_loads [$net getName]
    eco_record_sink $inst SCE $net
}

# The clock of a new flop
# A leaf of the tree within eco_leaf_reach of the flop with room for a sink
# takes it. Where every such leaf is full, the flop gets a leaf buffer of
# its own beside it, of the nearest leaf's size, driven by the net above
# the nearest leaves that has room: its clock then arrives as its
# neighbours' do, over a short wire.
set eco_leaf_reach 100.0

proc eco_clock_leaf {inst leaves} {
    set flop [$inst getName]
    lassign [eco_centre $inst] x y
    set reach [expr {$::eco_leaf_reach * 1000}]
    set best {}
    foreach entry $leaves {
        lassign $entry net driver loads
        lassign [eco_centre $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$loads < $::eco_fanout - [eco_added_loads $net] && $distance <= $reach
            && ($best eq {} || $distance < [lindex $best 0])} {
            set best [list $distance $net]
        }
    }
    if {$best ne {}} {
        set net [lindex $best 1]
        eco_connect $flop CLK [$net getName]
        dict incr ::eco_leaf_loads [$net getName]
        eco_record_sink $inst CLK $net
        return
    }
    # the leaves nearest the flop first, and the first whose parent has room
    set ranked {}
    foreach entry $leaves {
        lassign $entry net driver loads
        lassign [eco_centre $driver] dx dy
        lappend ranked [list [expr {abs($dx - $x) + abs($dy - $y)}] $driver]
    }
    foreach entry [lsort -real -index 0 $ranked] {
        set driver [lindex $entry 1]
        set parent [[lindex [eco_input_iterms $driver] 0] getNet]
        set parent_loads [expr {[llength [$parent getITerms]] - 1 + [eco_added_loads $parent]}]
        if {$parent_loads >= $::eco_fanout} {
            continue
        }
        set master [[$driver getMaster] getName]
        set name   "eco1_clock_leaf_[llength [dict get $::eco sinks]]"
        eco_net ${name}_net
        eco_cell $name $master [expr {$x / 1000.0}] [expr {$y / 1000.0}] clock
        eco_connect $name A [$parent getName]
        eco_connect $name X ${name}_net
        eco_connect $flop CLK ${name}_net
        dict incr ::eco_leaf_loads [$parent getName]
        eco_record_sink $inst CLK [eco_find_net ${name}_net]
        return
    }
    error "eco: no clock leaf or parent with room near $flop"
}

proc eco_input_iterms {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc eco_record_sink {inst pin net} {
    set driver [eco_output_driver $net]
    lassign [eco_centre $driver] dx dy
    lassign [eco_centre $inst] x y
    dict lappend ::eco sinks [list [$inst getName] $pin [$net getName] [$driver getName] \
        [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}]]
}

proc eco_output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}
