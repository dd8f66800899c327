# ===========================================================================
# floorplan.tcl : netlist to floorplan with scan flops and grid
# ===========================================================================

source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
file mkdir $::env(REPORTS)

# Netlist
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Outline, macros, pins and keep-outs
source $::env(BLOCK_DIR)/floorplan.tcl

# Scan flops
# Before the grid, which the swap must not meet.
source $::env(FLOW_DIR)/lib/scan_swap.tcl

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
