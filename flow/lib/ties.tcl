# ===========================================================================
# ties.tcl : shared tie cells for the macros' constant pins
# ===========================================================================

# Synthesis drives every constant from one tie-low and one tie-high cell,
# through buffers. Design repair then gives each load its own tie cell: in
# runs R8 and R9f it added 2,430, one for each constant pin of the twelve
# macros (BIST inputs and delay pins), 17,636 um2 in all (growth table of
# the floorplan document, section 7). Here each macro's constant pins are
# taken off those nets in groups of neighbours along the pin edge, each
# group on a tie cell of its own. The new nets are kept from repair, which
# would split them again. A group holds at most tie_group pins (the
# Liberty fanout limit) over at most tie_span um of edge, so the wires stay
# short.
#
# Requires edit.tcl (remove_dangling, is_buffer).

proc tie_loads {net} {
    # Loads of a constant net, through the buffers that synthesis put on it.
    set loads {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock] && [is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

proc share_macro_ties {tie_group tie_span} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set span  [expr {round($tie_span * $dbu)}]
    set made  0
    set moved 0
    foreach tie [$block getInsts] {
        set master [[$tie getMaster] getName]
        if {![regexp {^sg13g2_tie(lo|hi)$} $master -> kind]} {
            continue
        }
        # The tie itself goes once its last load has moved, so its master
        # is taken first.
        set tie_master [$tie getMaster]
        set net "NULL"
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            continue
        }
        # Macro pins by macro, in order along the edge
        set by_macro [dict create]
        foreach iterm [tie_loads $net] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            dict lappend by_macro [$inst getName] [list $x $y $iterm]
        }
        dict for {macro_name pins} $by_macro {
            set macro [$block findInst $macro_name]
            set box   [$macro getBBox]
            set halo  [$macro getHalo]
            set pins  [lsort -integer -index 0 $pins]
            set groups {}
            set group  {}
            foreach pin $pins {
                if {[llength $group] == $tie_group ||
                    ([llength $group] > 0 && [lindex $pin 0] - [lindex $group 0 0] > $span)} {
                    lappend groups $group
                    set group {}
                }
                lappend group $pin
            }
            if {[llength $group] > 0} {
                lappend groups $group
            }
            foreach group $groups {
                # The tie stands just outside the halo on the pins' side,
                # under the group's middle.
                set xs [lmap pin $group {lindex $pin 0}]
                set x  [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
                set y  [lindex $group 0 1]
                if {$y - [$box yMin] < [$box yMax] - $y} {
                    set y [expr {[$box yMin] - [$halo yMin] - 2 * $dbu}]
                } else {
                    set y [expr {[$box yMax] + [$halo yMax] + 2 * $dbu}]
                }
                set name "tie_${kind}_[incr made]"
                set cell [odb::dbInst_create $block $tie_master $name]
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                set tie_net [odb::dbNet_create $block ${name}_net]
                foreach term [$cell getITerms] {
                    if {[$term isOutputSignal]} {
                        $term connect $tie_net
                    }
                }
                foreach pin $group {
                    set iterm [lindex $pin 2]
                    set old   [$iterm getNet]
                    $iterm disconnect
                    $iterm connect $tie_net
                    incr moved
                    remove_dangling $old
                }
                set_dont_touch [get_nets ${name}_net]
            }
        }
    }
    puts "ties: $moved macro pins on $made shared tie cells"
    return $made
}
