# ===========================================================================
# edit.tcl : netlist edits of the scan steps
# ===========================================================================

# Removes a net that drives nothing any more, with a tie cell or buffer
# that was its only driver.
proc remove_dangling {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set loads   0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_dangling $input
        }
    }
    odb::dbNet_destroy $net
}

proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet "*/[[$inst getMaster] getName]"] 0]
    return [expr {$cell ne {} && [get_property $cell is_buffer]}]
}

proc connect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc is_inverter {inst} {
    set cell [lindex [get_lib_cells -quiet "*/[[$inst getMaster] getName]"] 0]
    return [expr {$cell ne {} && [get_property $cell is_inverter]}]
}
