# ===========================================================================
# floorplan.tcl : outline, macros, pins and keep-outs of xtc
# ===========================================================================

set block [ord::get_db_block]

# Plan figures
# The 56% outline of the locked die-area goal was tried in runs R5 (the
# compact arrangements, runs/r06_floorplan_56.rst, and the history of this
# file) and did not route: the fallback arrangement stands, at the
# least width that it needs.
# The core margin holds the supply ring. 20.16 um across is a whole number
# of sites (42) and 22.68 um up a whole number of rows (6), so rows and
# tracks stay in step with the die's corner.
set utilization    0.56
set aspect         1.5
set halo           20.0
set channel_min    40.0
set edge_channel_min 12.0
set back_gap       40.0
set front_regions  {{front end} {LB interface} {slot 0 logic} {slot 1 logic}}
# The global router's gcell: 15 tracks of Metal2 (0.48 um), from the die's
# origin.
set gcell          7.2
set margin_x       20.16
set margin_y       22.68
set site_width     0.48
set row_height     3.78
set band_min       15.12
set channel_rows   30.24
set east_strip     120.0

# Procedures

proc snap {value origin step direction} {
    set steps [expr {($value - $origin) / $step}]
    switch $direction {
        up      { set steps [expr {ceil($steps - 1e-9)}] }
        down    { set steps [expr {floor($steps + 1e-9)}] }
        nearest { set steps [expr {round($steps)}] }
    }
    return [expr {$origin + $steps * $step}]
}

# Finds exactly one macro by its master and a pattern on its name.
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master match $pattern, 1 expected"
    }
    return [lindex $found 0]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Sums the cell area of the instances whose names start with a prefix.
proc prefix_area {prefixes} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        foreach prefix $prefixes {
            if {[string first $prefix [$inst getName]] == 0} {
                set area [expr {$area + [scan_cell_area $master]}]
                break
            }
        }
    }
    return $area
}

# Places a macro with its lower left corner at x y, fixes it and gives it
# its halo. Returns the placed box.
# The halo is $::halo on every edge unless the optional dict narrows an
# edge (west, east, south, north, in um as placed): section "Halos".
proc place_block_macro {inst x y orient {narrowed {}}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set sides {}
    foreach side {west south east north} {
        set width $::halo
        if {[dict exists $narrowed $side]} {
            set width [dict get $narrowed $side]
        }
        lappend sides [expr {round($width * $dbu)}]
    }
    odb::dbBox_create $inst {*}$sides
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Spreads pins evenly along one edge between two coordinates, first pin at
# the start, a whole number of tracks apart. Each pin is 1.2 um long and
# ends on the die's edge.
proc place_pin_row {pins edge from to layer} {
    set die   [[ord::get_db_block] getDieArea]
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set track [expr {$edge eq "left" || $edge eq "right" ? 0.42 : 0.48}]
    set count [llength $pins]
    set step  [expr {($to - $from) / max(1, $count - 1)}]
    set step  [expr {($step < 0 ? -1 : 1) * max(1, floor(abs($step) / $track)) * $track}]
    set along [snap $from 0.0 $track nearest]
    set east  [expr {[$die xMax] / double($dbu) - 0.6}]
    foreach pin $pins {
        switch $edge {
            left   { set location [list 0.6 $along];   set size {1.20 0.30} }
            right  { set location [list $east $along]; set size {1.20 0.30} }
            bottom { set location [list $along 0.6];   set size {0.30 1.20} }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
        set along [expr {$along + $step}]
    }
}

proc bus {name high low} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Macros
# Found by master and name, never by a full name. A channel between two
# macros is at least their two halos; rows that it leaves under 14 um wide
# are cut.
set wide   RM_IHPSG13_1P_256x64_c2_bm_bist
set narrow RM_IHPSG13_1P_256x48_c2_bm_bist
lassign [master_size $wide]   wide_width   macro_height
lassign [master_size $narrow] narrow_width narrow_height
foreach index {0 1 2 3} {
    set linebuf($index) [find_macro $wide *u_linebuf*u_lb$index*]
}
foreach index {0 1 2 3 4 5} {
    set coef($index) [find_macro $wide *u_mac*u_coef$index*]
}
foreach index {0 1} {
    set residue($index) [find_macro $narrow *u_cdiff*u_rs$index*]
}

# Standard-cell area
# Measured on the netlist. Each flop counts at the area of the scan twin
# that replaces it after the floorplan, so the floorplan holds the scan
# netlist at the planned utilization.
set synth_area 0.0
set scan_area  0.0
set flop_count 0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    incr cell_count
    set synth_area [expr {$synth_area + [master_area $master]}]
    set scan_area  [expr {$scan_area + [scan_cell_area $master]}]
    if {[dict exists $scan_twins [$master getName]]} {
        incr flop_count
    }
}

# Blocked area
# Macros with their halos, clipped to the core. Macros on the core's edges
# lose the halo outside the core: per arrangement, three macros of each edge
# row lose one side, and the corner ones a second. In the fallback the edge
# rows fill the core's width: the channels between their macros are kept
# out whole (section "Edge rows"), so each edge row blocks the core's width
# times the macro height and one halo. The blocked area then depends on the
# width, which outline_for passes.
proc blocked_area {arrangement {width 0.0}} {
    set wide   $::wide_width
    set narrow $::narrow_width
    set height $::macro_height
    set h      $::halo
    set full_wide   [expr {($wide + 2 * $h) * ($height + 2 * $h)}]
    set full_narrow [expr {($narrow + 2 * $h) * ($height + 2 * $h)}]
    set edge_wide   [expr {($wide + 2 * $h) * ($height + $h)}]
    set edge_narrow [expr {($narrow + 2 * $h) * ($height + $h)}]
    set corner_wide [expr {($wide + $h) * ($height + $h)}]
    set side_wide   [expr {($wide + $h) * ($height + 2 * $h)}]
    set side_narrow [expr {($narrow + $h) * ($height + 2 * $h)}]
    if {$arrangement eq "plan"} {
        # Edge rows: four corner macros and two middle ones. West column: four
        # line-buffer macros on the west edge. East column: two residue macros.
        return [expr {4 * $corner_wide + 2 * $edge_wide + 4 * $side_wide + 2 * $side_narrow}]
    }
    # Fallback: two edge rows across the core, the line buffer on the west
    # edge, C2 and C5 inside the core.
    # A line-buffer pair's backs share its gap as drawn: back_gap rounded
    # up to whole rows (43.76 um), half to each halo.
    set back     [expr {([snap [expr {$height + $::back_gap}] 0.0 $::row_height up] - $height) / 2.0}]
    set edge_row [expr {$width * ($height + $h)}]
    set lb_wide  [expr {($wide + $h) * ($height + $h + $back)}]
    return [expr {2 * $edge_row + 4 * $lb_wide + 2 * $full_wide}]
}

# Outline
# Core area = cell area / utilization + blocked area. The die is the core
# plus the ring margin and is the 3:2 rectangle. The fallback's blocked area
# grows with the width, so the width is found by repeating the sum until it
# settles (four rounds move it by under 0.01 um).
proc outline_for {cell_area arrangement} {
    set free   [expr {$cell_area / $::utilization}]
    set mx [expr {2 * $::margin_x}]
    set my [expr {2 * $::margin_y}]
    set width 2200.0
    for {set round 0} {$round < 6} {incr round} {
        set target [expr {$free + [blocked_area $arrangement $width]}]
        # (aspect * die_height - mx) * (die_height - my) = target
        set a $::aspect
        set b [expr {-($a * $my + $mx)}]
        set c [expr {$mx * $my - $target}]
        set die_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
        set width  [expr {$a * $die_height - $mx}]
        set height [expr {$die_height - $my}]
    }
    return [list $width $height]
}

# Three coefficient macros in a row, two channels and a halo at each end
# need 2.47 mm.
set plan_width_min [expr {3 * $wide_width + 2 * $channel_min + 2 * $halo}]
lassign [outline_for $scan_area plan] plan_width plan_height
if {$plan_width >= $plan_width_min} {
    # Three coefficient macros fit the north and south rows, so the plan's
    # arrangement stands.
    set arrangement plan
    set width  $plan_width
    set height $plan_height
} else {
    # Under 2.47 mm the edge rows take two coefficient macros and a residue
    # macro each, and lane G's pair moves into the centre band.
    set arrangement fallback
    lassign [outline_for $scan_area fallback] width height
    set area_width $width
    set fallback_width_min [expr {2 * $wide_width + $narrow_width + 2 * $edge_channel_min}]
    if {$width < $fallback_width_min} {
        # Too little logic for either arrangement at 56%: the core widens to
        # the fallback's least width and utilization falls below plan.
        set width  $fallback_width_min
        set height [expr {($width + 2 * $margin_x) / $aspect - 2 * $margin_y}]
    }
}
# Widths are whole sites and heights whole rows. The width is rounded
# down and the height to the nearest row (3.78 um, the coarser step), so
# that utilization lands within a tenth of a percent of the target.
set width  [snap $width  0.0 $site_width down]
set height [snap $height 0.0 $row_height nearest]
if {[info exists fallback_width_min] && $width < $fallback_width_min} {
    set width [snap $fallback_width_min 0.0 $site_width up]
}

set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $width}]
set y1 [expr {$y0 + $height}]
set die_width  [expr {$x1 + $margin_x}]
set die_height [expr {$y1 + $margin_y}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
                     -core_area [list $x0 $y0 $x1 $y1] -site $site

# Tracks
foreach {layer grid} $tracks {
    lassign [dict get $grid pitch]  x_pitch  y_pitch
    lassign [dict get $grid offset] x_offset y_offset
    make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}

# Channel logic
# The west channel holds the packet decoder, the phase generator, the
# line-buffer control and the reset synchronizer. The east channel holds
# clamp-and-diffuse and the output register. Each is as tall as its logic
# at the planned utilization, and at least eight rows.
set front_area [prefix_area {u_pktdec u_phase u_linebuf u_rst}]
set back_area  [prefix_area {u_cdiff}]
# The west channel is sized by the whole front end at the planned
# utilization (207.88 um tall). A channel sized by its fenced logic alone
# gave each lane band 11 um more and left more overflow at global route
# (run R13p, run record R13).
set west_rows [snap [expr {max($channel_rows, $front_area / ($utilization * $wide_width))}] \
                   0.0 $row_height up]
set east_rows  [snap [expr {max($channel_rows, $back_area / ($utilization * $narrow_width))}] 0.0 $row_height up]

# Edge rows
# Coefficient macros sit flush with the north and south core edges, pins
# facing the lane bands. Lane R uses C0 and C1, lane B C3 and C4, lane G
# C2 and C5. The middle macro of a row halves the space left, on the
# manufacturing grid, so that neither channel falls under 40 um.
set pair_gap [expr {2 * $halo}]
set top    [expr {$y1 - $macro_height}]
set middle [snap [expr {$x0 + ($width - $wide_width) / 2.0}] 0.0 0.005 nearest]
if {$arrangement eq "plan"} {
    set box(c0) [place_block_macro $coef(0) $x0 $top R0]
    set box(c1) [place_block_macro $coef(1) $middle $top R0]
    set box(c2) [place_block_macro $coef(2) [expr {$x1 - $wide_width}] $top R0]
    set box(c3) [place_block_macro $coef(3) $x0 $y0 MX]
    set box(c4) [place_block_macro $coef(4) $middle $y0 MX]
    set box(c5) [place_block_macro $coef(5) [expr {$x1 - $wide_width}] $y0 MX]
    set north_row {c0 c1 c2}
    set south_row {c3 c4 c5}
} else {
    set middle [snap [expr {$x0 + $wide_width + ($width - 2 * $wide_width - $narrow_width) / 2.0}] \
                     0.0 0.005 nearest]
    set gap_w [expr {($middle - $x0 - $wide_width) / 2.0}]
    set gap_e [expr {($x1 - $narrow_width - $middle - $wide_width) / 2.0}]
    set box(c0)  [place_block_macro $coef(0) $x0 $top R0 [list east $gap_w]]
    set box(c1)  [place_block_macro $coef(1) $middle $top R0 [list west $gap_w east $gap_e]]
    set box(rs0) [place_block_macro $residue(0) [expr {$x1 - $narrow_width}] $top R0 [list west $gap_e]]
    set box(c3)  [place_block_macro $coef(3) $x0 $y0 MX [list east $gap_w]]
    set box(c4)  [place_block_macro $coef(4) $middle $y0 MX [list west $gap_w east $gap_e]]
    set box(rs1) [place_block_macro $residue(1) [expr {$x1 - $narrow_width}] $y0 MX [list west $gap_e]]
    set north_row {c0 c1 rs0}
    set south_row {c3 c4 rs1}
}

# Line buffer
# Two back-to-back pairs on the west edge, LB0 (pins north) over LB1 (pins
# south), the channel, LB2 (pins north) over LB3 (pins south). The lane
# bands above and below share what the stack leaves.
set band_bottom [expr {$y0 + $macro_height + $halo}]
set band_top    [expr {$y1 - $macro_height - $halo}]
set stack       [expr {4 * $macro_height + 2 * $back_gap + 2 * $halo + $west_rows + 2 * $halo}]
set lane_band   [expr {($band_top - $band_bottom - $stack) / 2.0}]
if {$lane_band < $band_min} {
    error "floorplan: the line-buffer stack leaves lane bands of $lane_band um"
}
set lb3_y [snap [expr {$band_bottom + $lane_band + $halo}] $y0 $row_height nearest]
set lb2_y [snap [expr {$lb3_y + $macro_height + $back_gap}] $y0 $row_height up]
set west_low  [expr {$lb2_y + $macro_height + $halo}]
set lb1_y [snap [expr {$west_low + $west_rows + $halo}] $y0 $row_height up]
set west_high [expr {$lb1_y - $halo}]
set lb0_y [snap [expr {$lb1_y + $macro_height + $back_gap}] $y0 $row_height up]
# Each pair's backs share the gap between them, half to each halo.
set lb_back_3 [expr {($lb2_y - $lb3_y - $macro_height) / 2.0}]
set lb_back_1 [expr {($lb0_y - $lb1_y - $macro_height) / 2.0}]
# The stack's east edge lies on the global router's gcell grid. Routes
# run along that edge to and from the lane bands, and a gcell that the
# edge cuts keeps only a sliver of its tracks: at the 5% derate the global
# route's last overflow lay in that column (runs R13e and R13i).
set lb_x [snap [expr {ceil(($x0 + $wide_width) / $gcell - 1e-9) * $gcell - $wide_width}] 0.0 0.005 nearest]
set box(lb3) [place_block_macro $linebuf(3) $lb_x $lb3_y R0 [list north $lb_back_3]]
set box(lb2) [place_block_macro $linebuf(2) $lb_x $lb2_y MX [list south $lb_back_3]]
set box(lb1) [place_block_macro $linebuf(1) $lb_x $lb1_y R0 [list north $lb_back_1]]
set box(lb0) [place_block_macro $linebuf(0) $lb_x $lb0_y MX [list south $lb_back_1]]

# Front-end fence
# The west channel's rows hold the front end, the line buffer's interface
# and both slots' control, and nothing else: in run R13b the placer filled
# the channel's east half with window and operand registers, whose wires
# then ran over the line buffer to the lane bands (worst paths at global
# route, -1.15 ns). budget.py's regions name the members.
set channel_cells {}
foreach region $front_regions {
    if {![dict exists $members $region]} {
        error "floorplan: no cell in region $region of the front-end fence"
    }
    set channel_cells [concat $channel_cells [dict get $members $region]]
}
lappend fences [list front_end [list $x0 $west_low [expr {$lb_x + $wide_width}] $west_high] $channel_cells]

# East side
# Plan: RS0 (pins south) over the residue channel over RS1 (pins north),
# flush with the east edge and centred in height. Fallback: lane G's C2
# (pins north) back to back over C5 (pins south) in the centre band, with
# a strip for clamp-and-diffuse between them and the east edge. The strip
# also carries the output pins and every route between the two residue
# macros in the corners, so it is at least 120 um of rows. On the first
# synthesized netlist, global routing after placement overflowed on 52,500
# tracks with a 40 um strip and on 24,800 with 120 um; 160 and 200 um gave
# no further gain.
set centre [expr {($y0 + $y1) / 2.0}]
if {$arrangement eq "plan"} {
    set rs1_y [snap [expr {$centre - $east_rows / 2.0 - $halo - $macro_height}] $y0 $row_height nearest]
    set east_low [expr {$rs1_y + $macro_height + $halo}]
    set rs0_y [snap [expr {$east_low + $east_rows + $halo}] $y0 $row_height up]
    set east_high [expr {$rs0_y - $halo}]
    set box(rs1) [place_block_macro $residue(1) [expr {$x1 - $narrow_width}] $rs1_y MX]
    set box(rs0) [place_block_macro $residue(0) [expr {$x1 - $narrow_width}] $rs0_y R0]
} else {
    set strip [snap [expr {max($east_strip, $back_area / ($utilization * ($band_top - $band_bottom)))}] \
                    0.0 $site_width up]
    set pair_x [snap [expr {$x1 - $halo - $strip - $wide_width}] $x0 $site_width down]
    set c5_y [snap [expr {$centre - $halo - $macro_height}] $y0 $row_height nearest]
    set c2_y [snap [expr {$c5_y + $macro_height + $pair_gap}] $y0 $row_height up]
    set box(c5) [place_block_macro $coef(5) $pair_x $c5_y R0]
    set box(c2) [place_block_macro $coef(2) $pair_x $c2_y MX]
    set east_low  $c5_y
    set east_high [expr {$c2_y + $macro_height}]
}

# Rows
# No rows in the halos, and no row piece under 14 um wide beside a macro.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Channel blockages
# Where a channel between two edge-row macros holds rows, a soft blockage
# over them keeps the placer's logic out of its mouth, which global routing
# needs. Buffers and legalization may still use it. A channel of two halos
# holds no rows and needs none.
proc edge_channel {left right} {
    lassign $left  lx0 ly0 lx1 ly1
    lassign $right rx0 ry0 rx1 ry1
    if {$rx0 - $lx1 - 2 * $::halo >= 14.0} {
        create_blockage -region [list [expr {$lx1 + $::halo}] $ly0 [expr {$rx0 - $::halo}] $ly1] -soft
    }
    return [list $lx1 $ly0 $rx0 $ly1]
}
set channels {}
foreach row [list $north_row $south_row] {
    foreach {left right} [list [lindex $row 0] [lindex $row 1] [lindex $row 1] [lindex $row 2]] {
        lappend channels [list $left $right [edge_channel $box($left) $box($right)]]
    }
}

# Pins
# Pixel input, clock and reset on the west edge at the line-buffer channel,
# pixel output on the east edge at the residue channel (in the fallback,
# beside lane G's pair), test ports on the south edge in the two channels
# between the south macros. clk sits in the
# middle of its edge segment. Test pins are 2.4 um apart, centred in their
# channel.
set west_pins [concat [bus pix_in_data 29 15] clk rst_n [bus pix_in_data 14 0] \
                      pix_in_valid pix_in_sol pix_in_pkt pix_in_ready]
set east_pins [concat pix_out_valid pix_out_sol pix_out_sof [bus pix_out_data 29 0]]
set test_west [concat test_mode [bus scan_in 3 0] [bus scan_out 3 0]]
set test_east [concat scan_en [bus scan_in 7 4] [bus scan_out 7 4]]

place_pin_row $west_pins left  [expr {$west_high - 2.0}] [expr {$west_low + 2.0}] $pin_layer_rows
place_pin_row $east_pins right [expr {$east_high - 2.0}] [expr {$east_low + 2.0}] $pin_layer_rows
set south_channels [lrange $channels 2 3]
foreach pins [list $test_west $test_east] channel $south_channels {
    lassign [lindex $channel 2] cx0 cy0 cx1 cy1
    set spread [expr {min(($cx1 - $cx0) * 0.8, ([llength $pins] - 1) * 2.4)}]
    set start  [expr {($cx0 + $cx1 - $spread) / 2.0}]
    place_pin_row $pins bottom $start [expr {$start + $spread}] $pin_layer_cols
}
# Routing budget
# The boundaries that the data flow crosses, each a segment with the
# regions of budget.py on its two sides ("*": every other region); budget.py
# counts the nets that cross each and the tracks that its layers give
# (floorplan document, section 6), and the global route measures the same
# segments (route.tcl). The mouth of the west channel leaves the line
# buffer out of both sides: LB1's and LB2's pins face the channel, and
# LB0's and LB3's nets cross the stack, not the mouth.
if {$arrangement eq "fallback"} {
    set mouth_x [expr {$lb_x + $wide_width + $halo}]
    set window {"window select"}
    for {set bit 0} {$bit < 10} {incr bit} {
        lappend window "slice $bit"
    }
    set outside {}
    foreach region [dict keys $members] {
        if {$region ni $front_regions && ![string match "LB slot *" $region]} {
            lappend outside $region
        }
    }
    lassign $box(lb0) lb0_x0 lb0_y0 lb0_x1 lb0_y1
    lassign $box(lb3) lb3_x0 lb3_y0 lb3_x1 lb3_y1
    lassign $box(c1)  c1_x0 c1_y0 c1_x1 c1_y1
    lassign $box(c2)  c2_x0 c2_y0 c2_x1 c2_y1
    lassign $box(c5)  c5_x0 c5_y0 c5_x1 c5_y1
    lassign $box(c4)  c4_x0 c4_y0 c4_x1 c4_y1
    lassign $box(rs0) rs0_x0 rs0_y0 rs0_x1 rs0_y1
    lassign $box(rs1) rs1_x0 rs1_y0 rs1_x1 rs1_y1
    set band_y_north [expr {$lb0_y1 + $halo}]
    set band_y_south [expr {$lb3_y0 - $halo}]
    set boundaries [list \
        [list "input pins to front end" $x0 $west_low $x0 $west_high {"input pins"} {"front end"}] \
        [list "west channel mouth" $mouth_x $west_low $mouth_x $west_high $front_regions $outside] \
        [list "window to lane R band" $mouth_x $band_y_north $c1_x1 $band_y_north {"lane R"} $window] \
        [list "window to lane B band" $mouth_x $band_y_south $c1_x1 $band_y_south {"lane B"} $window] \
        [list "window to lane G pair" [expr {$c2_x0 - $halo}] $c5_y0 [expr {$c2_x0 - $halo}] $c2_y1 \
             {"lane G"} $window] \
        [list "LB1 pins" $lb_x [expr {$west_high + $halo}] [expr {$lb_x + $wide_width}] [expr {$west_high + $halo}] \
             {"LB slot 0"} "*"] \
        [list "LB2 pins" $lb_x [expr {$west_low - $halo}] [expr {$lb_x + $wide_width}] [expr {$west_low - $halo}] \
             {"LB slot 1"} "*"] \
        [list "C0 and C1 pins" $x0 $c1_y0 $c1_x1 $c1_y0 {"coef R"} "*"] \
        [list "C3 and C4 pins" $x0 $c4_y1 $c4_x1 $c4_y1 {"coef B"} "*"] \
        [list "C2 pins" $c2_x0 $c2_y1 $c2_x1 $c2_y1 {"coef G"} "*"] \
        [list "C5 pins" $c5_x0 $c5_y0 $c5_x1 $c5_y0 {"coef G"} "*"] \
        [list "RS0 pins" $rs0_x0 $rs0_y0 $rs0_x1 $rs0_y0 {"residue macros"} "*"] \
        [list "RS1 pins" $rs1_x0 $rs1_y1 $rs1_x1 $rs1_y1 {"residue macros"} "*"] \
        [list "clamp-and-diffuse to output pins" $x1 $east_low $x1 $east_high {"output pins"} \
             {"clamp-diffuse"}]]
    set handle [open $::env(RESULTS)/boundaries.tsv w]
    puts $handle "# boundary\tx0\ty0\tx1\ty1\tfirst side\tsecond side (um; written by flow/xtc/floorplan.tcl)"
    foreach boundary $boundaries {
        lassign $boundary name bx0 by0 bx1 by1 first second
        set second [expr {$second eq "*" ? "*" : [join $second ,]}]
        puts $handle [join [list $name $bx0 $by0 $bx1 $by1 [join $first ,] $second] "\t"]
    }
    close $handle
    exec python3 $::env(FLOW_DIR)/lib/budget.py $::env(NETLIST) {*}$region_lefs \
        --out $::env(REPORTS)/budget.rpt --boundaries $::env(RESULTS)/boundaries.tsv \
        --budget $::env(REPORTS)/routing_budget.rpt
}

# Floorplan report
set free_area [expr {$scan_area / $utilization}]
set report [open $::env(REPORTS)/floorplan.rpt w]
puts $report "Floorplan of [$block getName]"
puts $report ""
puts $report "Outline"
puts $report "core area = standard-cell area / utilization + macros with halos in the core"
puts $report "die = core + ring margin on each side, width : height = 3 : 2"
puts $report ""
puts $report [format "%-44s %12d" "standard cells in the netlist" $cell_count]
puts $report [format "%-44s %12d" "flops (swapped to scan twins)" $flop_count]
puts $report [format "%-44s %12.1f um2" "standard-cell area of the netlist" $synth_area]
puts $report [format "%-44s %12.1f um2" "standard-cell area with scan flops" $scan_area]
puts $report [format "%-44s %12.2f" "utilization" $utilization]
puts $report [format "%-44s %12.1f um2" "free area = scan area / utilization" $free_area]
puts $report [format "%-44s %12.1f um2" "macro area" $macro_area]
puts $report [format "%-44s %12.1f um2" "macros and halos in the core ($arrangement)" [blocked_area $arrangement $width]]
puts $report [format "%-44s %12.1f um" "core width of the plan's arrangement" $plan_width]
puts $report [format "%-44s %12.1f um" "least core width of the plan's arrangement" $plan_width_min]
puts $report [format "%-44s %12.2f x %.2f um" "core, in whole sites and rows" $width $height]
puts $report [format "%-44s %12.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-44s %12.4f" "die aspect ratio" [expr {$die_width / $die_height}]]
puts $report [format "%-44s %12.3f mm2" "die area" [expr {$die_width * $die_height / 1e6}]]
puts $report ""
puts $report "Arrangement: $arrangement"
if {$arrangement eq "plan"} {
    puts $report "The core is $plan_width_min um wide or more, so C0, C1 and C2 fit the north edge and"
    puts $report "C3, C4 and C5 the south edge with channels of $channel_min um or more. Each lane's"
    puts $report "coefficient bus then enters its band straight from the edge: lane R from C0 and C1,"
    puts $report "lane B from C3 and C4, lane G from C2 and C5. The window register file sits in the"
    puts $report "centre between the bands, the line buffer on the west edge beside the input pins,"
    puts $report "the residue store on the east edge beside the output pins."
} else {
    puts $report "The core is under $plan_width_min um wide, so three coefficient macros no longer fit an"
    puts $report "edge row. The fallback puts C0, C1 and RS0 on the north edge, C3, C4 and RS1 on the"
    puts $report "south edge, and lane G's C2 back to back over C5 in the centre band east of the"
    puts $report "window register file, with clamp-and-diffuse in a strip along the east edge."
}
if {[info exists fallback_width_min] && $width <= $fallback_width_min + $site_width} {
    puts $report ""
    puts $report [format "At 56%% the core would be %.1f um wide, under the fallback's least width of %.1f um" \
                      $area_width $fallback_width_min]
    puts $report "(two coefficient macros, a residue macro and two 40 um channels). The core takes that"
    puts $report "least width, and utilization falls below plan: see the utilization report."
}
puts $report ""
puts $report [format "%-44s %12.1f um2" "west channel logic (u_pktdec u_phase u_linebuf u_rst)" $front_area]
puts $report [format "%-44s %12.2f um (%.2f to %.2f)" "west channel rows" [expr {$west_high - $west_low}] $west_low $west_high]
puts $report [format "%-44s %12.1f um2" "east logic (u_cdiff)" $back_area]
puts $report [format "%-44s %12.2f um (%.2f to %.2f)" "east pin segment" [expr {$east_high - $east_low}] $east_low $east_high]
puts $report [format "%-44s %12.2f um" "lane bands beside the line buffer, each" $lane_band]
if {$arrangement eq "fallback"} {
    puts $report [format "%-44s %12.2f um" "east strip of rows beside lane G's pair" $strip]
}
puts $report ""
puts $report [format "%-6s %-32s %-6s %10s %10s %10s %10s" macro instance orient x0 y0 x1 y1]
foreach name [lsort [array names box]] {
    foreach {key instances} [list lb [array get linebuf] c [array get coef] rs [array get residue]] {
        if {[regexp "^${key}(\[0-9\])\$" $name -> index]} {
            set inst [dict get $instances $index]
        }
    }
    puts $report [format "%-6s %-32s %-6s %10.2f %10.2f %10.2f %10.2f" $name [$inst getName] \
                      [$inst getOrient] {*}$box($name)]
}
puts $report ""
puts $report [format "%-12s %10s %10s %10s %10s" "channel" x0 y0 x1 y1]
foreach channel $channels {
    lassign $channel left right region
    puts $report [format "%-12s %10.2f %10.2f %10.2f %10.2f" "$left|$right" {*}$region]
}
close $report
