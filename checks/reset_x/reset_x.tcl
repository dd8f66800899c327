# ===========================================================================
# reset_x.tcl : four-state reset simulation of the RTL or a netlist
# ===========================================================================

# Settings
# Run by tclsh from the project's root. CHECK_VIEW is rtl or netlist.
# CHECK_RTL is the design under test in the rtl view. The register list
# always comes from CHECK_LIST_RTL, the project's RTL, so that a register
# whose reset is lost in the design under test is still checked.
package require json

set view     $::env(CHECK_VIEW)
set work     $::env(CHECK_WORK)
set sim      $::env(CHECK_SIM)
set flags    $::env(CHECK_SIM_FLAGS)
set yosys    $::env(CHECK_YOSYS)
set list_rtl $::env(CHECK_LIST_RTL)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set bench    [file normalize checks/reset_x/reset_x_tb.sv]
set block_resets {rst_n rst_sync_n}

proc fail {message} {
    puts "reset x: $message"
    puts "RESET X FAIL"
    exit 1
}

if {$view ni {rtl netlist}} {
    fail "CHECK_VIEW is $view, not rtl or netlist"
}
file mkdir $work

# Register list
# Yosys writes the registers of the project's RTL with their reset pins.
set json $work/registers.json
file delete -force $json
set ::env(REGISTERS_RTL)  $list_rtl
set ::env(REGISTERS_JSON) $json
set status [catch {
    exec {*}$yosys -q -c checks/reset_x/reset_registers.tcl > $work/registers.log 2>@1
}]
if {$status || ![file isfile $json]} {
    fail "no register list, see $work/registers.log"
}
set file [open $json]
set design [dict get [json::json2dict [read $file]] modules xtc]
close $file
set cells    [dict get $design cells]
set netnames [dict get $design netnames]

# Names of each bit
# A bit has one name per alias wire. Vectors count from their offset; a
# wire of one bit at offset 0 is taken as a scalar.
set names [dict create]
dict for {name net} $netnames {
    set bits   [dict get $net bits]
    set offset [expr {[dict exists $net offset] ? [dict get $net offset] : 0}]
    set upto   [expr {[dict exists $net upto] ? [dict get $net upto] : 0}]
    set width  [llength $bits]
    for {set position 0} {$position < $width} {incr position} {
        if {$width == 1 && $offset == 0} {
            set label $name
        } elseif {$upto} {
            set label "$name\[[expr {$offset + $width - 1 - $position}]\]"
        } else {
            set label "$name\[[expr {$offset + $position}]\]"
        }
        dict lappend names [lindex $bits $position] $label
    }
}

set reset_bits {}
foreach name $block_resets {
    if {![dict exists $netnames $name]} {
        fail "the RTL has no net $name"
    }
    lappend reset_bits {*}[dict get $netnames $name bits]
}

# Driver cell of each bit
set drivers [dict create]
dict for {name cell} $cells {
    dict for {pin direction} [dict get $cell port_directions] {
        if {$direction eq "output"} {
            foreach bit [dict get $cell connections $pin] {
                dict set drivers $bit $cell
            }
        }
    }
}

# Reset registers
# A register counts when the block's reset drives its reset pin directly,
# through an inverter to an active-high pin, or through an AND to an
# active-low pin, since the reset then forces the pin active. Other
# registers with a reset or load pin take it from the datapath and are
# counted apart. Register kinds with set and clear per bit are not read, so
# they stop the check rather than pass unseen.
proc parameter_value {cell name} {
    return [expr "0b[dict get $cell parameters $name]"]
}

proc driver_inputs {bit types} {
    if {![dict exists $::drivers $bit]} {
        return {}
    }
    set driver [dict get $::drivers $bit]
    if {[dict get $driver type] ni $types} {
        return {}
    }
    set inputs {}
    dict for {pin bits} [dict get $driver connections] {
        if {[dict get $driver port_directions $pin] eq "input"} {
            lappend inputs {*}$bits
        }
    }
    return $inputs
}

proc any_reset {bits} {
    foreach bit $bits {
        if {$bit in $::reset_bits} {
            return 1
        }
    }
    return 0
}

set registers {}
set other_registers 0
dict for {name cell} $cells {
    set type [dict get $cell type]
    switch -- $type {
        {$adff} - {$adffe} {set pin ARST}
        {$sdff} - {$sdffe} - {$sdffce} {set pin SRST}
        {$dffsr} - {$dffsre} - {$aldff} - {$aldffe} {
            fail "register kind $type ([dict get $cell attributes src]) is not read by this check"
        }
        default {continue}
    }
    set bit [lindex [dict get $cell connections $pin] 0]
    if {[parameter_value $cell ${pin}_POLARITY] == 0} {
        set terms [driver_inputs $bit {{$and} {$reduce_and} {$logic_and}}]
        set reset [expr {[any_reset $bit] || [any_reset $terms]}]
    } else {
        set reset [any_reset [driver_inputs $bit {{$not} {$logic_not}}]]
    }
    if {!$reset} {
        incr other_registers
        continue
    }
    foreach bit [dict get $cell connections Q] {
        if {![dict exists $names $bit]} {
            fail "a register bit of [dict get $cell attributes src] has no name"
        }
        lappend registers [lsort -unique [dict get $names $bit]]
    }
}
if {[llength $registers] == 0} {
    fail "no register with a reset found in the RTL"
}

# Netlist names
# Each flop keeps its register's name, followed by a cell kind ($_DFF_PP0_
# and the like). A bit without a flop must be one that synthesis reports
# as removed.
proc escaped {name} {
    return "\\$name "
}

set tests {}
set removed_bits 0
if {$view eq "netlist"} {
    set netlist $::env(CHECK_NETLIST)
    set file [open $netlist]
    set text [read $file]
    close $file
    set flops [dict create]
    set pattern {^\s*sg13g2_\w+\s+\\(\S+?)(\$_[A-Z0-9_]+_)\s}
    foreach {match register kind} [regexp -all -inline -line $pattern $text] {
        dict set flops $register $register$kind
    }
    set removed [dict create]
    set file [open $::env(CHECK_REMOVED)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(\S+)\t(\S+)\t} $line -> bit class] && $class ne "kept"} {
            dict set removed $bit 1
        }
    }
    close $file
    foreach aliases $registers {
        set found {}
        foreach alias $aliases {
            if {[dict exists $flops $alias]} {
                set found $alias
            }
        }
        if {$found ne ""} {
            lappend tests [list "dut.[escaped [dict get $flops $found]].Q" $found]
            continue
        }
        set gone 0
        foreach alias $aliases {
            if {[dict exists $removed $alias]} {
                set gone 1
            }
        }
        if {!$gone} {
            fail "register bit [lindex $aliases 0] has no flop in $netlist and is not reported removed"
        }
        incr removed_bits
    }
} else {
    foreach aliases $registers {
        lappend tests [list "dut.[lindex $aliases 0]" [join $aliases " = "]]
    }
}

# Register tests
set include [open $work/reset_registers.svh w]
puts $include "// written by checks/reset_x/reset_x.tcl from the RTL's reset registers"
foreach test $tests {
    lassign $test path label
    puts $include "if (\$isunknown($path)) begin count++; report_unknown(\"register $label\"); end"
}
close $include
puts "reset x: [llength $tests] reset register bits checked, $removed_bits removed by synthesis"
puts "reset x: $other_registers register cells with a datapath reset left out"

# Sources
set list [open $work/files.f w]
puts $list "+define+FUNCTIONAL"
puts $list "+incdir+$work"
puts $list $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
puts $list $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
puts $list $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
puts $list $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
puts $list $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
if {$view eq "netlist"} {
    puts $list [file normalize $netlist]
} else {
    foreach source $::env(CHECK_RTL) {
        puts $list [file normalize $source]
    }
}
puts $list $bench
close $list

# Simulation
# The netlist view takes the gate options; the RTL view runs as written.
set options [expr {$view eq "netlist" ? $flags : {}}]
set log $work/reset_x.log
set start [clock seconds]
set status [catch {
    exec {*}$sim {*}$options -f $work/files.f --top reset_x_tb > $log 2>@1
}]
set seconds [expr {[clock seconds] - $start}]

# Verdict
set file [open $log]
set output [read $file]
close $file
foreach line [split $output "\n"] {
    if {[string match "reset x:*" $line]} {
        puts $line
    }
}
puts "reset x: $view view, $seconds s, log in $log"
if {$status || ![regexp -line {^RESET X PASS$} $output]} {
    if {![regexp -line {^reset x: \d+ clocks checked} $output]} {
        puts [join [lrange [split [string trimright $output] "\n"] end-15 end] "\n"]
    }
    fail "the simulation did not pass"
}
puts "RESET X PASS"
