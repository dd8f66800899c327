# ===========================================================================
# capture.tcl : SRAM capture flops placed at the macro pins
# ===========================================================================

# An SRAM read leaves under 0.5 ns of the period after the macro's clock-
# to-output, so each output's capture flop must sit within 30 um of its
# pin. Left to the placer they spread over 100 um and more. Before global
# placement, every output that drives one flop gets it in the first two
# rows outside the halo, on the pin side, packed in pin order and
# alternating between the two rows. The flops are fixed and their nets
# kept from repair, so that no buffer comes between pin and flop.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]
set site_step [$site getWidth]
set row_step  [$site getHeight]
set core      [$block getCoreArea]

# Row orientation at a height, from the row that starts there.
proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    error "capture: no row at y [expr {$y / double($dbu)}] um"
}

set captured 0
set skipped  {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box  [$macro getBBox]
    set halo [$macro getHalo]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]

    # Output pins with a single flop behind them, in pin order
    set pins {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] == 0} {
            continue
        }
        set flop [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![[$flop getMaster] isSequential]} {
            lappend skipped [$iterm getName]
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend pins [list $x $y $flop]
        $net setDoNotTouch 1
    }
    if {[llength $pins] == 0} {
        continue
    }
    set pins [lsort -integer -index 0 $pins]

    # Rows next to the halo on the pin side, on the core's row grid
    set pin_y [lindex $pins 0 1]
    if {$pin_y > $middle} {
        set edge  [expr {[$box yMax] + [$halo yMax]}]
        set steps [expr {int(ceil(($edge - [$core yMin]) / double($row_step)))}]
        set rows  [list [expr {[$core yMin] + $steps * $row_step}] \
                        [expr {[$core yMin] + ($steps + 1) * $row_step}]]
    } else {
        set edge  [expr {[$box yMin] - [$halo yMin]}]
        set steps [expr {int(floor(($edge - [$core yMin]) / double($row_step)))}]
        set rows  [list [expr {[$core yMin] + ($steps - 1) * $row_step}] \
                        [expr {[$core yMin] + ($steps - 2) * $row_step}]]
    }

    # Packing
    set reach [list [$core xMin] [$core xMin]]
    set index 0
    foreach pin $pins {
        lassign $pin x y flop
        set lane  [expr {$index % 2}]
        set width [[$flop getMaster] getWidth]
        set want  [expr {$x - $width / 2}]
        set left  [expr {max($want, [lindex $reach $lane])}]
        set left  [expr {[$core xMin] + int(ceil(($left - [$core xMin]) / double($site_step))) * $site_step}]
        set row_y [lindex $rows $lane]
        $flop setOrient [row_orient $row_y]
        $flop setLocation $left $row_y
        $flop setPlacementStatus FIRM
        # A capture flop stands at its pin, so it leaves any fence.
        if {[$flop getGroup] ne "NULL"} {
            [$flop getGroup] removeInst $flop
        }
        lset reach $lane [expr {$left + $width}]
        incr index
        incr captured
    }
}
puts "capture: $captured flops at the SRAM pins, [llength $skipped] outputs with other loads"
