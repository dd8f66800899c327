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

proc fail {message} {
    puts "scan flush: $message"
    puts "SCAN FLUSH FAIL"
    exit 1
}

foreach path [list $netlist $report $bench] {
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
# Every scan flop has one SCD pin, so their count must equal the sum of the
# chain lengths: a flop outside every chain would pass the flush unseen.
set file [open $netlist]
set text [read $file]
close $file
set scan_flops [regexp -all {\.SCD\s*\(} $text]
set total 0
dict for {chain row} $rows {
    incr total [lindex $row 0]
}
if {$scan_flops != $total} {
    fail "$netlist has $scan_flops scan flops, the chains hold $total"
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
