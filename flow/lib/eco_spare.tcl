# ===========================================================================
# eco_spare.tcl : procedures of a metal-only ECO on the spare base's cells
# ===========================================================================

# Sourced after eco_patch.tcl, whose eco_net, eco_connect, eco_scan and
# leaf procedures these use. A spare is free while every input of it is
# on one of its group's tie nets.

proc eco_spare_is_free {inst} {
    if {![string match "$::spare_prefix*" [$inst getName]]} {
        return 0
    }
    foreach iterm [eco_input_iterms $inst] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match "$::spare_prefix*_tie*" [$net getName]]} {
            return 0
        }
    }
    return 1
}

# The free spare of a master nearest to a cell
proc eco_spare_nearest {master near} {
    lassign [eco_centre $near] x y
    set best {}
    foreach inst [[eco_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![eco_spare_is_free $inst]} {
            continue
        }
        lassign [eco_centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq {}} {
        error "eco: no free spare $master near [$near getName]"
    }
    return [lindex $best 1]
}

# Clock and scan enable of a spare flop
# The flop's clock comes from a free spare leaf buffer (the clock tree's
# leaf size) whose input joins the net above the nearest leaves of the
# tree that clocks LIKE, at the first such net with room under the kit's
# fan-out limit. Its scan enable is the nearest scan-enable leaf with
# room, as for ECO 1's flops.
set eco_spare_clock_buffer sg13g2_buf_8

proc eco_spare_clock {flop like} {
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
    lassign [eco_centre $inst] x y
    set ranked {}
    foreach entry [dict get $::eco_clock_leaves [$root getName]] {
        lassign $entry net driver loads
        lassign [eco_centre $driver] dx dy
        lappend ranked [list [expr {abs($dx - $x) + abs($dy - $y)}] $driver]
    }
    set parent {}
    foreach entry [lsort -real -index 0 $ranked] {
        set driver [lindex $entry 1]
        set candidate [[lindex [eco_input_iterms $driver] 0] getNet]
        set loads [expr {[llength [$candidate getITerms]] - 1 + [eco_added_loads $candidate]}]
        if {$loads < $::eco_fanout} {
            set parent $candidate
            break
        }
    }
    if {$parent eq {}} {
        error "eco: no clock net with room above the leaves near $flop"
    }
    set buffer [eco_spare_nearest $::eco_spare_clock_buffer $inst]
    set name   [$buffer getName]
    eco_net ${name}_clk
    eco_connect $name A [$parent getName]
    eco_connect $name X ${name}_clk
    eco_connect $flop CLK ${name}_clk
    dict incr ::eco_leaf_loads [$parent getName]
    eco_record_sink $inst CLK [eco_find_net ${name}_clk]
    dict lappend ::eco spare_clocks [list $flop $name [$parent getName]]
    set net [eco_nearest_leaf $::eco_enable_leaves $inst]
    eco_connect $flop SCE [$net getName]
    dict incr ::eco_leaf_loads [$net getName]
    eco_record_sink $inst SCE $net
}

# Reset of a spare flop: the plan gives the synchronized reset net behind
# the test bypass. Where that net would pass the fan-out limit, the flop
# takes the nearest leaf of the same reset tree with room.
proc eco_spare_reset {flop} {
    set inst [eco_find_inst $flop]
    set net  [[$inst findITerm RESET_B] getNet]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads <= $::eco_fanout} {
        return
    }
    set root [eco_tree_root $net]
    set leaves [eco_leaf_nets RESET_B $root]
    set leaf [eco_nearest_leaf $leaves $inst]
    eco_connect $flop RESET_B [$leaf getName]
    dict incr ::eco_leaf_loads [$leaf getName]
    eco_record_sink $inst RESET_B $leaf
}
