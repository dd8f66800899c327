# ===========================================================================
# spares.tcl : spare groups of revision B, placed with the floorplan
# ===========================================================================

# Sourced by floorplan.tcl once the macros, rows and pins stand, before
# global placement. The groups are release 1.3's (floorplan and
# clocking document, section 9): the same mix, except that the clock
# buffer is the new tree's leaf type (clock.tcl), so that a flop that a
# later ECO clocks from it is not clocked early (design review R-4). Each
# group's cells take the free sites nearest its place
# (flow/lib/spare_place.tcl) and are fixed; every
# input is tied to a tie cell of its own group, a few microns away, so the
# tie nets route on Metal1 and Metal2.

source $::env(FLOW_DIR)/lib/spare_place.tcl

# Plan
# A grid of 140 um: a cell in the middle of a square is then 99 um from
# its four groups, where release 1.3's 150 um left it 106 um away (R-2).
# Half the pitch over the packet decoder and its configuration registers,
# in release 1.3's box (the middle half of u_pktdec's cells in run R19's
# placement, which revision B's floorplan shares). A row of groups along
# the outer edge of each macro's pin-side keep-out, at most a pitch apart,
# covers the capture flops at the macro pins.
set ::spare_prefix      $spare_prefix
set ::spare_pitch       140.0
set ::spare_pitch_dense 70.0
set spare_dense_box     {413.76 555.66 1112.64 941.22}
set spare_clock_buffer  sg13g2_buf_4
set ::spare_group [list \
    nand2  sg13g2_nand2_1       2 \
    nor2   sg13g2_nor2_1        2 \
    inv    sg13g2_inv_1         2 \
    a21oi  sg13g2_a21oi_1       1 \
    o21ai  sg13g2_o21ai_1       1 \
    a22oi  sg13g2_a22oi_1       1 \
    mux2   sg13g2_mux2_1        1 \
    xor2   sg13g2_xor2_1        1 \
    clkbuf $spare_clock_buffer  1 \
    delay  sg13g2_dlygate4sd3_1 1 \
    diode  sg13g2_antennanp     1 \
    flop   sg13g2_sdfrbpq_1     1]
set ::spare_tie_master  sg13g2_tielo
set ::spare_tie_fanout  8
# Margins as release 1.3's (flow/xtc/spare.tcl): a group is taken as 50 um
# across and 24 um up; it keeps 30 um from a block pin; a cell stands at
# most six rows and 40 um from its group's place.
set ::spare_half_x      25.0
set ::spare_half_y      12.0
set ::spare_pin_margin  30.0
set ::spare_row_reach   22680
set ::spare_cell_reach  40000
# Routing usage bar
# Revision B has no routes yet; release 1.2's, on the same floorplan and
# nearly the same netlist, stand in (route_usage.tsv, generated). As in
# release 1.3, no group goes where the mean of the fullest layer over the
# 3 x 3 tiles around it passes 0.85: the register file's read trees and
# the channel mouths. The first revision B run placed groups there and
# read -0.28 ns of setup at global route on the read trees' operand
# registers, against release 1.1's +0.17 ns (run record R22).
spare_read_usage $::env(BLOCK_DIR)/route_usage.tsv
set ::spare_usage_bar   0.85
# The edge row stands this far beyond the capture rows, past the group's half height.
set spare_edge_gap      2.0

# Macro pin sides
# A macro's pin side is the edge nearer the mean place of its signal pins.
# The first two rows outside the keep-out there hold the macro's capture
# flops (flow/lib/capture.tcl, placement), so they are kept out too, and
# the edge row of groups stands beyond them: {x0 x1 edge direction}, the
# keep-out's outer edge in um and +1 (north) or -1 (south).
proc spare_pin_sides {} {
    set block [ord::get_db_block]
    set sides {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set ys {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend ys $y
            }
        }
        set box  [$inst getBBox]
        set halo [$inst getHalo]
        set mean [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        if {$mean < ([$box yMin] + [$box yMax]) / 2.0} {
            set edge [spare_um [expr {[$box yMin] - [$halo yMin]}]]
            set direction -1
        } else {
            set edge [spare_um [expr {[$box yMax] + [$halo yMax]}]]
            set direction 1
        }
        lappend sides [list [spare_um [$box xMin]] [spare_um [$box xMax]] $edge $direction]
    }
    return $sides
}

# The capture rows as keep-outs, with a row to spare for the row grid
proc spare_capture_bands {sides rows} {
    set bands {}
    foreach side $sides {
        lassign $side x0 x1 edge direction
        set far [expr {$edge + $direction * $rows}]
        lappend bands [list $x0 [expr {min($edge, $far)}] $x1 [expr {max($edge, $far)}] "capture rows"]
    }
    return $bands
}

# Rows along the macros' pin sides, at most a pitch apart, beyond the
# capture rows
proc spare_edge_points {sides offset} {
    set points {}
    foreach side $sides {
        lassign $side x0 x1 edge direction
        set y [expr {$edge + $direction * ($offset + $::spare_half_y)}]
        set count [expr {int(ceil(($x1 - $x0) / $::spare_pitch))}]
        for {set k 0} {$k < $count} {incr k} {
            lappend points [list [expr {$x0 + ($k + 0.5) * ($x1 - $x0) / $count}] $y edge]
        }
    }
    return $points
}

# Three rows (11.34 um) cover the two capture rows wherever the row grid
# starts; the edge row's groups keep 2 um beyond them.
set capture_band 11.34
set sides    [spare_pin_sides]
set keepouts [concat [spare_keepouts] [spare_capture_bands $sides $capture_band]]
spare_read_rows $keepouts

# Grid points that an edge row already covers
# A grid point within half a pitch of an edge-row point is left out.
proc spare_far_from {point others reach} {
    lassign $point x y
    foreach other $others {
        lassign $other ox oy
        if {hypot($x - $ox, $y - $oy) < $reach} {
            return 0
        }
    }
    return 1
}

set edge_points [spare_edge_points $sides [expr {$capture_band + $spare_edge_gap}]]
set points $edge_points
foreach point [spare_grid_points $spare_dense_box] {
    if {[spare_far_from $point $edge_points [expr {$::spare_pitch / 2.0}]]} {
        lappend points $point
    }
}

# Groups
set ::spare_groups [dict create]
set places {}
set index 0
foreach point $points {
    lappend places [spare_choose_place [format "g%03d" $index] $point $keepouts]
    incr index
}

# Fixed and kept from repair, with their tie nets
foreach inst [$block getInsts] {
    if {[string match "$::spare_prefix*" [$inst getName]]} {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match "$::spare_prefix*" [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Table and report
spare_write_groups $::env(RESULTS)/spare_groups.tsv
set counts [dict create edge 0 coarse 0 dense 0 dropped 0]
foreach place $places {
    dict incr counts [lindex $place 2]
}
set masters [dict create]
foreach inst [$block getInsts] {
    if {[string match "$::spare_prefix*" [$inst getName]]} {
        dict incr masters [[$inst getMaster] getName]
    }
}
set handle [open $::env(REPORTS)/2_floorplan_spares.rpt w]
puts $handle "Spare groups of revision B, placed with the floorplan"
puts $handle [format "%-44s %d" "points tried" [llength $places]]
dict for {grid count} $counts {
    puts $handle [format "%-44s %d" "groups: $grid" $count]
}
puts $handle [format "%-44s %s" "clock buffer of a group" $spare_clock_buffer]
puts $handle ""
puts $handle "Spare cells by master"
foreach master [lsort [dict keys $masters]] {
    puts $handle [format "  %-30s %6d" $master [dict get $masters $master]]
}
puts $handle ""
puts $handle "Points: group, point (um), place (um), grid, farthest cell (um) or the reason where dropped"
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
puts "spares: [dict size $::spare_groups] groups, [tcl::mathop::+ {*}[dict values $masters]] cells"
