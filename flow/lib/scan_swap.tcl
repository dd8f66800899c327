# ===========================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ===========================================================================

# The swap is an odb edit, since the router's own scan replacement crashes
# on this kit once the power grid is built. Each flop is rebuilt under its
# own name on its twin's master with the same connections. SCE joins the
# scan enable. SCD is held on the flop's own Q until the chains are
# stitched, so that no input floats and no tie net of several thousand
# loads reaches the first placement.

set block      [ord::get_db_block]
set db         [ord::get_db]
set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
    error "scan swap: port $scan_enable drives no net"
}

# Flops to swap
# Any other sequential cell would be left out of the chains: stop on it.
set flops {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        lappend flops $inst
    } elseif {[lsearch -exact [concat [dict values $scan_twins] $scan_exempt] $name] < 0} {
        lappend others "[$inst getName] ($name)"
    }
}
if {[llength $others]} {
    error "scan swap: sequential cells without a scan twin: [lrange $others 0 9]"
}
if {[llength $flops] == 0} {
    error "scan swap: no flop found"
}

# Swap
set swapped [dict create]
foreach inst $flops {
    set name   [$inst getName]
    set plain  [[$inst getMaster] getName]
    set twin   [$db findMaster [dict get $scan_twins $plain]]
    set pins   [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net

    # Q may be unused where synthesis took only Q_N; it then gets a net of
    # its own for the chain.
    set q_net [[$scan findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block ${name}_scan_q]
        [$scan findITerm Q] connect $q_net
    }
    [$scan findITerm SCD] connect $q_net
    dict incr swapped "$plain -> [$twin getName]"
}

# Record
set scan_swap_record [dict create flops [llength $flops] swaps $swapped]
puts "scan swap: [llength $flops] flops"
dict for {pair count} $swapped {
    puts [format "  %-36s %6d" $pair $count]
}
