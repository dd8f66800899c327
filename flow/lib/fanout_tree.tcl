# ===========================================================================
# fanout_tree.tcl : planned buffer trees for nets of wide fan-out
# ===========================================================================
#
# Each window flop of the register file feeds the first mux level of all 33
# read ports, which placement spreads over the three lane bands. Synthesis
# buffers such a net with buf_1 cells before anything is placed, and design
# repair added more (a chain of three buf_1, 2.1 ns, in run R4). Here each
# such net gets one level of buffers planned from the placement: the
# buffers of synthesis are taken out, the loads are split by place into
# groups of at most tree_group pins, and each group gets a buffer of the
# tree cell at the group's centre. The buffers are kept from resizing. The flop then drives a handful of
# buffers, each buffer a cluster of nearby gates. Needs a global placement.

# Splits a list of {pin x y} items into groups of at most $limit items:
# halves along the wider spread, at the median, until each part fits.
proc split_by_place {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$x_spread >= $y_spread ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_by_place [lrange $sorted $half end] $limit]]
}

# Takes out the buffers that synthesis put below a net: each buffer's loads
# move up to the net, and the buffer and its net go. Stops at a buffer
# whose net reaches a port. Returns the number of buffers taken out.
proc flatten_buffers {net} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} {
                continue
            }
            set buffer [$iterm getInst]
            set output ""
            foreach other [$buffer getITerms] {
                if {[$other isOutputSignal]} {
                    set output [$other getNet]
                }
            }
            if {$output eq "" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
                continue
            }
            foreach load [$output getITerms] {
                if {[$load isInputSignal]} {
                    $load disconnect
                    $load connect $net
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr removed
            set found 1
            break
        }
    }
    return $removed
}

# Builds the tree of one net. Returns the number of buffers added.
proc build_fanout_tree {net cell limit prefix} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
        lappend items [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {[llength $items] <= $limit} {
        return 0
    }
    set added 0
    foreach group [split_by_place $items $limit] {
        set pins [lmap item $group {lindex $item 0}]
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
                        -buffer_name $prefix -net_name $prefix]
        # Kept from resizing: repair sized R5's planned buf_2 leaves down
        # to buf_1 (1.2 ns on 0.24 pF). Its net stays open to repair.
        set_dont_touch $buffer
        incr added
    }
    return $added
}

# Trees for the output nets of every instance whose name matches a pattern.
proc build_fanout_trees {pattern output cell limit prefix} {
    set nets      0
    set added     0
    set flattened 0
    # The drivers are listed first: taking buffers out destroys instances.
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend drivers $inst
        }
    }
    foreach inst $drivers {
        set iterm [$inst findITerm $output]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr flattened [flatten_buffers [$iterm getNet]]
        set count [build_fanout_tree [$iterm getNet] $cell $limit $prefix]
        if {$count > 0} {
            incr nets
            incr added $count
        }
    }
    puts "fanout_tree: $flattened buffers of synthesis taken out, $added buffers of $cell on $nets nets of $pattern"
    if {$nets == 0} {
        error "fanout_tree: no net of $pattern has over $limit loads"
    }
    return $added
}
