# ===========================================================================
# scan.tcl : stitch the scan chains by location
# ===========================================================================

# Runs after a first global placement. The flops are cut by x into twice as
# many columns as chains, each with an equal count. Chain i climbs column
# 2i and comes down column 2i+1, so it starts and ends near the south edge,
# where its ports are. Within a column the flops go by rows of eight, in
# alternate directions.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Scan flops
set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
        lassign [inst_centre $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < 2 * $scan_chain_count} {
    error "scan: $flop_count scan flops for $scan_chain_count chains"
}

# Chain ends
# A chain must not end on the synchronizer's first stage, whose output may
# reach only the second stage, nor on a flop that drives a port already.
set first_stages {}
foreach entry $flops {
    set inst [lindex $entry 0]
    if {![string match $scan_synchronizer [$inst getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {[string match $scan_synchronizer [$load getName]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend first_stages [$inst getName]
        }
    }
}

proc may_end_chain {inst} {
    if {[lsearch -exact $::first_stages [$inst getName]] >= 0} {
        return 0
    }
    return [expr {[llength [[[$inst findITerm Q] getNet] getBTerms]] == 0}]
}

# Columns
set columns [expr {2 * $scan_chain_count}]
set by_x [lsort -integer -index 1 $flops]
set order {}
for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $flop_count / $columns}]
    set last  [expr {($column + 1) * $flop_count / $columns - 1}]
    set cells [lsort -integer -index 2 [lrange $by_x $first $last]]
    if {$column % 2} {
        set cells [lreverse $cells]
    }
    set rows {}
    for {set start 0} {$start < [llength $cells]} {incr start 8} {
        set row [lsort -integer -index 1 [lrange $cells $start [expr {$start + 7}]]]
        if {($start / 8) % 2} {
            set row [lreverse $row]
        }
        lappend rows {*}$row
    }
    lappend order $rows
}

# Stitch
set chain_report {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set cells [concat [lindex $order [expr {2 * $chain}]] [lindex $order [expr {2 * $chain + 1}]]]
    set cells [lmap entry $cells {lindex $entry 0}]

    # Move a flop that may not end the chain to its start.
    set turns 0
    while {![may_end_chain [lindex $cells end]]} {
        set cells [linsert [lrange $cells 0 end-1] 0 [lindex $cells end]]
        if {[incr turns] > 8} {
            error "scan: chain $chain finds no flop to end on"
        }
    }

    # Scan input
    # Every port that switches gets a buffer at its pin.
    set in_name "$scan_in_port\[$chain\]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] "scan_in_buffer_$chain"]
    set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect [port_net $in_name]
    [$buffer findITerm X] connect $buffered
    set in_box [[$block findBTerm $in_name] getBBox]
    $buffer setLocation [$in_box xMin] [expr {[$in_box yMax] + 5 * $dbu}]
    $buffer setPlacementStatus PLACED

    set previous $buffered
    set length 0.0
    set last_xy [inst_centre $buffer]
    foreach inst $cells {
        connect_pin [$inst findITerm SCD] $previous
        set previous [[$inst findITerm Q] getNet]
        lassign [inst_centre $inst] x y
        lassign $last_xy last_x last_y
        set length  [expr {$length + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
        set last_xy [list $x $y]
    }

    # Scan output
    # The port keeps the buffer that synthesis put at its pin. Its input
    # leaves the tie-off for the last flop's Q.
    set out_name "$scan_out_port\[$chain\]"
    set out_net  [port_net $out_name]
    set driver   {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne {} && [is_buffer $driver]} {
        set tie_net [[$driver findITerm A] getNet]
        connect_pin [$driver findITerm A] $previous
        remove_dangling $tie_net
    } else {
        [$block findBTerm $out_name] disconnect
        remove_dangling $out_net
        [$block findBTerm $out_name] connect $previous
    }
    lappend chain_report [list $chain [llength $cells] [[lindex $cells 0] getName] [[lindex $cells end] getName] $length]
}

# Record
set file [open $::env(REPORTS)/3_place_scan.rpt w]
puts $file "Scan chains of [$block getName], stitched by location after the first global placement"
puts $file ""
puts $file [format "%-6s %7s %12s  %-40s %s" chain flops "length_um" first last]
foreach row $chain_report {
    lassign $row chain count first last length
    puts $file [format "%-6d %7d %12.0f  %-40s %s" $chain $count $length $first $last]
}
puts $file ""
puts $file "synchronizer first stages kept off the chain ends: $first_stages"
close $file
puts "scan: $flop_count flops in $scan_chain_count chains"
