# ===========================================================================
# floorplan.tcl : netlist to floorplan with scan flops and grid
# ===========================================================================

source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/regions.tcl
file mkdir $::env(REPORTS)

# Netlist
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Regions of the data flow
# budget.py puts every cell of the synthesized netlist into a region of the
# data flow (floorplan document, section 6); the fences that the block's
# floorplan names take their members from its table.
set region_lefs [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach macro $macros {
    lappend region_lefs $kit/sg13g2_sram/lef/$macro.lef
}
exec python3 $::env(FLOW_DIR)/lib/budget.py $::env(NETLIST) {*}$region_lefs \
    --out $::env(REPORTS)/budget.rpt --tsv $::env(REPORTS)/budget.tsv \
    --members $::env(RESULTS)/members.tsv
set members [read_members $::env(RESULTS)/members.tsv]
set fences {}

# Outline, macros, pins and keep-outs
source $::env(BLOCK_DIR)/floorplan.tcl

# Scan flops
# Before the grid, which the swap must not meet.
source $::env(FLOW_DIR)/lib/scan_swap.tcl

# Fences
# Made after the swap, which replaces each flop by a new instance that
# would have left its group.
foreach fence $fences {
    lassign $fence fence_name fence_box fence_cells
    set added [create_fence $fence_name $fence_box $fence_cells]
    puts "floorplan: fence $fence_name [format {%.2f %.2f %.2f %.2f} {*}$fence_box], $added of [llength $fence_cells] cells"
}

# Power grid
source $::env(BLOCK_DIR)/pdn.tcl

# Checks
# Every macro placed and fixed, and each supply net's grid in one piece.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "floorplan: macro [$inst getName] is not placed"
    }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Reports
write_utilization $::env(REPORTS)/2_floorplan_utilization.rpt "the floorplan, scan flops in"
report_design_area

# Database
write_db  $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
