# ===========================================================================
# targets.tcl : placed design against the floorplan and scan targets
# ===========================================================================

# Settings
# CHECK_DB is the placed database, NETLIST the synthesized netlist. The
# targets are the specification's and the plan's.
set database $::env(CHECK_DB)
set netlist  $::env(NETLIST)
set report   $::env(CHECK_REPORT)

set target_utilization 56.0
set utilization_error  0.5
set target_aspect      1.5
set aspect_error       0.01
set halo_min           20.0
set channel_min        40.0
# A narrowed edge (floorplan document, section 2): where two macros face
# each other across a gap that carries no cells, the gap may be under
# channel_min if it is one keep-out, the two halos meeting, and at least
# narrow_gap_min wide.
set narrow_gap_min     10.0
set chain_spread_share 0.01
set macro_orients      {R0 MX MY R180}
# Spare cells (floorplan and clocking document, section 8; design review
# M-2): every spare
# instance name starts with spare_prefix, and a spare's inputs are tied to
# tie cells of its group. tie_outputs names the tie cells' output pins.
set spare_prefix       spare_
set tie_outputs        {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set allowed_layers     {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set pin_sides {
    west  {clk rst_n pix_in_*}
    east  {pix_out_*}
    south {scan_* test_mode}
}

source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set lines    {}
set failures 0
# Listed misses
# A miss whose key starts a row of signoff/pending is printed as LIST and
# does not fail the check; every other miss does.
set listed {}
if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    foreach row [split [read $pending] "\n"] {
        if {[regexp {^([A-Za-z_]+)\s} $row -> key]} {
            lappend listed $key
        }
    }
    close $pending
}

proc result {passed text {key ""}} {
    if {$passed} {
        set mark "ok"
    } elseif {$key ne "" && $key in $::listed} {
        set mark "LIST"
    } else {
        set mark "MISS"
        incr ::failures
    }
    lappend ::lines [format "%-4s %s" $mark $text]
}
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Outline
set die    [$block getDieArea]
set aspect [expr {[$die dx] / double([$die dy])}]
result [expr {abs($aspect - $target_aspect) <= $target_aspect * $aspect_error}] \
    [format "die %.2f x %.2f um, aspect %.4f (target %.2f)" [microns [$die dx]] [microns [$die dy]] $aspect $target_aspect]

# Utilization
# Standard-cell area over the core less macros and halos. The starting
# figure counts the synthesized netlist with every flop at its scan twin's
# area; the placed one counts the cells as placed, repair included.
set figures   [utilization_figures]
set free_area [dict get $figures free_area]
set handle [open $netlist]
set text   [read $handle]
close $handle
set synth_area 0.0
set synth_cells 0
foreach {match name} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s+\S+\s*\(} $text] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "targets: cell $name of the netlist has no LEF"
    }
    set synth_area [expr {$synth_area + [scan_cell_area $master]}]
    incr synth_cells
}
if {$synth_cells == 0} {
    error "targets: no standard cell read from $netlist"
}
set starting [expr {100.0 * $synth_area / $free_area}]
set placed   [expr {100.0 * [dict get $figures utilization]}]
result [expr {abs($starting - $target_utilization) <= $utilization_error}] \
    [format "starting utilization %.2f %% (%d cells, %.0f um2 with scan, free area %.0f um2; target %.1f %%)" \
        $starting $synth_cells $synth_area $free_area $target_utilization] \
    utilization
lappend lines [format "     placed utilization %.2f %% (%.0f um2)" $placed [dict get $figures cell_area]]

# Macros
# Orientation, halo and the channels between macros.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    error "targets: no macro in $database"
}
set halo_dbu [expr {round($halo_min * $dbu)}]
# Halo sides as placed: west, south, east, north.
proc halo_sides {inst} {
    set halo [$inst getHalo]
    return [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
}
# The macro that faces a side of another across a gap, with the gap, or
# an empty list.
proc facing {inst side macros} {
    set a [$inst getBBox]
    set best {}
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set b [$other getBBox]
        set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        switch $side {
            0 { set gap [expr {[$a xMin] - [$b xMax]}]; set overlap $overlap_y }
            1 { set gap [expr {[$a yMin] - [$b yMax]}]; set overlap $overlap_x }
            2 { set gap [expr {[$b xMin] - [$a xMax]}]; set overlap $overlap_y }
            3 { set gap [expr {[$b yMin] - [$a yMax]}]; set overlap $overlap_x }
        }
        if {$gap >= 0 && $overlap > 0 && ($best eq {} || $gap < [lindex $best 1])} {
            set best [list $other $gap]
        }
    }
    return $best
}
set opposite {2 3 0 1}
set side_names {west south east north}
set narrowed_pairs {}
foreach inst $macros {
    set name [$inst getName]
    result [expr {[lsearch -exact $macro_orients [$inst getOrient]] >= 0}] "macro $name orientation [$inst getOrient]"
    if {[$inst getHalo] eq "NULL"} {
        result 0 "macro $name has no halo"
        continue
    }
    set sides [halo_sides $inst]
    for {set side 0} {$side < 4} {incr side} {
        set width [lindex $sides $side]
        if {$width >= $halo_dbu} {
            continue
        }
        # A narrowed edge must face a macro whose own halo closes the gap.
        set found [facing $inst $side $macros]
        set text [format "macro %s %s halo %.2f um" $name [lindex $side_names $side] [microns $width]]
        if {$found eq {}} {
            result 0 "$text faces no macro"
            continue
        }
        lassign $found other gap
        set other_width [lindex [halo_sides $other] [lindex $opposite $side]]
        set closed [expr {abs($width + $other_width - $gap) <= 1}]
        set wide_enough [expr {[microns $gap] >= $narrow_gap_min}]
        result [expr {$closed && $wide_enough}] \
            [format "%s: gap %.2f um to %s, one keep-out %s, at least %.1f um" $text [microns $gap] \
                 [$other getName] [expr {$closed ? "yes" : "no"}] $narrow_gap_min]
        lappend narrowed_pairs [lsort [list $name [$other getName]]]
    }
}
result 1 "every other macro edge has a halo of $halo_min um or more"
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], 0)}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax], 0)}]
        set gap   [microns [expr {max($gap_x, $gap_y)}]]
        set pair  [lsort [list [$first getName] [$second getName]]]
        if {$gap < $channel_min && [lsearch -exact $narrowed_pairs $pair] < 0} {
            result 0 [format "channel %.1f um between %s and %s" $gap [$first getName] [$second getName]]
        }
    }
}
result 1 "channels between macros $channel_min um or more, where not narrowed or listed above"

# Keep-outs
# No standard cell may stand in a macro's halo, as each macro's halo box
# draws it.
set intruders {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        lassign [halo_sides $macro] west south east north
        if {[$box xMax] > [$keep xMin] - $west && [$box xMin] < [$keep xMax] + $east &&
            [$box yMax] > [$keep yMin] - $south && [$box yMin] < [$keep yMax] + $north} {
            lappend intruders "[$inst getName] at [$macro getName]"
        }
    }
}
result [expr {[llength $intruders] == 0}] \
    "[llength $intruders] standard cells in the macro keep-outs [lrange $intruders 0 4]"

# Pin sides
set side_of [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net isSpecial]} {
        continue
    }
    set name [$bterm getName]
    set box  [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side inside
    }
    set wanted ""
    dict for {edge patterns} $pin_sides {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    dict incr side_of "$side $wanted"
    if {$wanted eq ""} {
        result 0 "port $name has no side in the plan"
    } elseif {$side ne $wanted} {
        result 0 "port $name on the $side edge, planned $wanted"
    }
}
dict for {pair count} $side_of {
    lassign $pair side wanted
    result [expr {$side eq $wanted}] "$count ports on the $side edge (planned $wanted)"
}

# Scan chains
# Each chain is traced from its scan input through buffers and inverters,
# which repair puts on long nets, and through the delay cells that hold
# repair puts on shift paths of a routed database, to a scan pin (SCD),
# then from that flop's Q to the next, until its scan output.
set scan_masters [dict values $scan_twins]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
        incr scan_flops
    }
}

# A net is tied when tie cells' outputs alone drive it: at least one tie
# output, no port, and every other pin on it a signal input. The same rule
# stands in checks/hold_share.tcl, checks/scan_flush/scan_flush.tcl (on the
# netlist) and checks/spare_bad.tcl; the four must agree.
proc tied_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set ties 0
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getMaster]
        set pin  [[$iterm getMTerm] getName]
        if {[dict exists $::tie_outputs [$cell getName]] && [dict get $::tie_outputs [$cell getName]] eq $pin} {
            incr ties
        } elseif {![$iterm isInputSignal]} {
            return 0
        }
    }
    return [expr {$ties > 0}]
}
proc clock_tied {inst} {
    set clock [$inst findITerm CLK]
    return [expr {$clock ne "NULL" && [tied_net [$clock getNet]]}]
}

proc scan_successors {net} {
    set found {}
    set queue [list $net]
    set seen  {}
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[lsearch -exact $seen $net] >= 0} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set lengths  {}
set in_chain [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in_name  "$scan_in_port\[$chain\]"
    set out_name "$scan_out_port\[$chain\]"
    set bterm [$block findBTerm $in_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        result 0 "chain $chain: no net on $in_name"
        continue
    }
    set net    [$bterm getNet]
    set length 0
    set last   ""
    set state  open
    while {$length <= $scan_flops} {
        set next  [scan_successors $net]
        set flops [lsearch -all -inline -index 0 $next flop]
        set ports [lsearch -all -inline -index 0 $next port]
        if {[llength $flops] > 1} {
            set state "forks after [expr {$last eq "" ? $in_name : [$last getName]}]"
            break
        }
        if {[llength $flops] == 1} {
            set last [lindex $flops 0 1]
            dict set in_chain [$last getName] $chain
            incr length
            set net [[$last findITerm Q] getNet]
            continue
        }
        if {[llength $ports] == 1 && [lindex $ports 0 1] eq $out_name} {
            set state closed
        } else {
            set state "ends at [lsort -unique [lmap port $ports {lindex $port 1}]]"
        }
        break
    }
    if {$state eq "closed" && $last ne "" && [string match $scan_synchronizer [$last getName]]} {
        set state "ends on the synchronizer flop [$last getName]"
    }
    result [expr {$state eq "closed"}] "chain $chain: $length flops from $in_name, $state"
    lappend lengths $length
}
result [expr {[llength $lengths] == $scan_chain_count}] "[llength $lengths] chains traced, $scan_chain_count planned"

# Flops outside the chains
# A scan flop that no chain reaches is a spare only if its name has the
# spare prefix and its clock pin is tied: it is counted apart and not held
# against the chains. Any other flop outside the chains is a miss, named
# with its reason. A used spare (spare name, real clock) is a chain flop.
# A chain flop with a tied clock cannot shift and is a miss too. Where the
# database has no spare flop and no such miss, these lines do not appear,
# so releases 1.1 and 1.2 read as before.
set spare_flops   0
set outside       {}
set tied_in_chain {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set name [$inst getName]
    set tied [clock_tied $inst]
    set spare_name [string match ${spare_prefix}* $name]
    if {[dict exists $in_chain $name]} {
        if {$tied} {
            lappend tied_in_chain $name
        }
    } elseif {$tied && $spare_name} {
        incr spare_flops
    } elseif {$tied} {
        lappend outside "$name (clock tied, no spare prefix)"
    } elseif {$spare_name} {
        lappend outside "$name (spare prefix, clock not tied)"
    } else {
        lappend outside "$name (no spare prefix, clock not tied)"
    }
}
set chain_flops [expr {$scan_flops - $spare_flops}]
if {[llength $lengths] > 0} {
    set total  [tcl::mathop::+ {*}$lengths]
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    set allowed [expr {max(1, int(ceil($chain_spread_share * $total / [llength $lengths])))}]
    if {$spare_flops == 0} {
        result [expr {$total == $scan_flops}] "$total of $scan_flops scan flops in the chains"
    } else {
        result [expr {$total == $chain_flops}] \
            "$total of $chain_flops scan flops in the chains ($scan_flops less $spare_flops spare flops)"
    }
    result [expr {$spread <= $allowed}] "chain lengths $lengths differ by $spread flops (at most $allowed)"
}
if {$spare_flops > 0} {
    result 1 "$spare_flops spare flops, clock tied, outside the chains (prefix $spare_prefix)"
}
if {[llength $outside] > 0} {
    result 0 "[llength $outside] scan flops outside the chains and no spare: [join [lrange $outside 0 4] {, }]"
}
if {[llength $tied_in_chain] > 0} {
    result 0 "[llength $tied_in_chain] chain flops with a tied clock: [join [lrange $tied_in_chain 0 4] {, }]"
}

# Routing layers
# The flow's signal range, the supply wiring and the pins keep to Metal1 to
# TopMetal1; nothing lies on TopMetal2.
lassign [split $signal_layers -] bottom_layer top_layer
result [expr {[lsearch -exact $allowed_layers $bottom_layer] >= 0 && [lsearch -exact $allowed_layers $top_layer] >= 0}] \
    "signal routing $signal_layers"
set outside [dict create]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [lsearch -exact $allowed_layers [$layer getName]] < 0} {
                dict incr outside "supply [$layer getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[lsearch -exact $allowed_layers [$layer getName]] < 0} {
                dict incr outside "pin [$layer getName]"
            }
        }
    }
}
if {[dict size $outside] == 0} {
    result 1 "supply wiring and pins on Metal1 to TopMetal1 only"
}
dict for {what count} $outside {
    result 0 "$count shapes of $what"
}

# Verdict
lappend lines "targets: [expr {$failures == 0 ? "pass" : "FAIL ($failures misses)"}]"
set handle [open $report w]
puts $handle "Targets of $database"
puts $handle [join $lines \n]
close $handle
puts "Targets of $database"
puts [join $lines \n]
if {$failures > 0} {
    exit 1
}
