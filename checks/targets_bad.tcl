# ===========================================================================
# targets_bad.tcl : a copy of the placed design whose narrowed halo no
#                   longer closes its gap, for the targets check to fail
# ===========================================================================

# The first macro edge whose halo is under 20 um (an edge-row channel, one
# keep-out split between two macros) is cut to 1 um, so that the channel
# is no longer one keep-out. targets.tcl must then fail.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set done  0
foreach inst [$block getInsts] {
    if {$done || ![[$inst getMaster] isBlock]} {
        continue
    }
    set halo  [$inst getHalo]
    set sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    for {set side 0} {$side < 4} {incr side} {
        if {[lindex $sides $side] < 20 * $dbu} {
            lset sides $side [expr {1 * $dbu}]
            odb::dbBox_destroy $halo
            odb::dbBox_create $inst {*}$sides
            puts "targets bad input: [$inst getName] side $side halo cut to 1 um"
            set done 1
            break
        }
    }
}
if {!$done} {
    error "targets bad input: no narrowed halo to cut"
}
write_db $::env(BAD_DB)
