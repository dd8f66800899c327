# ===========================================================================
# views_physical.tcl : hand-off netlists and LEF abstract
# ===========================================================================

# Settings
set design   $::env(DESIGN)
set database $::env(VIEWS_DB)
set out      $::env(VIEWS_OUT)
file mkdir $out

source $::env(BLOCK_DIR)/setup.tcl
read_db $database
set block [ord::get_db_block]

# Netlists
# Cells with supply pins alone (fill) connect to nothing without supplies,
# so the logic netlist leaves them out, as the final stage's netlist does.
# The netlist with supply pins keeps every cell, for LVS and power-aware
# simulation at the top.
set physical {}
foreach inst [$block getInsts] {
    set master  [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
puts "views: cells left out of $design.v: [expr {[llength $physical] ? $physical : {none}}]"
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v

# LEF abstract
# The block routes Metal1 to TopMetal1 over its whole area, so each layer
# that it uses is blocked over the die, and TopMetal2 stays free for the
# chip's grid. The supply pins are the TopMetal1 straps, which that grid
# reaches through TopVia2.
write_abstract_lef -bloat_occupied_layers $out/$design.lef
