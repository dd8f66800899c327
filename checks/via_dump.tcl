# ===========================================================================
# via_dump.tcl : the power grid's vias with their cut counts, for the via
# current check (via_em.py)
# ===========================================================================
# Reads CHECK_DB and writes CHECK_REPORT, one line a via of each supply net:
#   via  NET  CUT_LAYER  XMIN  YMIN  XMAX  YMAX  CUTS  CUT_AREA   (um, um2)
# A via with no cut, or with cuts on two layers, is an error.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(CHECK_REPORT) w]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set cuts 0
            set area 0.0
            set layers {}
            foreach shape [$box getViaBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    incr cuts
                    set area [expr {$area + [$shape getDX] * [$shape getDY] / double($dbu * $dbu)}]
                    if {[$layer getName] ni $layers} {
                        lappend layers [$layer getName]
                    }
                }
            }
            if {$cuts == 0 || [llength $layers] != 1} {
                error "via_dump: via of [$net getName] at [$box xMin] [$box yMin] has cuts on '$layers'"
            }
            puts $out [join [list via [$net getName] [lindex $layers 0] \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $cuts $area] "\t"]
            incr count
        }
    }
}
close $out
puts "via_dump: $count vias"
