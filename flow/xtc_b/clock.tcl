# ===========================================================================
# clock.tcl : clock-tree plan of revision B of xtc
# ===========================================================================

# Release 1.1's plan (flow/xtc/clock.tcl: macro clock advance, tap chains,
# advance report) with a tree built for power: the smallest buffers that
# meet the slew limit and the skew bound at the slow corner, and a short
# chain at the root that puts back the latency that the smaller tree
# loses, so that the chip's tree, balanced to release 1.3's insertion
# delay, needs no change (floorplan and clocking document, section 9;
# design review R-1 and R-3).

# Plan values
# The fanout limit is the Liberty default_max_fanout of the kit's cells,
# which the tree's own nets must meet too. Macros are clocked early by the
# advance below, so that their 5.2 ns clock-to-output fits the period; it
# may miss by the error given. A macro's tap is sought among tree nets
# with a pin within the reach, directly, or within the buffer reach behind
# a chain of one to three tap buffers, each of which the search takes to add
# the tap delay at first. The free tree near a macro can be all leaves,
# since its capture registers sit behind clock gates, so a buffered tap
# may reach further. The hold margins are for repair alone.
set clock_fanout        8
set clock_buffers       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_buffer   sg13g2_buf_4
set clock_root_buffer   sg13g2_buf_16
# Root chain: cells of this type are put between the clock port and the
# tree, one at a time, until the mean register arrival at the slow corner
# (placement estimates) comes nearest the target, judged together with the
# fast corner. The targets are release 1.1's own figures at this stage
# (its 4_cts.odb, read by the same estimate: 1.875 ns slow, 0.833 ns fast),
# whose sign-off read 1.748 and 0.779 ns after routing (release 1.3).
# Non-default rules: none. The clock trunks route on Metal4 to TopMetal1,
# and over a macro only Metal5 and TopMetal1 are free; with the builder's
# double-spaced rule on half the levels, the first revision B route stalled
# at 54 to 109 shorts on those two layers over the line buffer and lane
# G's pair (run record R22).
set clock_tree_extra    {-apply_ndr none}
# Clock gates whose registers span more than this (um) are copied, one
# copy for each part of their registers within it; 0 copies none.
set gate_span           0
set root_chain_cell     sg13g2_buf_4
set root_chain_target   {slow 1.875 fast 0.833}
set root_chain_limit    12
set clock_skew_limit    0.100
set clock_scene         slow
set macro_masters       RM_IHPSG13_*
set macro_clock_pin     A_CLK
set macro_advance       0.300
set macro_advance_error 0.100
set macro_tap_reach     250.0
set macro_buffer_reach  600.0
set macro_tap_chains    {
    sg13g2_buf_1
    sg13g2_buf_2
    sg13g2_buf_4
    sg13g2_buf_8
    {sg13g2_buf_1 sg13g2_buf_4}
    {sg13g2_buf_2 sg13g2_buf_4}
    {sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_4}
    {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4}
}
set macro_tap_delay     0.200
set macro_tap_tries     6
set window_gates        u_winrf.g_column*
set clock_gate_masters  sg13g2_*lgcp_*
set hold_margin         0.050
set macro_hold_margin   0.100

# A check that needs only the values above stops here.
if {[info exists ::clock_plan_only]} {
    return
}

set block [ord::get_db_block]

# Nets below a clock net
# Walks through the tree's buffers only, so that every net found carries
# the clock with its own polarity.
proc tree_nets {root buffers} {
    set found [list $root]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[lsearch -exact $buffers [[$inst getMaster] getName]] < 0} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# Pin of a net's driver
proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    return ""
}

# Tree cells by master and stage
# Walks the tree from the clock port through buffers and clock gates; a
# cell's stage is its count of tree cells from the port, itself included.
# Appends a table to the stage's tree report.
proc report_tree_cells {title} {
    set block [ord::get_db_block]
    set counts [dict create]
    set queue  [list [list [[$block findBTerm clk] getNet] 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            if {[lsearch -exact $::clock_buffers $master] < 0 && ![string match $::clock_gate_masters $master]} {
                continue
            }
            dict incr counts "[expr {$depth + 1}] $master"
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    set handle [open $::env(REPORTS)/4_cts_tree.rpt a]
    puts $handle "Clock tree cells by stage and master: $title"
    foreach key [lsort -dictionary [dict keys $counts]] {
        puts $handle [format "  stage %-4s %-20s %6d" {*}$key [dict get $counts $key]]
    }
    puts $handle ""
    close $handle
}
file delete $::env(REPORTS)/4_cts_tree.rpt

# Macro clock pins off the tree
# The tree would balance the macros with the registers. They are taken off
# their clock net here and hung on an earlier tap once the tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![string match $macro_masters [[$inst getMaster] getName]]} {
        continue
    }
    set iterm [$inst findITerm $macro_clock_pin]
    lappend macro_clocks $inst [$iterm getNet]
    $iterm disconnect
}
puts "clock plan: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off the tree"

# Clock gates near their registers
# A clock gate's registers can lie all over the block: the packet
# decoder's staging words and tap map feed every lane, and a lane's
# product gates span the lane band (up to 1,900 x 1,160 um in revision B's
# placement). The tree then runs from the gate to all of them, up to
# 1.0 ns after the gate, and the builder pads every other branch to that
# (run record R22). Each gate whose registers span more than gate_span in
# x or y is copied: its registers are split by recursive bisection of
# their places until each part spans at most gate_span, and each part gets
# a copy of the gate at its centre, with the same clock, enable and test
# enable. A copy's name is the gate's with _part and its index.
proc gate_parts {points span} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($wide, $tall) <= $span || [llength $points] < 2} {
        return [list $points]
    }
    set axis   [expr {$wide >= $tall ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [gate_parts [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [gate_parts [lrange $sorted $half end] $span]]
}
set gate_copies 0
set gate_count  0
if {$gate_span > 0} {
    set dbu [$block getDbUnitsPerMicron]
    foreach gate [$block getInsts] {
        if {![string match $clock_gate_masters [[$gate getMaster] getName]]} {
            continue
        }
        incr gate_count
        set gclk [[$gate findITerm GCLK] getNet]
        set points {}
        foreach iterm [$gclk getITerms] {
            if {[$iterm getInst] eq $gate} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lappend points [list $x $y $iterm]
        }
        set parts [gate_parts $points [expr {round($gate_span * $dbu)}]]
        set index 0
        foreach part $parts {
            set xs [lmap point $part {lindex $point 0}]
            set ys [lmap point $part {lindex $point 1}]
            set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            if {$index == 0} {
                # the gate itself serves the first part, at its centre
                $gate setLocation $cx $cy
                $gate setPlacementStatus PLACED
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$index"]
                foreach pin {CLK GATE SCE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "[$gclk getName]_part$index"]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                foreach point $part {
                    set iterm [lindex $point 2]
                    $iterm disconnect
                    $iterm connect $net
                }
                $copy setLocation $cx $cy
                $copy setPlacementStatus PLACED
                incr gate_copies
            }
            incr index
        }
    }
    global_connect
    detailed_placement
    puts "clock plan: $gate_count clock gates, $gate_copies copies for parts within $gate_span um"
}

# Tree
# The tree is built for the slow corner, the session's first. Leaf
# clusters hold at most the fanout limit. The router's own skew bound,
# which the tools' clock_tree hook adds, keeps the builder from spending
# skew on data paths, which would undo the balance of the gated window
# columns against the free registers.
set_propagated_clock [all_clocks]
set tree_options [list \
    {*}$clock_tree_extra \
    -buf_list               $clock_buffers \
    -root_buf               $clock_root_buffer \
    -sink_clustering_size   $clock_fanout]
tool_hook clock_tree
clock_tree_synthesis {*}$tree_options
estimate_parasitics -placement
report_tree_cells "tree as built"

# Leaves for power
# A leaf drives at most eight register clock pins in a small cluster. The
# builder's leaves are mostly buf_8 (release 1.1: 633 of 778); each one
# that drives register clock pins alone becomes the leaf type, in place,
# so that the tree keeps its shape and its latency grows only by the
# smaller leaves' own delay. Built with the leaf type from the start, the
# builder made a third more leaves, half-filled, and a tree 0.1 to 0.4 ns
# later (run record R22). The leaves are kept from repair.
proc drives_sinks_only {inst} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
            return 0
        }
    }
    return 1
}
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]
set leaves_swapped 0
set leaves_kept    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $clock_buffers $master] < 0 || ![drives_sinks_only $inst]} {
        continue
    }
    if {$master ne $clock_leaf_buffer && [lsearch -exact $clock_buffers $master] > [lsearch -exact $clock_buffers $clock_leaf_buffer]} {
        $inst swapMaster $leaf_master
        incr leaves_swapped
    } else {
        incr leaves_kept
    }
    set_dont_touch [get_cells [$inst getName]]
}
estimate_parasitics -placement
puts "clock plan: $leaves_swapped leaves made $clock_leaf_buffer, $leaves_kept were $clock_leaf_buffer or smaller"
report_tree_cells "leaves made $clock_leaf_buffer"

# Root chain
# The port's net drives the chain's first cell; the last drives every load
# that the port's net drove. The cells stand at the first load's place and
# are legalized with the repair after the tree; they are kept from repair.
proc clock_port_net {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getName] eq "clk"} {
            return [$bterm getNet]
        }
    }
    error "clock plan: no port clk"
}
proc add_root_cell {index} {
    set block [ord::get_db_block]
    set port  [clock_port_net]
    set loads [$port getITerms]
    lassign [[lindex $loads 0] getAvgXY] found x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::root_chain_cell] clock_root_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_root_net_$index]
    $net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$inst findITerm X] connect $net
    [$inst findITerm A] connect $port
    return $inst
}
proc remove_root_cell {inst} {
    set port [clock_port_net]
    set net  [[$inst findITerm X] getNet]
    [$inst findITerm A] disconnect
    foreach load [$net getITerms] {
        if {[$load getInst] ne $inst} {
            $load disconnect
            $load connect $port
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
proc root_chain_miss {} {
    set worst 0.0
    dict for {corner target} $::root_chain_target {
        set worst [expr {max($worst, abs([mean_clock_arrival clk $corner] - $target))}]
    }
    return $worst
}
# The tree stands: the arrival is measured as after the stage (constraints
# read again with the tree built, clocks propagated).
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set chain {}
set best_count 0
set best_miss  [root_chain_miss]
set chain_lines [list [format "root chain of %d: mean arrival slow %.3f fast %.3f ns" 0 \
    [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]]
for {set index 0} {$index < $root_chain_limit} {incr index} {
    lappend chain [add_root_cell $index]
    estimate_parasitics -placement
    set miss [root_chain_miss]
    lappend chain_lines [format "root chain of %d: mean arrival slow %.3f fast %.3f ns" [llength $chain] \
        [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
    if {$miss < $best_miss} {
        set best_miss  $miss
        set best_count [llength $chain]
    }
    if {[mean_clock_arrival clk slow] > [dict get $root_chain_target slow]} {
        break
    }
}
while {[llength $chain] > $best_count} {
    remove_root_cell [lindex $chain end]
    set chain [lrange $chain 0 end-1]
}
foreach inst $chain {
    set_dont_touch [get_cells [$inst getName]]
}
estimate_parasitics -placement
lappend chain_lines [format "root chain kept: %d cells of %s, mean arrival slow %.3f fast %.3f ns (targets %s)" \
    [llength $chain] $root_chain_cell [mean_clock_arrival clk slow] [mean_clock_arrival clk fast] $root_chain_target]
set handle [open $::env(REPORTS)/4_cts_root_chain.rpt w]
puts $handle [join $chain_lines \n]
close $handle
puts [join $chain_lines \n]

# Tap buffers beside a macro clock pin
# A chain of the given cells that ends on the pin. The cells stand just
# outside the halo on the side of the macro's pins, where legalization
# keeps them near. Returns the cells, the first one to be driven.
proc tap_chain {macro pin_name cells name} {
    set block [ord::get_db_block]
    set bbox  [$macro getBBox]
    lassign [[$macro findITerm $pin_name] getAvgXY] found x y
    set offset [ord::microns_to_dbu 24.0]
    if {$y - [$bbox yMin] < [$bbox yMax] - $y} {
        set y [expr {[$bbox yMin] - $offset}]
    } else {
        set y [expr {[$bbox yMax] + $offset}]
    }
    set chain {}
    set load  [$macro findITerm $pin_name]
    set index [llength $cells]
    foreach cell [lreverse $cells] {
        incr index -1
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_$index]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        # The net takes another name than its buffer, or the written
        # netlist declares one name twice.
        set net [odb::dbNet_create $block ${name}_net_$index]
        $net setSigType CLOCK
        [$inst findITerm X] connect $net
        $load connect $net
        set load  [$inst findITerm A]
        set chain [linsert $chain 0 $inst]
    }
    return $chain
}

# Removes a tap chain with its nets
proc remove_chain {chain} {
    foreach inst $chain {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Macro clock pins on early taps
# Each macro takes a tree net below its own clock net, with a pin within
# reach of the macro's clock pin, whose driver comes near the capture
# registers' mean arrival less the advance. The pin hangs on the net
# itself or behind a tap chain. For each choice the nets are tried in
# the order that the delay from the net's driver to the macro's pin
# predicts, and each try corrects that delay from its own timing, with the
# new wires estimated, since a buffered tap can reach hundreds of microns.
# The tree's nets are listed before any tap is made, so that no macro
# hangs on another's tap.
set tree_of [dict create]
foreach {macro clock_net} $macro_clocks {
    if {![dict exists $tree_of $clock_net]} {
        dict set tree_of $clock_net [tree_nets $clock_net $clock_buffers]
    }
}

set macro_report {}
foreach {macro clock_net} $macro_clocks {
    set name     [$macro getName]
    set pin      $name/$macro_clock_pin
    set iterm    [$macro findITerm $macro_clock_pin]
    set captures [capture_clock_pins $macro]
    if {[llength $captures] == 0} {
        error "clock plan: macro $name has no capture register"
    }

    # Candidate nets with their drivers' arrival
    lassign [$iterm getAvgXY] found pin_x pin_y
    set candidates {}
    foreach net [dict get $tree_of $clock_net] {
        set driver [driver_pin $net]
        if {[string first / $driver] < 0} {
            continue
        }
        set distance 1e9
        foreach other [$net getITerms] {
            lassign [$other getAvgXY] found x y
            if {$found} {
                set distance [expr {min($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
            }
        }
        set distance [ord::dbu_to_microns $distance]
        if {$distance <= $macro_buffer_reach} {
            lappend candidates [list [late_arrival $driver $clock_scene] $net $distance]
        }
    }

    # Tries
    set best       {}
    set best_error 1e9
    foreach cells [concat {{}} $macro_tap_chains] {
        set lead      [expr {$macro_tap_delay * [llength $cells]}]
        set reach     [expr {[llength $cells] == 0 ? $macro_tap_reach : $macro_buffer_reach}]
        set remaining {}
        foreach candidate $candidates {
            if {[lindex $candidate 2] <= $reach} {
                lappend remaining $candidate
            }
        }
        for {set try 0} {$try < $macro_tap_tries && [llength $remaining] > 0} {incr try} {
            set target [expr {[mean_arrival $captures $clock_scene] - $macro_advance}]
            set pick   0
            set miss   1e9
            for {set index 0} {$index < [llength $remaining]} {incr index} {
                set arrival [lindex $remaining $index 0]
                if {abs($arrival + $lead - $target) < $miss} {
                    set miss [expr {abs($arrival + $lead - $target)}]
                    set pick $index
                }
            }
            lassign [lindex $remaining $pick] driver_arrival net distance
            set remaining [lreplace $remaining $pick $pick]

            set chain {}
            if {[llength $cells] == 0} {
                $iterm connect $net
            } else {
                set chain [tap_chain $macro $macro_clock_pin $cells ${name}_clock_tap]
                [[lindex $chain 0] findITerm A] connect $net
            }
            estimate_parasitics -placement
            lassign [advance_now $pin $captures $clock_scene] advance capture_mean
            set lead  [expr {$capture_mean - $advance - $driver_arrival}]
            set error [expr {abs($advance - $macro_advance)}]
            puts [format "clock plan: try %s on %s behind {%s}: advance %.3f ns" $name [$net getName] $cells $advance]
            if {$error < $best_error} {
                set best       [list $cells $net]
                set best_error $error
            }
            $iterm disconnect
            remove_chain $chain
        }
    }

    # Chosen tap
    if {[llength $best] == 0} {
        error "clock plan: no tree net within $macro_buffer_reach um of $pin"
    }
    lassign $best cells net
    if {[llength $cells] == 0} {
        $iterm connect $net
    } else {
        set chain [tap_chain $macro $macro_clock_pin $cells ${name}_clock_tap]
        [[lindex $chain 0] findITerm A] connect $net
        foreach inst $chain {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    lappend macro_report $name [llength $captures] [expr {[llength $cells] ? [join $cells +] : "none"}] [$net getName]
    if {$best_error > $macro_advance_error} {
        puts [format "clock plan: %s misses the advance by %.3f ns" $name $best_error]
    }
}
global_connect
estimate_parasitics -placement
report_tree_cells "with the root chain and the macro taps"

# Advance report
set lines [list "Macro clock advance at scene $clock_scene, plan $macro_advance ns"]
lappend lines [format "%-36s %8s %10s %8s  %-40s %s" macro captures advance_ns error_ns tap_cells tap_net]
foreach {name count cell tap} $macro_report {
    set macro    [$block findInst $name]
    set captures [capture_clock_pins $macro]
    set advance  [lindex [advance_now $name/$macro_clock_pin $captures $clock_scene] 0]
    lappend lines [format "%-36s %8d %10.3f %8.3f  %-40s %s" $name $count $advance \
        [expr {$advance - $macro_advance}] $cell $tap]
}
set handle [open $::env(REPORTS)/4_cts_macro_advance.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
