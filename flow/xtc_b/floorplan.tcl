# ===========================================================================
# floorplan.tcl : outline, macros, pins, keep-outs and spare groups of
#                 revision B of xtc
# ===========================================================================

# Revision B drops into release 1.3's slot: its die, core, macro places,
# orientations and halos, and its pin shapes and places are release 1.3's,
# read from outline.tcl (generated from release 1.3's final DEF by
# flow/lib/outline_table.py). Release 1.1's floorplan sized the outline
# from its netlist at 56%; revision B's netlist holds both ECOs' logic, and
# sized so it would come out a few sites wider. The spare groups stand
# before global placement, fixed, on a grid, denser over the packet
# decoder, and in a row along each macro's pin-side keep-out.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(BLOCK_DIR)/outline.tcl

# Plan figures of release 1.1 (flow/xtc/floorplan.tcl) that the rows and
# the front-end fence need.
set halo         20.0
set front_regions {{front end} {LB interface} {slot 0 logic} {slot 1 logic}}

# Outline and tracks
initialize_floorplan -die_area $outline_die -core_area $outline_core -site $site
foreach {layer grid} $tracks {
    lassign [dict get $grid pitch]  x_pitch  y_pitch
    lassign [dict get $grid offset] x_offset y_offset
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}

# Macros at release 1.3's places, fixed, with release 1.3's halos
set orients {N R0 FS MX}
foreach entry $outline_macros {
    lassign $entry name master x y orient halo_box
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "floorplan: no macro $name of $master in the netlist"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation [dict get $orients $orient] -exact
    $inst setPlacementStatus FIRM
    set sides {}
    foreach width $halo_box {
        lappend sides [expr {round($width * $dbu)}]
    }
    odb::dbBox_create $inst {*}$sides
}

# Rows: none in the halos, no piece under 14 um beside a macro (as release 1.1)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Pins at release 1.3's shapes and places
foreach entry $outline_pins {
    lassign $entry name direction layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# Front-end fence
# The west channel between LB2's and LB1's halos, from the core's west
# edge to the line buffer's east edge, as release 1.1's floorplan draws it.
set lb1 [[$block findInst u_linebuf.u_lb1.u_mem] getBBox]
set lb2 [[$block findInst u_linebuf.u_lb2.u_mem] getBBox]
set west_low  [expr {[$lb2 yMax] / double($dbu) + $halo}]
set west_high [expr {[$lb1 yMin] / double($dbu) - $halo}]
set channel_cells {}
foreach region $front_regions {
    if {![dict exists $members $region]} {
        error "floorplan: no cell in region $region of the front-end fence"
    }
    set channel_cells [concat $channel_cells [dict get $members $region]]
}
lappend fences [list front_end [list [lindex $outline_core 0] $west_low \
    [expr {[$lb1 xMax] / double($dbu)}] $west_high] $channel_cells]

# Spare groups
source $::env(BLOCK_DIR)/spares.tcl

# Starting utilization
# The function's cells at their scan twins' area (the swap follows this
# file), and with the spare cells beside them, over the core less the
# macros and their halos.
set function_area 0.0
set spare_area    0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[string match "$spare_prefix*" [$inst getName]]} {
        set spare_area [expr {$spare_area + [master_area $master]}]
    } else {
        set function_area [expr {$function_area + [scan_cell_area $master]}]
    }
}
set free_area [dict get [utilization_figures] free_area]
set handle [open $::env(REPORTS)/2_floorplan_revb.rpt w]
puts $handle "Revision B floorplan: outline of $outline_release"
puts $handle [format "%-44s %12.1f um2" "free area (core less macros and halos)" $free_area]
puts $handle [format "%-44s %12.1f um2" "function cells, scan flops counted" $function_area]
puts $handle [format "%-44s %12.1f um2" "spare cells" $spare_area]
puts $handle [format "%-44s %12.2f %%  (plan 56%%)" "starting utilization, function" \
                  [expr {100.0 * $function_area / $free_area}]]
puts $handle [format "%-44s %12.2f %%" "starting utilization, with spares" \
                  [expr {100.0 * ($function_area + $spare_area) / $free_area}]]
close $handle
puts [exec cat $::env(REPORTS)/2_floorplan_revb.rpt]
