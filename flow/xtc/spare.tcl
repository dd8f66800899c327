# ===========================================================================
# spare.tcl : release 1.3's spare base, spare groups in free sites of
#             release 1.2's routed database
# ===========================================================================

# Release 1.2's final database gets a spare group at every point of a grid
# over the standard-cell area (pitch spare_pitch), and at the points of a
# grid of half that pitch over the packet decoder and its configuration
# registers. A point inside a macro's keep-out, near a block pin or in
# nearly full routing moves to the nearest acceptable place within a
# quarter of the pitch, or is dropped. Every cell of release 1.2 keeps its
# place; fill makes way for the groups and is put back around them. The
# floorplan document's section on spare cells derives the group and the
# pitch. The tie nets get global routes here; the next stage routes them.

# Stage settings
set design  $::env(DESIGN)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set sdc     $::env(FLOW_SDC)
set start   $::env(SPARE_START)
set usage   $::env(SPARE_USAGE)
file mkdir $reports

source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/backend.tcl
source $::env(FLOW_DIR)/lib/eco_patch.tcl
source $::env(FLOW_DIR)/lib/spare_place.tcl
read_db $start
set ::clock_tree_built 1
read_block_constraints $sdc
set_propagated_clock [all_clocks]
tool_hook setup
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock Metal4-$top_layer
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $grt_derate
}
set_global_routing_layer_adjustment TopMetal1 $grt_derate_topmetal1

# The plan
# One name prefix for every spare cell and net. A group holds the types
# that ECO 1's cones used, weighted by the design's gate statistics: kind,
# master, count. The tie cells come on top, one for every eight inputs
# (the kit's fan-out limit).
set ::spare_prefix      spare_
set ::spare_pitch       150.0
set ::spare_pitch_dense 75.0
set ::spare_group {
    nand2  sg13g2_nand2_1       2
    nor2   sg13g2_nor2_1        2
    inv    sg13g2_inv_1         2
    a21oi  sg13g2_a21oi_1       1
    o21ai  sg13g2_o21ai_1       1
    a22oi  sg13g2_a22oi_1       1
    mux2   sg13g2_mux2_1        1
    xor2   sg13g2_xor2_1        1
    clkbuf sg13g2_buf_8         1
    delay  sg13g2_dlygate4sd3_1 1
    diode  sg13g2_antennanp     1
    flop   sg13g2_sdfrbpq_1     1
}
set ::spare_tie_master  sg13g2_tielo
set ::spare_tie_fanout  8
# Routing usage bar: the mean, over the 3 x 3 tiles of 14.4 um around a
# place, of each tile's fullest layer from Metal2 to Metal5. Above it the
# global route needs the place's tracks (the channel mouths and the
# register file's read trees read 0.85 to 1.0 in release 1.2).
set ::spare_usage_bar   0.85
# Margins (um): a group's half extent is taken as 25 um across and 12 um
# up and down (three rows), and a group keeps 30 um from a block pin.
set ::spare_half_x      25.0
set ::spare_half_y      12.0
set ::spare_pin_margin  30.0
# A spare cell takes a free place at most this far above or below its
# group's place (database units: six rows of 3.78 um), and at most this
# far from it, across and up together (40 um).
set ::spare_row_reach   22680
set ::spare_cell_reach  40000
# Coverage: every logic cell should have a group within 100 um (straight
# line); a cell where none fits is passed over with its neighbours within
# 30 um; at most 60 points are tried so. A logic group leaves the flop out.
set ::spare_cover       100.0
set ::spare_cover_skip  30.0
set ::spare_cover_limit 60
set ::spare_logic_kinds {nand2 nor2 inv a21oi o21ai a22oi mux2 xor2 clkbuf delay diode}
# The dense grid covers the middle half of the packet decoder's cells in x
# and in y: its control registers and the configuration registers near
# them (the tap map's registers and the staged words spread over the lanes
# that use them, from x 75 to 1,936 um).
set ::spare_dense_cells {u_pktdec.*}

set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Release 1.2's cells and places
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
        continue
    }
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "spare: [dict size $start_cells] cells of release 1.2 besides fill"

# Global routes of release 1.2; the tie nets join them at the end
global_route -start_incremental

# Places of the groups
# Fill leaves the rows first, so that the free stretches are known when
# the places are chosen.
remove_fillers
spare_read_usage $usage
set keepouts [spare_keepouts]
spare_read_rows $keepouts
set dense    [spare_dense_box $::spare_dense_cells]
set points   [spare_grid_points $dense]
puts "spare: [llength $keepouts] keep-outs, [llength $points] grid points, dense box $dense"

# The groups
# Each group's cells take the free sites nearest to
# the chosen place (flow/lib/spare_place.tcl), so no cell of release 1.2
# is touched. The legalizer is not run: check_placement below judges the
# result, and every start cell's place is compared.
# Each point's place is chosen with the sites that the groups before it
# have taken.
set ::spare_groups [dict create]
set places {}
set index 0
foreach point $points {
    lappend places [spare_choose_place [format "g%03d" $index] $point $keepouts]
    incr index
}
set places [concat $places [spare_cover $keepouts $index]]
foreach name [dict keys $start_cells] {
    lassign [dict get $start_cells $name] location orient status
    set inst [$block findInst $name]
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
        error "spare: cell $name of release 1.2 moved"
    }
}
foreach inst [$block getInsts] {
    if {[string match "$::spare_prefix*" [$inst getName]]} {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
}
filler_placement $fill_cells
global_connect
check_placement
global_route -end_incremental

# Record and chain report
spare_write_report $reports/6_1_spare.rpt $places $start
spare_write_groups $reports/spare_groups.tsv
eco_write_chain_report $reports/spare_scan.rpt

write_db  $results/6_1_spare.odb
write_def $results/6_1_spare.def
