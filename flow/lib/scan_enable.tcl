# ===========================================================================
# scan_enable.tcl : balanced buffer tree on the scan enable
# ===========================================================================

# The scan enable reaches the SCE pin of every scan flop and clock gate.
# Left to repair it grows into a chain of buffers some 17 levels deep,
# which in the flow SDC takes 4 ns against the port's 2.6 ns. This builds a
# balanced tree instead: the pins are split by recursive bisection into
# clusters, a buffer drives each cluster from its centre, and the buffers
# are clustered alike until one root buffer drives them from the port.

set block [ord::get_db_block]

# Splits points {x y item} at the median of their wider side until each
# part has at most limit points, keeping the parts nearly full.
proc bisect {points limit} {
    set count [llength $points]
    if {$count <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$wide >= $tall ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set parts [expr {($count + $limit - 1) / $limit}]
    set split [expr {round($count * double($parts / 2) / $parts)}]
    return [concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $limit] \
                   [bisect [lrange $sorted $split end] $limit]]
}

# Loads of a net behind buffers and inverters, with the polarity at each.
proc enable_loads {net inverted} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [is_inverter $inst]} {
            lappend ::enable_old_buffers $inst
            set flip [expr {[is_inverter $inst] ? !$inverted : $inverted}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend loads {*}[enable_loads [$out getNet] $flip]
                }
            }
        } else {
            lappend loads [list $iterm $inverted]
        }
    }
    return $loads
}

# Enable pins
# SCE pins that see the port's own polarity. Any other load keeps its
# present driver.
set port_net [port_net $scan_enable]
set enable_old_buffers {}
set points {}
foreach load [enable_loads $port_net 0] {
    lassign $load iterm inverted
    if {[[$iterm getMTerm] getName] ne "SCE" || $inverted} {
        continue
    }
    lassign [inst_centre [$iterm getInst]] x y
    lappend points [list $x $y $iterm]
    $iterm disconnect
}
if {[llength $points] == 0} {
    error "scan enable: no SCE pin found on $scan_enable"
}
set enable_pins [llength $points]
# The old buffers go by their output nets' names, since removing one may
# remove those before it.
set old_nets {}
foreach buffer [lsort -unique $enable_old_buffers] {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend old_nets [[$iterm getNet] getName]
        }
    }
}
foreach name $old_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_dangling $net
    }
}

# Tree
# Leaves get the smaller buffer, every level above the larger one.
set level  0
set cells  0
set master [[ord::get_db] findMaster $scan_enable_leaf]
while {[llength $points] > 1} {
    incr level
    set next {}
    set index 0
    set limit [expr {$level == 1 ? $scan_enable_fanout : $scan_enable_trunk_fanout}]
    foreach cluster [bisect $points $limit] {
        # A net may not share its buffer's name, or the written netlist
        # declares one name twice.
        set buffer [odb::dbInst_create $block $master "scan_enable_buf_${level}_$index"]
        set net    [odb::dbNet_create $block "scan_enable_net_${level}_$index"]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach point $cluster {
            lassign $point x y iterm
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $cluster]}]
        set y [expr {$sum_y / [llength $cluster]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
        incr cells
    }
    set points $next
    set master [[ord::get_db] findMaster $scan_enable_trunk]
}
[lindex $points 0 2] connect $port_net
puts "scan enable: $enable_pins pins, $cells buffers in $level levels"
