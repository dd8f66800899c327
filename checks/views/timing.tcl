# ===========================================================================
# timing.tcl : port timing of the block or of its views
# ===========================================================================

# Settings
# Run by the router on sign-off's own views (flow/lib/signoff_views.tcl).
# CHECK_CORNER names the one corner of the session. CHECK_SIDE is block,
# for the final DEF with the views' SPEF (sign-off's extraction), or view,
# for the LEF and Liberty views read back in a top that holds one instance
# of the block. The settings stay in the array check, since the SDC files
# run at the global level and set names of their own.
set check(side)    $::env(CHECK_SIDE)
set check(views)   $::env(CHECK_VIEWS)
set check(out)     $::env(CHECK_OUT)
set check(design)  $::env(DESIGN)
set check(corner)  $::env(CHECK_CORNER)
source $::env(FLOW_DIR)/lib/signoff_views.tcl
source [file join [file dirname [info script]] ports.tcl]
if {[llength $check(corner)] != 1} {
    error "views check: one corner a session, not '$check(corner)'"
}
set check(spef)   $check(views)/spef/$check(design)_$check(corner).spef
set check(netlist) $check(views)/$check(design).v
file mkdir [file dirname $check(out)]
set check(handle) [open $check(out).part w]
signoff_read_libraries $check(corner)

proc record {args} {
    puts $::check(handle) [join $args \t]
}

# Edges of the outline {x0 y0 x1 y1} that a pin's shapes touch, as
# west,south or -
proc pin_edges {boxes outline} {
    lassign $outline x0 y0 x1 y1
    set edges {}
    foreach box $boxes {
        if {[$box xMin] <= $x0} { lappend edges west }
        if {[$box xMax] >= $x1} { lappend edges east }
        if {[$box yMin] <= $y0} { lappend edges south }
        if {[$box yMax] >= $y1} { lappend edges north }
    }
    return [expr {[llength $edges] ? [join [lsort -unique $edges] ,] : "-"}]
}

# Block
# The final DEF with the views' parasitics of this corner.
if {$check(side) eq "block"} {
    signoff_read_lefs
    read_def $::env(CHECK_DEF)
    read_spef $check(spef)
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    record die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes  {}
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes $box
                lappend layers [[$box getTechLayer] getName]
            }
        }
        set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        record block_pin [$bterm getName] [pin_edges $boxes $outline] {*}[lsort -unique $layers]
    }
}

# Views
# The LEF abstract and the Liberty view, linked into a top module whose
# ports are the final netlist's. The router reads the LEF and the timer
# the Liberty.
if {$check(side) eq "view"} {
    read_lef $::signoff_views(kit)/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $check(views)/$check(design).lef
    set master [[ord::get_db] findMaster $check(design)]
    if {$master eq "NULL"} {
        error "views check: no macro $check(design) in the LEF"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    record lef_size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
    foreach mterm [$master getMTerms] {
        set boxes  {}
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes $box
                lappend layers [[$box getTechLayer] getName]
            }
        }
        set edges [pin_edges $boxes [list 0 0 [$master getWidth] [$master getHeight]]]
        record lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $edges {*}[lsort -unique $layers]
    }
    set layers {}
    foreach box [$master getObstructions] {
        lappend layers [[$box getTechLayer] getName]
    }
    record lef_obstruction {*}[lsort -unique $layers]

    # The timer gives a macro's pins the Liberty's directions, so the LEF's
    # own are recorded before the Liberty is read.
    read_liberty $check(views)/lib/$check(design)_$check(corner).lib
    set cells [get_lib_cells */$check(design)]
    if {[llength $cells] != 1} {
        error "views check: [llength $cells] Liberty cells named $check(design)"
    }
    # The timer lists a bus as a pin of its own beside its bits: only the
    # bits are recorded, as the netlist gives them.
    set lib_pins {}
    foreach pin [get_lib_pins -of_objects $cells] {
        dict set lib_pins [get_property $pin name] [get_property $pin direction]
    }
    dict for {name direction} $lib_pins {
        if {[llength [dict keys $lib_pins "$name\\\[*"]] == 0} {
            record liberty_pin $name $direction
        }
    }

    set ports [netlist_ports $check(netlist)]
    set top   $check(design)_view_top
    set wrapper [file rootname $check(out)]_top.v
    set handle [open $wrapper w]
    puts $handle "module $top ([join [lmap port $ports {lindex $port 0}] {, }]);"
    foreach port $ports {
        lassign $port name direction msb lsb
        puts $handle [expr {$msb eq "" ? " $direction $name;" : " $direction \[$msb:$lsb\] $name;"}]
    }
    set connections [lmap port $ports {format ".%s(%s)" [lindex $port 0] [lindex $port 0]}]
    puts $handle " $check(design) u_block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design $top
}

# Constraints
# The func mode's own files, with the same drivers, loads, derates and
# uncertainty on both sides. The block reads them as sign-off does, with
# its tree built, so that its slacks are sign-off's. The view's top has no
# registers, so its port delays count from the clock port's edge. The
# figures below take each path's own arrival at the port, so they are
# times from the clock port's edge on both sides.
if {$check(side) eq "block"} {
    signoff_read_mode func $check(spef) 1
} else {
    signoff_read_mode func "" 0
}

# Port timing
# Setup and hold are the times before and after the clock port's edge
# between which a port must hold its value: for the worst path from the
# port, the period less its arrival and slack, and its early arrival less
# its hold slack. Clock-to-output is the late and the early arrival at an
# output port.
set period [get_property [get_clocks clk] period]
record period $period

# The worst path of a search, as a dict of the figures that the check
# reads: its slack, its arrival at its start and at its end, and whether
# it ends at a port. The timer frees a search's paths at the next search,
# so each is read at once.
proc worst_path {args} {
    set ends [find_timing_paths {*}$args]
    if {[llength $ends] != 1} {
        error "views check: [llength $ends] path ends for find_timing_paths $args"
    }
    set end      [lindex $ends 0]
    set endpoint [get_property $end endpoint]
    set points   [get_property $end points]
    return [dict create \
        slack    [get_property $end slack] \
        start    [get_property [lindex $points 0] arrival] \
        arrival  [get_property [lindex $points end] arrival] \
        to_port  [get_property $endpoint is_port] \
        endpoint [get_full_name $endpoint]]
}

foreach port [get_ports {pix_in_data[*] pix_in_valid pix_in_sol pix_in_pkt}] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set late  [worst_path -${edge}_from $port -path_delay max]
        set early [worst_path -${edge}_from $port -path_delay min]
        foreach end [list $late $early] {
            if {[dict get $end to_port]} {
                error "views check: $name reaches output [dict get $end endpoint] through logic alone"
            }
        }
        set setup [expr {$period - [dict get $late start] - [dict get $late slack]}]
        set hold  [expr {[dict get $early start] - [dict get $early slack]}]
        record setup_$edge $name $setup
        record hold_$edge  $name $hold
    }
}

foreach port [get_ports {pix_out_* pix_in_ready}] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        record output_late_$edge  $name [dict get [worst_path -${edge}_to $port -path_delay max] arrival]
        record output_early_$edge $name [dict get [worst_path -${edge}_to $port -path_delay min] arrival]
    }
}

# Sign-off's own port paths
# Every path of sign-off's timing table of this corner that starts at a
# pixel input or ends at a pixel output, timed again here. check.tcl holds
# the two slacks equal, so that the block's figures above are sign-off's.

# A port by its name, or a cell pin by its full name, whose brackets a
# pattern would read as a class
proc path_pin {name} {
    if {[regexp {^pix_(in|out)_} $name]} {
        return [get_ports $name]
    }
    return [get_pins [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
}

if {$check(side) eq "block"} {
    set table [open $::env(CHECK_SIGNOFF_TABLE)]
    set kinds {setup max hold min {output setup} max {output hold} min}
    while {[gets $table line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack" || ![dict exists $kinds [lindex $fields 2]]} {
            continue
        }
        lassign $fields - - kind - slack endpoint startpoint
        if {![regexp {^pix_(in|out)_} $startpoint] && ![regexp {^pix_(in|out)_} $endpoint]} {
            continue
        }
        set from [path_pin $startpoint]
        set to   [path_pin $endpoint]
        if {[llength $from] != 1 || [llength $to] != 1} {
            error "views check: sign-off's path from $startpoint to $endpoint is not in the layout"
        }
        # A register's output is no start of a path search: pass through it.
        set start [expr {[regexp {^pix_} $startpoint] ? "-from" : "-through"}]
        set path [worst_path $start $from -to $to -path_delay [dict get $kinds $kind]]
        record signoff_path [string map {{ } _} $kind] $startpoint $endpoint $slack [dict get $path slack]
    }
    close $table
}

# The figures are complete only once every port is done.
close $check(handle)
file rename -force $check(out).part $check(out)
