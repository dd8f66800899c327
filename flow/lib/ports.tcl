# ===========================================================================
# ports.tcl : port buffers and the delay in front of the reset synchronizer
# ===========================================================================
#
# Needs edit.tcl (is_buffer) and a placed design.

# A port is open when its net reaches anything but one buffer: an input
# with any other load or more than one, an output driven by anything but
# a buffer that drives the port alone. The clock port is left to the tree.
proc port_is_open {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set cells {}
    foreach iterm [$net getITerms] {
        lappend cells [$iterm getInst]
    }
    if {[llength [$net getBTerms]] != 1 || [llength $cells] != 1} {
        return [expr {[llength $cells] > 0}]
    }
    return [expr {![is_buffer [lindex $cells 0]]}]
}

# Puts one buffer of the given cell at each open port, except clocks and
# ports whose net drives or takes nothing. Reports each port buffered.
proc buffer_open_ports {cell} {
    set block  [ord::get_db_block]
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clocks [get_full_name $source]
        }
    }
    set count  0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || [lsearch -exact $clocks $name] >= 0} {
            continue
        }
        if {![port_is_open $bterm]} {
            continue
        }
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT"} {
            # After the port's driver: the buffer takes every load.
            insert_buffer -buffer_cell $cell -net [$net getName] \
                -buffer_name port_buffer -net_name port_net
        } else {
            # Before the port: the buffer drives the port alone.
            insert_buffer -buffer_cell $cell -load_pins [get_ports $name] \
                -buffer_name port_buffer -net_name port_net
        }
        incr count
    }
    puts "ports: $count port buffers of $cell"
    return $count
}

# Puts a delay cell in front of the named pin of every instance that
# matches a pattern, one for each net that reaches those pins, and keeps it
# from repair.
proc delay_reset_pins {pattern pin cell} {
    set by_net [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "ports: [$inst getName] has no connected $pin pin"
        }
        dict lappend by_net [[$iterm getNet] getName] \
            [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
    }
    if {[dict size $by_net] == 0} {
        error "ports: no $pin pin of $pattern"
    }
    set delays {}
    dict for {net pins} $by_net {
        set delay [insert_buffer -buffer_cell $cell -load_pins $pins \
                       -buffer_name reset_delay -net_name reset_delay]
        set_dont_touch $delay
        lappend delays $delay
        puts "ports: $cell in front of [llength $pins] $pin pins of $pattern on net $net"
    }
    return $delays
}
