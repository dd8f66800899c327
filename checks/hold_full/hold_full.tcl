# ===========================================================================
# hold_full.tcl : formal proof that the hold register's full-flag reset
#                 changes no output
# ===========================================================================

# Claim
# xtc_pktdec as it stands and a copy whose flag hold_full_q has no reset
# give the same value on every output port at every moment out of reset,
# from any power-up, for any inputs, under the specification's reset rule
# and with scan_en at 0. The miter hold_full_miter.sv states the claim,
# the environment and the relation between the copies; sby proves it by
# temporal induction in Yosys's multiclock model, where the asynchronous
# clears act between clock edges.
#
# Settings
# Run by tclsh from the project's root. CHECK_CASES names the cases to
# run, from the table below. CHECK_WORK is the scratch folder, CHECK_RTL
# the project's RTL files, CHECK_SBY the sby command and CHECK_TIMEOUT_S
# the time limit of each sby run.
set cases_run $::env(CHECK_CASES)
set work      [file normalize $::env(CHECK_WORK)]
set rtl       $::env(CHECK_RTL)
set sby       $::env(CHECK_SBY)
set timeout   $::env(CHECK_TIMEOUT_S)
set here      [file normalize [file dirname [info script]]]

# Cases
# Each case is one edit of rtl/xtc_pktdec.v, made in the scratch folder,
# and the sby runs that it must pass. no_reset is the claim. The other
# two are bad inputs: edits that do change an output, for which the
# bounded run of the claim alone must find a difference.
# - drop_reset REG: the register loses its reset and becomes a plain flop
#   that loads its next state at every clock, in reset too, as a flop
#   whose reset pin is lost does.
# - reset_value REG VALUE: the register resets to VALUE.
# Runs: prove (the claim with the relation, by induction: PASS), reach
# (the cover: the copy powers up full and starts a column out of reset),
# differ (the claim alone, bounded: FAIL at the claim).
set cases {
    no_reset      {edit {drop_reset hold_full_q}       runs {prove reach}}
    full_at_reset {edit {reset_value hold_full_q 1'b1} runs {differ}}
    ready_unreset {edit {drop_reset ready_q}           runs {differ}}
}

proc fail {message} {
    puts "hold full: $message"
    puts "HOLD FULL FAIL"
    exit 1
}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

proc write_file {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Assignments of a register
# The packet decoder assigns each of its flops on lines of their own: a
# constant in the reset branch and the next state. Any other count means
# that the RTL has changed under the edit, which then stops the check.
proc assignments {text reg} {
    set pattern "^\\s*$reg\\s*<=\\s*(\[^;\]+);\\s*$"
    set reset {}
    set next  {}
    foreach {line value} [regexp -all -inline -line -indices $pattern $text] {
        set value_text [string trim [string range $text {*}$value]]
        if {[regexp {^[0-9]+'[bdh][0-9a-fA-F_]+$} $value_text]} {
            lappend reset $line
        } else {
            lappend next [list $line $value_text]
        }
    }
    if {[llength $reset] != 1 || [llength $next] != 1} {
        fail "$reg: [llength $reset] reset and [llength $next] other assignments in xtc_pktdec, not 1 and 1"
    }
    return [list [lindex $reset 0] {*}[lindex $next 0]]
}

proc drop_reset {text reg} {
    lassign [assignments $text $reg] reset next value
    # The later line first, so that the earlier range stays valid.
    foreach range [lsort -integer -index 0 -decreasing [list $reset $next]] {
        set text [string replace $text {*}$range "            // $reg: no reset in this copy"]
    }
    set end [string last "endmodule" $text]
    set block "    // $reg without its reset\n    always @(posedge clk)\n        $reg <= $value;\n\n"
    return "[string range $text 0 [expr {$end - 1}]]$block[string range $text $end end]"
}

proc reset_value {text reg value} {
    lassign [assignments $text $reg] reset
    set line [string range $text {*}$reset]
    regsub {<=\s*[^;]+;} $line "<= $value;" line
    return [string replace $text {*}$reset $line]
}

# The copy is a module of its own name beside the golden.
proc rename_module {text} {
    if {[regsub -line {^module xtc_pktdec\M} $text "module xtc_pktdec_copy" text] != 1} {
        fail "no line 'module xtc_pktdec' in the RTL"
    }
    return $text
}

# Proof file
# One sby file with the three runs as tasks. read_slang reads the RTL and
# the miter; power_up.v needs Yosys's own reader for $initstate.
proc write_sby {path sources} {
    set text "\[tasks\]\nprove\nreach\ndiffer\n\n"
    append text "\[options\]\nmulticlock on\ntimeout $::timeout\n"
    # Induction over 6 moments (3 clocks) closes with the relation; the
    # cover and the bounded run reach 20 clocks.
    append text "prove: mode prove\nprove: depth 6\n"
    append text "reach: mode cover\nreach: depth 40\n"
    append text "differ: mode bmc\ndiffer: depth 40\n\n"
    append text "\[engines\]\nsmtbmc yices\n\n"
    # SYNTHESIS leaves out the RTL's own assertions, which hold only under
    # the bench's inputs, as the project's other tools read the RTL.
    set names [lmap source $sources {file tail $source}]
    append text "\[script\]\nread_verilog -formal power_up.v\n"
    append text "prove: read_slang -DSYNTHESIS -DRELATION $names --top hold_full_miter\n"
    append text "reach: read_slang -DSYNTHESIS $names --top hold_full_miter\n"
    append text "differ: read_slang -DSYNTHESIS $names --top hold_full_miter\n"
    append text "prep -top hold_full_miter\n\n"
    append text "\[files\]\n$::here/power_up.v\n[join $sources \n]\n"
    write_file $path $text
}

# One sby run
# sby's closing line gives the verdict. prove must end PASS, reach PASS
# with its cover reached, differ FAIL at the claim. Anything else, an
# open induction, a time-out or an error among them, fails the check.
proc run_sby {case task} {
    set start  [clock seconds]
    set status [catch {exec {*}$::sby -f proof.sby $task > $task.log 2>@1} result options]
    set seconds [expr {[clock seconds] - $start}]
    set code 0
    if {$status} {
        set code [lindex [dict get $options -errorcode] end]
    }
    set output [read_file $task.log]
    set done   [lindex [regexp -inline -line {DONE \(.*$} $output] 0]
    set failed [regexp -inline -line {failed assertion .*$} $output]
    set cover  [regexp -inline -line {reached cover statement .*$} $output]
    puts "hold full $case $task: $seconds s, exit $code, [expr {$done eq {} ? {no closing line} : $done}]"
    foreach line [concat $failed $cover] {
        puts "hold full $case $task: $line"
    }
    switch $task {
        prove {
            set good [expr {$code == 0 && [string match "DONE (PASS, rc=0)*" $done]}]
        }
        reach {
            set good [expr {$code == 0 && [string match "DONE (PASS, rc=0)*" $done]
                            && [string match "*hold_full_miter.reach *" $cover]}]
        }
        differ {
            set good [expr {$code == 2 && [string match "DONE (FAIL, rc=2)*" $done]
                            && [llength $failed] == 1
                            && [string match "*hold_full_miter.claim *" [lindex $failed 0]]}]
        }
    }
    if {!$good} {
        puts [join [lrange [split [string trimright $output "\n"] "\n"] end-10 end] "\n"]
        fail "$case $task: not the expected outcome, see [pwd]/$task.log"
    }
}

# One case
proc run_case {case} {
    if {![dict exists $::cases $case]} {
        fail "unknown case $case"
    }
    set edit [dict get $::cases $case edit]
    set runs [dict get $::cases $case runs]

    set block [lsearch -inline -glob $::rtl */xtc_pktdec.v]
    set gate  [lsearch -inline -glob $::rtl */xtc_cg.v]
    if {$block eq {} || $gate eq {}} {
        fail "CHECK_RTL names no xtc_pktdec.v or xtc_cg.v"
    }
    set block [file normalize [file join $::root $block]]
    set gate  [file normalize [file join $::root $gate]]

    set folder $::work/$case
    file delete -force $folder
    file mkdir $folder
    cd $folder

    # The copy: the case's edit, then the module's new name
    set text [read_file $block]
    set copy [{*}[linsert $edit 1 $text]]
    if {$copy eq $text} {
        fail "$case: the edit changed nothing"
    }
    write_file xtc_pktdec_copy.v [rename_module $copy]

    # The kit's clock gate is read as its model, the RTL as it stands.
    write_sby proof.sby [list $::here/clock_gate_model.v $gate $block \
        $folder/xtc_pktdec_copy.v $::here/hold_full_miter.sv]
    foreach task $runs {
        run_sby $case $task
    }
    puts "hold full $case: [join $edit { }]: as expected"
}

set ::root [pwd]
foreach path [list $here/hold_full_miter.sv $here/power_up.v $here/clock_gate_model.v] {
    if {![file isfile $path]} {
        fail "missing file $path"
    }
}
file mkdir $work
foreach case $cases_run {
    run_case $case
    cd $::root
}
puts "HOLD FULL PASS"
