# ===========================================================================
# scan_flush.tcl : scan chain flush of a layout netlist
# ===========================================================================

# Settings
# Run by tclsh from the project's root. CHECK_SIM is the simulator's command
# and CHECK_SIM_FLAGS its options for a gate netlist with the kit's cell
# models, both from the make include.
set netlist  $::env(CHECK_NETLIST)
set report   $::env(CHECK_CHAIN_REPORT)
set work     $::env(CHECK_WORK)
set sim      $::env(CHECK_SIM)
set flags    $::env(CHECK_SIM_FLAGS)
set seed     [expr {[info exists ::env(CHECK_SEED)] ? $::env(CHECK_SEED) : 1}]
set chains   8
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set bench    [file normalize checks/scan_flush/scan_flush_tb.sv]
set models   [list $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v]
# Spare cells (floorplan and clocking document, section 8; design review
# M-2): every spare
# instance name starts with spare_prefix, and a spare's inputs are tied to
# tie cells of its group. tie_outputs names the tie cells' output pins.
set spare_prefix spare_
set tie_outputs  {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

proc fail {message} {
    puts "scan flush: $message"
    puts "SCAN FLUSH FAIL"
    exit 1
}

foreach path [list $netlist $report $bench {*}$models] {
    if {![file isfile $path]} {
        fail "missing file $path"
    }
}
file mkdir $work

# Chain report
# Every line must be the title, the column header, a chain row, the
# synchronizer note or blank. Any other line stops the check.
set file [open $report]
set lines [split [read $file] "\n"]
close $file

set rows [dict create]
foreach line $lines {
    if {[string trim $line] eq ""
        || [string match "Scan chains of *" $line]
        || [regexp {^chain\s+flops\s+length_um\s+first\s+last$} $line]
        || [string match "synchronizer first stages kept off the chain ends:*" $line]} {
        continue
    }
    if {![regexp {^(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> chain flops length first last]} {
        fail "unread line in $report: $line"
    }
    if {[dict exists $rows $chain]} {
        fail "chain $chain stands twice in $report"
    }
    dict set rows $chain [list $flops $first $last]
}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $rows $chain]} {
        fail "chain $chain is missing from $report"
    }
}
if {[dict size $rows] != $chains} {
    fail "$report lists [dict size $rows] chains, not $chains"
}

# Netlist
# Every scan flop has one SCD pin, so their count less the spare flops must
# equal the sum of the chain lengths: a flop outside every chain would pass
# the flush unseen.
set file [open $netlist]
set text [read $file]
close $file
set scan_flops [regexp -all {\.SCD\s*\(} $text]
set total 0
dict for {chain row} $rows {
    incr total [lindex $row 0]
}

# Output pins of the kit's cells and memories, from their Verilog models.
# A pin of a cell that the models lack may drive anything.
set outputs [dict create]
foreach path $models {
    set file [open $path]
    set model_text [read $file]
    close $file
    foreach piece [split [string map {endmodule \x01} $model_text] \x01] {
        if {![regexp {module\s+(\w+)\s*\(} $piece -> cell]} {
            continue
        }
        set pins {}
        foreach {match names} [regexp -all -inline {(?:output|inout)\s+(?:\[\d+:\d+\]\s*)?([^;]+);} $piece] {
            foreach pin [split $names ,] {
                lappend pins [string trim $pin]
            }
        }
        dict set outputs $cell $pins
    }
}
foreach cell {sg13g2_tielo sg13g2_sdfrbpq_1 RM_IHPSG13_1P_256x48_c2_bm_bist} {
    if {![dict exists $outputs $cell] || [llength [dict get $outputs $cell]] == 0} {
        fail "no output pin of $cell read from the models"
    }
}

# Statements of the netlist
# write_verilog gives one flat module: port declarations, wires, cell
# instances with named pins, at most assigns. Each net's pins are kept as
# cell and pin; ports and assigned nets are kept apart. A statement of
# another form stops the check.
set ports    [dict create]
set assigned [dict create]
set pins_on  [dict create]
set flops    {}
set modules  0
set net_pattern {^(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)$}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || $statement eq "endmodule"} {
        continue
    }
    if {[regexp {^endmodule\s} $statement]} {
        fail "$netlist holds more than one module"
    }
    if {[regexp {^module\s} $statement]} {
        incr modules
        continue
    }
    if {[regexp {^(input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(.+)$} $statement -> kind names]} {
        foreach name [split $names ,] {
            dict set ports [string trim $name] $kind
        }
        continue
    }
    if {[regexp {^wire\s} $statement]} {
        continue
    }
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
        foreach side [list $left $right] {
            dict set assigned [string trim $side] 1
        }
        continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
        fail "unread statement in $netlist: [string range $statement 0 80]"
    }
    set connections [regexp -all -inline {\.([A-Za-z_]\w*)\s*\(([^()]*)\)} $body]
    set rest [regsub -all {\.([A-Za-z_]\w*)\s*\(([^()]*)\)} $body ""]
    if {[string trim [string map {, ""} $rest]] ne ""} {
        fail "unread pins of $name in $netlist: [string range [string trim $rest] 0 80]"
    }
    set pins [dict create]
    foreach {match pin expression} $connections {
        set expression [string trim $expression]
        dict set pins $pin $expression
        if {$expression eq ""} {
            continue
        }
        # A bus pin's nets are given as a concatenation.
        if {![regexp {^\{(.*)\}$} $expression -> members]} {
            set members $expression
        }
        foreach net [split $members ,] {
            set net [string trim $net]
            if {![regexp $net_pattern $net]} {
                fail "unread net of $name.$pin in $netlist: $net"
            }
            dict lappend pins_on $net [list $cell $pin]
        }
    }
    if {[dict exists $pins SCD]} {
        lappend flops [list $name $pins]
    }
}
if {$modules != 1} {
    fail "$netlist holds $modules modules, not one"
}
if {[llength $flops] != $scan_flops} {
    fail "$netlist: [llength $flops] scan flops read, $scan_flops SCD pins counted"
}

# A net is tied when tie cells' outputs alone drive it: at least one tie
# output, no port, no assign, and every other pin on it an input of a kit
# cell or memory. The same rule stands in checks/targets.tcl,
# checks/hold_share.tcl and checks/spare_bad.tcl on the database; the four
# must agree.
proc tied_net {net} {
    regexp {^([^\[]+)} $net -> base
    if {$net eq "" || [dict exists $::ports $net] || [dict exists $::ports $base]
        || [dict exists $::assigned $net] || ![dict exists $::pins_on $net]} {
        return 0
    }
    set ties 0
    foreach entry [dict get $::pins_on $net] {
        lassign $entry cell pin
        if {[dict exists $::tie_outputs $cell] && [dict get $::tie_outputs $cell] eq $pin} {
            incr ties
        } elseif {![dict exists $::outputs $cell] || $pin in [dict get $::outputs $cell]} {
            return 0
        }
    }
    return [expr {$ties > 0}]
}

# Spare flops
# A scan flop whose name has the spare prefix and whose clock pin is tied
# is a spare: it stands outside the chains and is counted apart. Any other
# flop counts against the chains. A flop with a tied clock and no prefix,
# or with the prefix and a clock not tied, is named with how it is
# counted: either is the likeliest one outside the chains when the counts
# differ, and a used spare (spare name, real clock, in a chain) is named
# too. Where the netlist has no such flop, the check prints and fails as it
# did before.
set spare_flops 0
set named {}
foreach flop $flops {
    lassign $flop name pins
    set tied [expr {[dict exists $pins CLK] && [tied_net [dict get $pins CLK]]}]
    set spare_name [string match ${spare_prefix}* [string trimleft $name \\]]
    if {$tied && $spare_name} {
        incr spare_flops
    } elseif {$tied} {
        lappend named "[string trimleft $name \\] has a tied clock and no spare prefix: counted as a chain flop"
    } elseif {$spare_name} {
        lappend named "[string trimleft $name \\] has the spare prefix and a clock that is not tied: counted as a chain flop"
    }
}
foreach line [lrange $named 0 9] {
    puts "scan flush: $line"
}
if {$spare_flops == 0 && $scan_flops != $total} {
    fail "$netlist has $scan_flops scan flops, the chains hold $total"
}
if {$scan_flops - $spare_flops != $total} {
    fail "$netlist has $scan_flops scan flops, $spare_flops of them spare flops with a tied clock, the chains hold $total"
}
if {$spare_flops > 0} {
    puts "scan flush: $spare_flops spare flops, clock tied, outside the chains"
}

# Chain ends
# The report escapes brackets. In the netlist each flop is an escaped
# identifier, ended by a space.
proc netlist_name {name} {
    return "\\[string map {\\\[ \[ \\\] \]} $name] "
}
set ends [open $work/chain_ends.svh w]
puts $ends "// written by checks/scan_flush/scan_flush.tcl from $report"
dict for {chain row} $rows {
    lassign $row flops first last
    foreach flop [list $first $last] {
        if {[string first [netlist_name $flop] $text] < 0} {
            fail "chain $chain: end flop $flop is not in $netlist"
        }
    }
    puts $ends "assign first_q\[$chain\] = dut.[netlist_name $first].Q;"
    puts $ends "assign last_q\[$chain\]  = dut.[netlist_name $last].Q;"
}
close $ends

# Sources
# The kit's cell and SRAM models, the netlist and the bench.
set list [open $work/files.f w]
puts $list "+define+FUNCTIONAL"
puts $list "+incdir+$work"
puts $list $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
puts $list $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
puts $list $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
puts $list $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
puts $list $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
puts $list [file normalize $netlist]
puts $list $bench
close $list

# Simulation
set arguments [list -f $work/files.f --top scan_flush_tb +seed=$seed]
dict for {chain row} $rows {
    lappend arguments "+chain${chain}_length=[lindex $row 0]"
}
set log $work/scan_flush.log
set start [clock seconds]
set status [catch {exec {*}$sim {*}$flags {*}$arguments > $log 2>@1}]
set seconds [expr {[clock seconds] - $start}]

# Verdict
# The bench's pass line, its count line and a clean exit are all needed.
set file [open $log]
set output [read $file]
close $file
foreach line [split $output "\n"] {
    if {[string match "chain *" $line] || [string match "scan flush:*" $line]} {
        puts $line
    }
}
puts "scan flush: $netlist, $scan_flops scan flops, $seconds s, log in $log"
if {$status
    || ![regexp -line {^SCAN FLUSH PASS$} $output]
    || ![regexp -line "^scan flush: $chains passed, 0 failed\$" $output]} {
    if {![regexp -line {^scan flush: \d+ passed} $output]} {
        puts [join [lrange [split [string trimright $output] "\n"] end-15 end] "\n"]
    }
    fail "the simulation did not pass"
}
puts "SCAN FLUSH PASS"
