# ===========================================================================
# timing.tcl : port timing of the block or of its views
# ===========================================================================

# Settings
# FLOW_CORNERS names the one corner of the session. CHECK_SIDE is block,
# for the final database with the views' SPEF, or view, for the LEF and
# Liberty views read back in a top that holds one instance of the block.
# The settings stay in the array check, since the SDC files run at the
# global level and set names of their own.
set check(side)    $::env(CHECK_SIDE)
set check(views)   $::env(CHECK_VIEWS)
set check(out)     $::env(CHECK_OUT)
set check(design)  $::env(DESIGN)
source $::env(BLOCK_DIR)/setup.tcl
source [file join [file dirname [info script]] ports.tcl]
if {[llength $corners] != 1} {
    error "views check: one corner a session, not '$corners'"
}
set check(corner) [lindex $corners 0]
set check(spef)   $check(views)/spef/$check(design)_$check(corner).spef
set check(netlist) $check(views)/$check(design).v
file mkdir [file dirname $check(out)]
set check(handle) [open $check(out).part w]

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
# The final database with the views' parasitics of this corner.
if {$check(side) eq "block"} {
    read_db $::env(CHECK_DB)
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
    foreach pin [get_lib_pins -of_objects $cells] {
        record liberty_pin [get_property $pin name] [get_property $pin direction]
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
# The func mode's own files, read as before the clock tree, so that port
# delays count from the clock port's edge, as the Liberty view's tables
# do. Both sides take the same drivers, loads, derates and uncertainty.
set check(mode)           [dict get $modes func]
set ::clock_tree_built    0
set ::env(CASE_SCAN_EN)   [dict get $check(mode) scan_en]
set ::env(CASE_TEST_MODE) [dict get $check(mode) test_mode]
read_sdc $constraints_dir/$case_sdc
read_sdc $constraints_dir/[dict get $check(mode) sdc]
set_propagated_clock [all_clocks]
if {$check(side) eq "block"} {
    read_spef $check(spef)
}

# Port timing
# Setup and hold are the times before and after the clock port's edge
# between which a port must hold its value: for the worst path from the
# port, the period less its arrival and slack, and its early arrival less
# its hold slack. Clock-to-output is the late and the early arrival at an
# output port.
set period [get_property [get_clocks clk] period]
record period $period

proc worst_path {args} {
    set ends [find_timing_paths {*}$args]
    if {[llength $ends] != 1} {
        error "views check: [llength $ends] path ends for find_timing_paths $args"
    }
    return [lindex $ends 0]
}

proc start_arrival {end} {
    return [get_property [lindex [get_property $end points] 0] arrival]
}

foreach port [get_ports {pix_in_data[*] pix_in_valid pix_in_sol pix_in_pkt}] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set late  [worst_path -${edge}_from $port -path_delay max]
        set early [worst_path -${edge}_from $port -path_delay min]
        foreach end [list $late $early] {
            set endpoint [get_property $end endpoint]
            if {[get_property $endpoint is_port]} {
                error "views check: $name reaches output [get_full_name $endpoint] through logic alone"
            }
        }
        set setup [expr {$period - [start_arrival $late] - [get_property $late slack]}]
        set hold  [expr {[start_arrival $early] - [get_property $early slack]}]
        record setup_$edge $name $setup
        record hold_$edge  $name $hold
    }
}

foreach port [get_ports {pix_out_* pix_in_ready}] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        record output_late_$edge  $name [get_property [worst_path -${edge}_to $port -path_delay max] arrival]
        record output_early_$edge $name [get_property [worst_path -${edge}_to $port -path_delay min] arrival]
    }
}

# The figures are complete only once every port is done.
close $check(handle)
file rename -force $check(out).part $check(out)
