# ===========================================================================
# check_runs.tcl : sign-off's bench runs with the bound assertions
# ===========================================================================

# Settings
# Run by tclsh from the project's root. Sign-off builds the bench as a black
# box and refuses a bind into the design, so the assertions of xtc_checks.sv
# run here: once for each plusargs entry of the bench in design.json, on the
# same bench and scenarios. The simulator runs in four states from an
# unknown start, so the entries' Verilator start options have no effect.
package require json

set sim    $::env(CHECK_SIM)
set rtl    $::env(CHECK_RTL)
set work   [file normalize $::env(CHECK_WORK)]
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root   [pwd]
set period 6.172

proc fail {message} {
    puts "check runs: $message"
    puts "CHECK RUNS FAIL"
    exit 1
}

# Runs of the bench
set file [open design.json]
set design [::json::json2dict [read $file]]
close $file
set entries [dict get $design bench plusargs]
if {[llength $entries] == 0} {
    fail "design.json names no bench run"
}

file delete -force $work
file mkdir $work

# Sources
set list [open $work/files.f w]
puts $list "+define+FUNCTIONAL"
puts $list $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
puts $list $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
puts $list $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
puts $list $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
puts $list $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
foreach source $rtl {
    puts $list [file normalize $source]
}
puts $list $root/tb/xtc_tb.sv
puts $list $root/tb/xtc_checks.sv
close $list

# One run per entry
# A failed assertion prints its message and makes the run fail.
set failed 0
set number 0
foreach entry $entries {
    incr number
    set log $work/run$number.log
    set status [catch {
        exec {*}$sim -f $work/files.f --top xtc_tb {*}$entry +period_ns=$period > $log 2>@1
    }]
    set file [open $log]
    set output [read $file]
    close $file
    if {[regexp {target of this bind does not exist} $output]} {
        puts "check runs: run $number ($entry) has a checker with no module to bind to, see $log"
        incr failed
    } elseif {$status || ![regexp -line {^BENCH PASS$} $output] || [regexp -line {^BENCH FAIL} $output]} {
        puts "check runs: run $number ($entry) fails, see $log"
        incr failed
    } else {
        puts "check runs: run $number ($entry) passes"
    }
}

# Verdict
if {$failed > 0} {
    fail "$failed of $number runs fail"
}
puts "CHECK RUNS PASS"
