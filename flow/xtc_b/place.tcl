# ===========================================================================
# place.tcl : timing-driven placement with scan chains, revision B
# ===========================================================================

# Release 1.1's placement (flow/lib/place.tcl) with one difference: the
# spare flops, which the floorplan fixed in their groups, stay out of the
# scan chains. The stitch (flow/lib/scan.tcl) takes every scan flop of the
# design, so the spare flops leave the database for it and come back at
# their places with their tie nets.

source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/edit.tcl
source $::env(FLOW_DIR)/lib/regions.tcl
file mkdir $::env(REPORTS)

# Floorplan
read_db $::env(RESULTS)/2_floorplan.odb
read_block_constraints $::env(FLOW_SDC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# SRAM capture flops
source $::env(FLOW_DIR)/lib/capture.tcl

# Shared tie cells for the macros' constant pins (ties.tcl)
source $::env(FLOW_DIR)/lib/ties.tcl
share_macro_ties $tie_group $tie_span
# A tie made inside a fence (the west channel's, for LB1's and LB2's pins)
# joins it, or global placement would push it across the line buffer.
join_fences

# Routing capacity for the placer
# The routability-driven placer weighs congestion against the same derated
# capacity as the global route's gate (route.tcl): 5% on Metal2 to
# Metal5, none on TopMetal1.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $grt_derate
}
set_global_routing_layer_adjustment TopMetal1 $grt_derate_topmetal1

# Global placement
# Timing and room for routes both drive it. The window's read trees make
# the centre the most crowded part of the block.
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
timing_step "global placement"

# Read fan-out trees
# Off unless tree_cell names a cell (setup.tcl).
if {$tree_cell ne ""} {
    source $::env(FLOW_DIR)/lib/fanout_tree.tcl
    build_fanout_trees $tree_pattern $tree_output $tree_cell $tree_group winrf_tree
}

# Scan chains, the spare flops set aside
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$spare_prefix*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
                [$iterm getNet] setDoNotTouch 0
            }
        }
        lappend spare_flops [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
source $::env(FLOW_DIR)/lib/scan.tcl
foreach entry $spare_flops {
    lassign $entry name master location orient pins
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [$block findNet $net]
    }
    foreach {pin net} $pins {
        [$block findNet $net] setDoNotTouch 1
    }
    $inst setDoNotTouch 1
}
global_connect
puts "place: [llength $spare_flops] spare flops kept out of the scan chains"

# Global placement with the chains
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Scan enable tree
source $::env(FLOW_DIR)/lib/scan_enable.tcl
estimate_parasitics -placement
timing_step "scan chains and enable tree"

# Port buffers and the reset delay
source $::env(FLOW_DIR)/lib/ports.tcl
buffer_open_ports $port_buffer
delay_reset_pins $reset_delay_pins RESET_B $reset_delay_cell

# Design repair
# Slew, capacitance and fanout.
repair_design
join_fences
detailed_placement
estimate_parasitics -placement
timing_step "design repair"

# Timing repair
# The window's read trees end in four-input gates of the smallest size on
# nets of 100 um and more. Their slews of 1.5 to 2 ns lie within Liberty's
# 2.5 ns limit, so design repair leaves them, and they cost the read paths
# over 2 ns. Setup repair sizes and buffers them now, while cells can
# still move. With ideal clocks it sees the data paths alone; the tree and
# its skew come later.
repair_timing -setup

# Legal placement
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose

# Supply pins
# The buffers of the scan steps and of repair join VDD and VSS by the
# floorplan's rules.
global_connect
estimate_parasitics -placement
timing_step "timing repair and legal placement"

# Fences
# They have set global placement; the clock tree and later repair place
# freely (regions.tcl).
dissolve_fences

# Reports
write_utilization $::env(REPORTS)/3_place_utilization.rpt "placement"
write_buffer_tree $::env(REPORTS)/3_place_scan_enable.rpt $scan_enable
write_macro_outputs $::env(REPORTS)/3_place_macro_outputs.rpt 30.0
write_timing $::env(REPORTS)/3_place_timing_flow.rpt \
    "Placed timing, flow SDC (scan_en and test_mode free)" $setup_corner 20
report_design_area

# Database
write_db  $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
