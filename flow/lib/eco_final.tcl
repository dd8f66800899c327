# ===========================================================================
# eco_final.tcl : fill check, final views and the merged GDS of an ECO
# ===========================================================================

# Stage settings
set design  $::env(DESIGN)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set python  $::env(PYTHON)
file mkdir $reports

# Repaired design (ECO_INPUT, the ECO's last stage)
source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(ECO_INPUT)

# Fill
# The routed stages fill every row; this placement finds any gap that an
# edit left and fills it with plain fill cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement

# Final views
# The netlist leaves the fill cells out, since they hold no logic.
write_db      $results/6_final.odb
write_def     $results/6_final.def
write_verilog -remove_cells $fill_cells $results/6_final.v

# GDS
# KLayout merges the DEF with the kit's cell and SRAM layouts where they
# lie. The SRAMs' GDS holds empty placeholder cells of its bit kit.
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set gds  [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach macro $macros {
    lappend lefs $kit/sg13g2_sram/lef/$macro.lef
    lappend gds  $kit/sg13g2_sram/gds/$macro.gds
}
exec $python $::env(FLOW_DIR)/lib/merge_gds.py \
    --def         $results/6_final.def \
    --design      $design \
    --tech        $platform/sg13g2.lyt \
    --map         $platform/sg13g2.map \
    --lef         {*}$lefs \
    --gds         {*}$gds \
    --allow-empty {^RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$} \
    --out         $results/6_final.gds >@ stdout 2>@ stderr
