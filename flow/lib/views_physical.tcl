# ===========================================================================
# views_physical.tcl : hand-off netlists, LEF abstract and SPEF
# ===========================================================================

# Settings
set design   $::env(DESIGN)
set database $::env(VIEWS_DB)
set out      $::env(VIEWS_OUT)
file mkdir $out/spef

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

# Cut resistance
# The database holds the via values of the flow's own estimates, which
# need not be the kit's. The extraction takes the kit's, from its
# technology LEF, as sign-off does.
set handle [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set tech_lef [split [read $handle] \n]
close $handle
set layer ""
set type  ""
set cut_ohms {}
foreach line $tech_lef {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set type  ""
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set type CUT
        dict set cut_ohms $layer {}
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set cut_ohms $layer $ohms
    }
}
if {[dict size $cut_ohms] == 0} {
    error "views: no cut layer found in the kit's technology LEF"
}
dict for {name ohms} $cut_ohms {
    if {$ohms eq ""} {
        error "views: cut layer $name has no resistance in the kit's technology LEF"
    }
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
    puts "views: $name $ohms ohm a cut"
}

# Parasitics
# One extraction with the kit's rules at nominal. Each corner's file scales
# every capacitance by that corner's factor (setup.tcl, extraction_scale)
# in the C_UNIT line of its header, as sign-off's own parasitics do.
# Resistance stays nominal.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set nominal $out/spef/${design}_nominal.spef
write_spef $nominal
foreach corner $::env(VIEWS_CORNERS) {
    set scale  [dict get $extraction_scale $corner]
    set input  [open $nominal r]
    set output [open $out/spef/${design}_$corner.spef w]
    set header 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $output "*C_UNIT $scale PF"
            incr header
            break
        }
        puts $output $line
    }
    if {$header != 1} {
        error "views: no '*C_UNIT 1 PF' line in the header of $nominal"
    }
    fcopy $input $output
    close $input
    close $output
    puts "views: spef/${design}_$corner.spef, capacitance scale $scale"
}
file delete $nominal
