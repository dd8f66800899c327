# ===========================================================================
# taps_runs.tcl : bench scenarios at TAPS 6 and 5
# ===========================================================================

# Settings
# Run by tclsh from the project's root. Sign-off runs the bench at the
# design's default of 11 and lets it set no parameter, so these runs build
# a copy of the bench with TAPS set on the design, and case files from the
# reference model at that value.
set sim    $::env(CHECK_SIM)
set rtl    $::env(CHECK_RTL)
set work   [file normalize $::env(CHECK_WORK)]
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set root   [pwd]
set period 6.172

proc fail {message} {
    puts "taps runs: $message"
    puts "TAPS RUNS FAIL"
    exit 1
}

# Scenarios
set cases {}
foreach stimulus [lsort [glob -nocomplain tests/cases/*.stim]] {
    lappend cases [file rootname [file tail $stimulus]]
}
if {[llength $cases] == 0} {
    fail "no scenario in tests/cases"
}

set file [open tb/xtc_tb.sv]
set bench [read $file]
close $file

set failed 0
foreach taps {6 5} {
    set folder $work/taps$taps
    file delete -force $folder
    file mkdir $folder/tests/cases

    # Case files at this TAPS
    if {[catch {exec python3 model/gen_cases.py --taps $taps --out $folder/tests/cases > $folder/cases.log 2>@1}]} {
        fail "the model wrote no case files at TAPS $taps, see $folder/cases.log"
    }

    # Bench copy with TAPS set on the design
    if {[regsub -line {^  xtc dut \($} $bench "  xtc #(.TAPS($taps)) dut (" copy] != 1} {
        fail "the bench has no line '  xtc dut (' to set TAPS on"
    }
    set file [open $folder/xtc_tb.sv w]
    puts -nonewline $file $copy
    close $file

    # Sources
    set list [open $folder/files.f w]
    puts $list "+define+FUNCTIONAL"
    puts $list $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
    puts $list $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    puts $list $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    puts $list $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
    puts $list $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
    foreach source $rtl {
        puts $list [file normalize $source]
    }
    puts $list $folder/xtc_tb.sv
    puts $list $root/tb/xtc_checks.sv
    close $list

    # One run per scenario
    # The bench reads tests/cases/ from the folder that it runs in.
    cd $folder
    foreach name $cases {
        set log $folder/$name.log
        set status [catch {
            exec {*}$sim -f $folder/files.f --top xtc_tb +case=$name +period_ns=$period > $log 2>@1
        }]
        set file [open $log]
        set output [read $file]
        close $file
        if {$status || ![regexp -line {^BENCH PASS$} $output] || [regexp -line {^BENCH FAIL} $output]} {
            puts "taps runs: TAPS $taps $name fails, see $log"
            incr failed
        } else {
            puts "taps runs: TAPS $taps $name passes"
        }
    }
    cd $root
}

# Verdict
if {$failed > 0} {
    fail "$failed runs fail"
}
puts "TAPS RUNS PASS"
