# ===========================================================================
# spare_place.tcl : procedures that put spare groups into a routed database
# ===========================================================================

# The block's spare script (flow/xtc/spare.tcl) sets the plan in ::spare_*
# variables. Places are in um; the database works in its own units. Every
# object is found by query: macros by their master's class, keep-outs by
# the macros' halos and the block's blockages, block pins by their shapes.

proc spare_um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Routing usage per tile, from flow/lib/route_usage.py: the fullest layer
# of each tile.
proc spare_read_usage {path} {
    set ::spare_usage [dict create]
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string match "x0*" $line]} {
            continue
        }
        set fields [split $line "\t"]
        lassign $fields x0 y0
        set fullest [tcl::mathfunc::max {*}[lrange $fields 2 end]]
        set ix [expr {int(round($x0 / 14.4))}]
        set iy [expr {int(round($y0 / 14.4))}]
        dict set ::spare_usage $ix,$iy $fullest
    }
    close $handle
    if {[dict size $::spare_usage] == 0} {
        error "spare: no tile in $path"
    }
}

# Mean of the fullest layer over the 3 x 3 tiles around a place
proc spare_usage_at {x y} {
    set ix [expr {int(floor($x / 14.4))}]
    set iy [expr {int(floor($y / 14.4))}]
    set sum 0.0
    for {set dx -1} {$dx <= 1} {incr dx} {
        for {set dy -1} {$dy <= 1} {incr dy} {
            set key [expr {$ix + $dx}],[expr {$iy + $dy}]
            if {[dict exists $::spare_usage $key]} {
                set sum [expr {$sum + [dict get $::spare_usage $key]}]
            }
        }
    }
    return [expr {$sum / 9.0}]
}

# Keep-outs as {x0 y0 x1 y1 what}: each macro with its halo, each
# placement blockage, each block pin with the pin margin.
proc spare_keepouts {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set left 0; set bottom 0; set right 0; set top 0
        if {$halo ne "NULL"} {
            set left   [$halo xMin]
            set bottom [$halo yMin]
            set right  [$halo xMax]
            set top    [$halo yMax]
        }
        lappend boxes [list [spare_um [expr {[$box xMin] - $left}]] [spare_um [expr {[$box yMin] - $bottom}]] \
            [spare_um [expr {[$box xMax] + $right}]] [spare_um [expr {[$box yMax] + $top}]] "macro [$inst getName]"]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]] blockage]
    }
    set margin $::spare_pin_margin
    foreach bterm [$block getBTerms] {
        # supply pins (the TopMetal1 straps) are no keep-out
        if {[lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0} {
            continue
        }
        set box [$bterm getBBox]
        lappend boxes [list [expr {[spare_um [$box xMin]] - $margin}] [expr {[spare_um [$box yMin]] - $margin}] \
            [expr {[spare_um [$box xMax]] + $margin}] [expr {[spare_um [$box yMax]] + $margin}] "pin [$bterm getName]"]
    }
    return $boxes
}

# Box of the dense grid: the middle half (25th to 75th percentile) of the
# named cells' places in x and in y
proc spare_dense_box {pattern} {
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend xs [spare_um $x]
            lappend ys [spare_um $y]
        }
    }
    if {[llength $xs] < 20} {
        error "spare: only [llength $xs] cells match $pattern"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set low  [expr {int(0.25 * [llength $xs])}]
    set high [expr {int(0.75 * [llength $xs])}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# Grid points {x y grid}: the coarse grid at odd multiples of half the
# pitch from the core's corner, and inside the dense box every multiple of
# the dense pitch that is not a coarse point.
proc spare_grid_points {dense} {
    set core [[ord::get_db_block] getCoreArea]
    set x0 [spare_um [$core xMin]]
    set y0 [spare_um [$core yMin]]
    set x1 [spare_um [$core xMax]]
    set y1 [spare_um [$core yMax]]
    set step $::spare_pitch_dense
    lassign $dense dx0 dy0 dx1 dy1
    set points {}
    for {set i 1} {$x0 + $i * $step < $x1} {incr i} {
        for {set j 1} {$y0 + $j * $step < $y1} {incr j} {
            set x [expr {$x0 + $i * $step}]
            set y [expr {$y0 + $j * $step}]
            if {$i % 2 == 1 && $j % 2 == 1} {
                lappend points [list $x $y coarse]
            } elseif {$x >= $dx0 && $x <= $dx1 && $y >= $dy0 && $y <= $dy1} {
                lappend points [list $x $y dense]
            }
        }
    }
    return $points
}

# Why a group cannot stand at a place, or "" where it can
proc spare_blocked {x y keepouts} {
    set core [[ord::get_db_block] getCoreArea]
    set gx0 [expr {$x - $::spare_half_x}]
    set gy0 [expr {$y - $::spare_half_y}]
    set gx1 [expr {$x + $::spare_half_x}]
    set gy1 [expr {$y + $::spare_half_y}]
    if {$gx0 < [spare_um [$core xMin]] || $gy0 < [spare_um [$core yMin]] \
            || $gx1 > [spare_um [$core xMax]] || $gy1 > [spare_um [$core yMax]]} {
        return "core edge"
    }
    foreach box $keepouts {
        lassign $box kx0 ky0 kx1 ky1 what
        if {$gx0 < $kx1 && $gx1 > $kx0 && $gy0 < $ky1 && $gy1 > $ky0} {
            return $what
        }
    }
    if {[spare_usage_at $x $y] > $::spare_usage_bar} {
        return "routing usage"
    }
    return ""
}

# The nearest acceptable place to a grid point within a quarter of its
# grid's pitch, on steps of one tile, where the whole group finds free
# sites: {x y grid point_x point_y why}. The group is made there. A point
# with none comes back as "dropped", with the reason.
proc spare_choose_place {group point keepouts} {
    lassign $point px py grid
    set pitch [expr {$grid eq "coarse" ? $::spare_pitch : $::spare_pitch_dense}]
    set reach [expr {int(floor($pitch / 4.0 / 14.4))}]
    set offsets {}
    for {set i -$reach} {$i <= $reach} {incr i} {
        for {set j -$reach} {$j <= $reach} {incr j} {
            lappend offsets [list [expr {hypot($i, $j)}] $i $j]
        }
    }
    set why [spare_blocked $px $py $keepouts]
    foreach offset [lsort -real -index 0 $offsets] {
        lassign $offset distance i j
        set x [expr {$px + $i * 14.4}]
        set y [expr {$py + $j * 14.4}]
        set blocked [spare_blocked $x $y $keepouts]
        if {$blocked ne ""} {
            continue
        }
        if {[spare_make_group $group $x $y]} {
            return [list $x $y $grid $px $py ""]
        }
        set why "no free sites for the whole group"
    }
    return [list $px $py dropped $px $py $why]
}

# Free sites
# After the fill has left the rows, each row's occupied stretches (in
# database units) are read once from the placed cells; a spare cell then
# takes the free stretch nearest to its group's place, and its stretch is
# marked occupied. Rows are keyed by their origin's y.
proc spare_read_rows {keepouts} {
    set block [ord::get_db_block]
    set ::spare_rows [dict create]
    set ::spare_used [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        set site [$row getSite]
        set width [expr {[$site getWidth] * [$row getSiteCount]}]
        # a row split by macros has several pieces at one y
        dict lappend ::spare_rows $y [list $x [expr {$x + $width}] [$site getWidth] [$site getHeight] [$row getOrient]]
        dict set ::spare_used $y {}
    }
    set height [lindex [lindex [dict get $::spare_rows [lindex [dict keys $::spare_rows] 0]] 0] 3]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
            if {[dict exists $::spare_used $y]} {
                dict lappend ::spare_used $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    # keep-outs occupy the rows that they cover too
    set dbu [$block getDbUnitsPerMicron]
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        dict for {y row} $::spare_rows {
            if {$y + $height > $y0 * $dbu && $y < $y1 * $dbu} {
                dict lappend ::spare_used $y [list [expr {round($x0 * $dbu)}] [expr {round($x1 * $dbu)}]]
            }
        }
    }
    dict for {y stretches} $::spare_used {
        dict set ::spare_used $y [lsort -integer -index 0 $stretches]
    }
}

# The free place nearest to (x, y) in database units for a cell of the
# given width, searching rows up to spare_row_reach above and below:
# {x y orient distance}, or {} where none is free.
proc spare_free_place {x y width} {
    set best {}
    foreach row_y [dict keys $::spare_rows] {
        set dy [expr {abs($row_y - $y)}]
        if {$dy > $::spare_row_reach || ($best ne {} && $dy >= [lindex $best 3])} {
            continue
        }
        set used [dict get $::spare_used $row_y]
        foreach piece [dict get $::spare_rows $row_y] {
            set candidate [spare_free_in_piece $piece $used $x $width]
            if {$candidate eq {}} {
                continue
            }
            lassign $candidate cell_x
            set distance [expr {abs($cell_x + $width / 2 - $x) + $dy}]
            if {$distance <= $::spare_cell_reach && ($best eq {} || $distance < [lindex $best 3])} {
                set best [list $cell_x $row_y [lindex $piece 4] $distance]
            }
        }
    }
    return $best
}

# In one row piece {x0 x1 site height orient}, with the row's occupied
# stretches, the site-grid x of the free place nearest to x that holds
# the width, or {} where no gap holds it.
proc spare_free_in_piece {piece used x width} {
    lassign $piece row_x0 row_x1 site
    set best {}
    set gap_start $row_x0
    foreach stretch [concat $used [list [list $row_x1 $row_x1]]] {
        lassign $stretch used_x0 used_x1
        set gap_end [expr {min($used_x0, $row_x1)}]
        if {$gap_end - $gap_start >= $width} {
            set want  [expr {max($gap_start, min($x - $width / 2, $gap_end - $width))}]
            set cell_x [expr {$row_x0 + int(ceil(($want - $row_x0) / double($site))) * $site}]
            if {$cell_x + $width > $gap_end} {
                set cell_x [expr {$row_x0 + int(floor(($gap_end - $width - $row_x0) / double($site))) * $site}]
            }
            if {$cell_x >= $gap_start && ($best eq {} || abs($cell_x - $x) < abs($best - $x))} {
                set best $cell_x
            }
        }
        set gap_start [expr {max($gap_start, $used_x1)}]
    }
    return $best
}

proc spare_unmark_used {row_y x0 x1} {
    set stretches [dict get $::spare_used $row_y]
    set index [lsearch -exact $stretches [list $x0 $x1]]
    dict set ::spare_used $row_y [lreplace $stretches $index $index]
}

proc spare_mark_used {row_y x0 x1} {
    set stretches [dict get $::spare_used $row_y]
    lappend stretches [list $x0 $x1]
    dict set ::spare_used $row_y [lsort -integer -index 0 $stretches]
}

# One group: its cells, the tie cells among them, each in the free place
# nearest to the group's place, widest first; every input tied. Names:
# PREFIX GROUP _ KIND INDEX. KINDS, where given, names the kinds to make
# (a logic group leaves the flop out). Returns 0, with nothing made, where
# a cell finds no free place within reach.
proc spare_make_group {group x y {kinds {}}} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set cells {}
    foreach {kind master count} $::spare_group {
        if {$kinds ne {} && [lsearch -exact $kinds $kind] < 0} {
            continue
        }
        for {set k 0} {$k < $count} {incr k} {
            lappend cells [list $::spare_prefix${group}_$kind$k $master]
        }
    }
    # Inputs to tie, and as many tie cells as the fan-out limit needs
    set inputs 0
    foreach cell $cells {
        lassign $cell name master
        set inputs [expr {$inputs + [llength [spare_input_pins [$db findMaster $master]]]}]
    }
    set ties [expr {int(ceil($inputs / double($::spare_tie_fanout)))}]
    for {set k 0} {$k < $ties} {incr k} {
        lappend cells [list $::spare_prefix${group}_tie$k $::spare_tie_master]
    }
    # Widest first, so that the flop gets the nearest long gap
    set sized {}
    foreach cell $cells {
        lassign $cell name master
        lappend sized [list $name $master [[$db findMaster $master] getWidth]]
    }
    set worst 0.0
    set made_cells {}
    foreach cell [lsort -integer -decreasing -index 2 $sized] {
        lassign $cell name master width
        set place [spare_free_place [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width]
        if {$place eq {}} {
            # no room near this place: take the group's cells back
            foreach made $made_cells {
                lassign $made made_name made_y made_x0 made_x1
                odb::dbInst_destroy [$block findInst $made_name]
                spare_unmark_used $made_y $made_x0 $made_x1
            }
            return 0
        }
        lassign $place cell_x cell_y orient distance
        if {[$block findInst $name] ne "NULL"} {
            error "spare: cell $name exists already"
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient [expr {$orient eq "R0" ? "R0" : "MX"}]
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus PLACED
        spare_mark_used $cell_y $cell_x [expr {$cell_x + $width}]
        lappend made_cells [list $name $cell_y $cell_x [expr {$cell_x + $width}]]
        set worst [expr {max($worst, [spare_um $distance])}]
    }
    # Tie nets: eight inputs to each tie cell, in the order of the group
    set tie 0
    set load 0
    set net [spare_tie_net $group $tie]
    foreach cell $cells {
        lassign $cell name master
        if {$master eq $::spare_tie_master} {
            continue
        }
        set inst [$block findInst $name]
        foreach mterm [spare_input_pins [$inst getMaster]] {
            if {$load == $::spare_tie_fanout} {
                incr tie
                set load 0
                set net [spare_tie_net $group $tie]
            }
            [$inst findITerm [$mterm getName]] connect $net
            incr load
        }
    }
    dict set ::spare_groups $group [list $x $y [llength $cells] $worst]
    return 1
}

# Input pins of a master that a tie holds: signal and clock inputs. The
# diode's pin is left open, as the plan says.
proc spare_input_pins {master} {
    if {[string match *antenna* [$master getName]]} {
        return {}
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        # the flop's clock pin is of use CLOCK in the cell LEF
        if {[lsearch -exact {SIGNAL CLOCK} [$mterm getSigType]] >= 0 && [$mterm getIoType] eq "INPUT"} {
            lappend pins $mterm
        }
    }
    return $pins
}

proc spare_tie_net {group index} {
    set block [ord::get_db_block]
    set name $::spare_prefix${group}_tie${index}_lo
    set net [odb::dbNet_create $block $name]
    set tie [$block findInst $::spare_prefix${group}_tie$index]
    set output {}
    foreach mterm [[$tie getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            set output [$mterm getName]
        }
    }
    [$tie findITerm $output] connect $net
    return $net
}

# Report of the plan and the legal places
proc spare_write_report {path places start} {
    set block [ord::get_db_block]
    set handle [open $path w]
    puts $handle "Spare groups in release 1.2's final database ($start)"
    puts $handle ""
    set counts [dict create coarse 0 dense 0 cover 0 cover-logic 0 dropped 0]
    foreach place $places {
        dict incr counts [lindex $place 2]
    }
    puts $handle [format "%-40s %d" "points tried (grids and coverage)" [llength $places]]
    puts $handle [format "%-40s %d" "groups on the coarse grid" [dict get $counts coarse]]
    puts $handle [format "%-40s %d" "groups on the dense grid ($::spare_pitch_dense um)" [dict get $counts dense]]
    puts $handle [format "%-40s %d" "groups added for coverage" [dict get $counts cover]]
    puts $handle [format "%-40s %d" "logic groups (no flop) for coverage" [dict get $counts cover-logic]]
    puts $handle [format "%-40s %d" "points dropped" [dict get $counts dropped]]
    # Cells by master, and how far the legalizer took them from their
    # places in the group
    set masters [dict create]
    set worst 0.0
    foreach inst [$block getInsts] {
        if {![string match "$::spare_prefix*" [$inst getName]]} {
            continue
        }
        dict incr masters [[$inst getMaster] getName]
    }
    set total 0
    dict for {master count} $masters {
        incr total $count
    }
    puts $handle [format "%-40s %d" "spare cells, tie cells included" $total]
    puts $handle ""
    puts $handle "Spare cells by master"
    foreach master [lsort [dict keys $masters]] {
        puts $handle [format "  %-30s %6d" $master [dict get $masters $master]]
    }
    puts $handle ""
    # Farthest cell of any group from its group's place
    set farthest 0.0
    dict for {group entry} $::spare_groups {
        set farthest [expr {max($farthest, [lindex $entry 3])}]
    }
    puts $handle [format "%-40s %.1f um" "farthest spare cell from its place" $farthest]
    puts $handle ""
    puts $handle "Grid points: group, point (um), place (um), grid, farthest cell (um) or the reason where dropped"
    set index 0
    foreach place $places {
        lassign $place x y grid px py why
        set group [format "g%03d" $index]
        if {[dict exists $::spare_groups $group]} {
            set why [format "%.1f" [lindex [dict get $::spare_groups $group] 3]]
        }
        puts $handle [format "  %s  (%7.1f, %7.1f)  (%7.1f, %7.1f)  %-8s %s" $group $px $py $x $y $grid $why]
        incr index
    }
    close $handle
}

# Table of every spare cell: name, group, master, legal place (um)
proc spare_write_groups {path} {
    set handle [open $path w]
    puts $handle "# written by flow/lib/spare_place.tcl: every spare cell of the spare base"
    puts $handle "name\tgroup\tmaster\tx\ty"
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp "^$::spare_prefix\(g\\d+\)_" $name -> group]} {
            continue
        }
        lassign [$inst getLocation] x y
        puts $handle [format "%s\t%s\t%s\t%.2f\t%.2f" $name $group [[$inst getMaster] getName] [spare_um $x] [spare_um $y]]
    }
    close $handle
}

# Coverage
# After the grids, a logic cell farther than spare_cover (um, straight
# line) from every group gets a group of its own at its place, the
# farthest first: a whole group where one fits within a tile of it, else
# a logic group without the flop. A cell where neither fits is passed over
# with every cell within spare_cover_skip of it. It stops when every cell
# left has a group within spare_cover, or after spare_cover_limit groups.
proc spare_logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match "$::spare_prefix*" [$inst getName]]
            || [regexp {^sg13g2_(fill|decap|tielo|tiehi|antenna)} $master]} {
            continue
        }
        lassign [eco_centre $inst] x y
        lappend cells [list [spare_um $x] [spare_um $y]]
    }
    return $cells
}

proc spare_cover {keepouts first_index} {
    set cells [spare_logic_cells]
    set count [llength $cells]
    set nearest [lrepeat $count 1e9]
    dict for {group entry} $::spare_groups {
        lassign $entry gx gy
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $cells $i] x y
            set d [expr {hypot($x - $gx, $y - $gy)}]
            if {$d < [lindex $nearest $i]} {
                lset nearest $i $d
            }
        }
    }
    set places {}
    set index $first_index
    while {[llength $places] < $::spare_cover_limit} {
        # the farthest cell that has not been passed over
        set far -1
        set far_d $::spare_cover
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $nearest $i] > $far_d} {
                set far $i
                set far_d [lindex $nearest $i]
            }
        }
        if {$far < 0} {
            break
        }
        lassign [lindex $cells $far] px py
        set group [format "g%03d" $index]
        set made ""
        foreach kinds [list {} $::spare_logic_kinds] {
            foreach offset {{0 0} {14.4 0} {-14.4 0} {0 14.4} {0 -14.4} {14.4 14.4} {-14.4 -14.4} {14.4 -14.4} {-14.4 14.4}} {
                set x [expr {$px + [lindex $offset 0]}]
                set y [expr {$py + [lindex $offset 1]}]
                if {[spare_blocked $x $y $keepouts] eq "" && [spare_make_group $group $x $y $kinds]} {
                    set made [expr {$kinds eq {} ? "cover" : "cover-logic"}]
                    break
                }
            }
            if {$made ne ""} {
                break
            }
        }
        if {$made eq ""} {
            # passed over, with its neighbours
            for {set i 0} {$i < $count} {incr i} {
                lassign [lindex $cells $i] x y
                if {hypot($x - $px, $y - $py) <= $::spare_cover_skip} {
                    lset nearest $i 0.0
                }
            }
            lappend places [list $px $py dropped $px $py "coverage: no free sites near the cell"]
            incr index
            continue
        }
        lassign [dict get $::spare_groups $group] gx gy
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $cells $i] x y
            set d [expr {hypot($x - $gx, $y - $gy)}]
            if {$d < [lindex $nearest $i]} {
                lset nearest $i $d
            }
        }
        lappend places [list $x $y $made $px $py ""]
        incr index
    }
    return $places
}
