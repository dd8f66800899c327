# ===========================================================================
# write_netlist.tcl : gate netlist of a layout database
# ===========================================================================

# Database and netlist
set database $::env(CHECK_DB)
set netlist  $::env(CHECK_NETLIST)

source $::env(BLOCK_DIR)/setup.tcl
read_db $database

# Cells without logic
# Fill, decap and tap cells have supply pins alone. The simulator and the
# equivalence check have no model of them, so the netlist leaves them out.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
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
puts "netlist: cells left out: [expr {[llength $physical] ? $physical : {none}}]"

# Netlist
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
