# ===========================================================================
# equiv.tcl : eqcheck of one netlist against the RTL
# ===========================================================================

# Settings
# Run by tclsh from the project's root, with the settings that equiv.mk
# exports. eqcheck refuses paths through a symbolic link and inputs in its
# working folder, so it runs in the real folder EQUIV_ROOT/NAME with its
# inputs in the folder in/ below.
set name     $::env(EQUIV_NAME)
set netlist  $::env(EQUIV_NETLIST)
set hints    $::env(EQUIV_HINTS)
set rtl      $::env(EQUIV_RTL)
set libs     $::env(EQUIV_LIBS)
set scan     $::env(EQUIV_SCAN)
set budget   $::env(EQUIV_BUDGET_S)
set threads  $::env(EQUIV_THREADS)
set pin      $::env(EQUIV_PIN)
set synth    $::env(EQUIV_SYNTH)
set checker  $::env(EQUIV_CHECKER)
set top      $::env(DESIGN)
set folder   [file join [file normalize $::env(EQUIV_ROOT)] $name]

proc fail {message} {
    puts "equiv $::name: $message"
    puts "EQUIV FAIL"
    exit 1
}

foreach path [concat $netlist $rtl $libs] {
    if {![file isfile $path]} {
        fail "missing file $path"
    }
}
if {![file isdirectory $hints]} {
    fail "missing hint folder $hints"
}
set rtl     [lmap path $rtl {file normalize $path}]
set libs    [lmap path $libs {file normalize $path}]
set netlist [file normalize $netlist]
set hints   [file normalize $hints]
file delete -force $folder
file mkdir $folder/in
cd $folder

# Reference
# The RTL as one flat module of word-level cells. A layout netlist has
# scan chains that the RTL lacks, so scan_out leaves the reference.
set command [list {*}$pin {*}$synth ref --top $top --findings in/ref.findings -o in/ref.v]
foreach lib $libs {
    lappend command --lib $lib
}
if {$scan} {
    lappend command --remove-port scan_out
}
if {[catch {exec {*}$command {*}$rtl > ref.log 2>@1}] || ![file isfile in/ref.v]} {
    fail "no reference, see $folder/ref.log"
}

# Findings that weaken the claim
# An x, z, latch or undriven net of the RTL would need dont_care or another
# job, so any of them stops the check.
set file [open in/ref.findings]
foreach line [split [read $file] "\n"] {
    set kind [lindex $line 0]
    if {$kind in {x z undriven latch full_case parallel_case stop}} {
        fail "reference finding: $line"
    }
}
close $file

# Netlist
# The scan outputs leave a copy of a layout netlist too: the port becomes
# a plain wire, so the chain ends still have a net to drive.
set file [open $netlist]
set text [read $file]
close $file
if {$scan} {
    if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> range]} {
        fail "no module header in $netlist"
    }
    set ports [lmap port [split [string range $text {*}$range] ","] {string trim $port}]
    set kept  [lsearch -all -inline -exact -not $ports scan_out]
    if {[llength $kept] != [llength $ports] - 1} {
        fail "scan_out is not a port of $netlist"
    }
    set text [string replace $text {*}$range [join $kept ", "]]
    set wires [regsub -line {^\s*output\s+\[7:0\]\s+scan_out\s*;} $text "wire \[7:0\] scan_out;" text]
    if {$wires != 1} {
        fail "scan_out is not declared once as output \[7:0\] in $netlist"
    }
}
set file [open in/netlist.v w]
puts -nonewline $file $text
close $file

# Hints
# The stages of synthesis guide the search. Nothing in them is taken as
# proved.
file copy $hints in/stages

# Job
proc quoted {items} {
    return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $libs]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "hints: \['in/stages'\]"

# Registers that reset to 1 are built from reset flops that hold the
# complement, since the kit's plain flops have no set. They have no partner
# of their own in the RTL, and the pulse rule then ends the proof without
# an answer. With the rule off, glitches on clocks and resets are not
# looked for.
puts $job "control_rule: off"

# Scan shift is the scan flush's subject; here scan_en is held at 0.
if {$scan} {
    puts $job "constants: {scan_en: 0}"
}
puts $job "budget_wall_s: $budget"
puts $job "threads: $threads"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# Proof
# Only exit 0 is a pass. A difference ends as 1, and no answer within the
# budget as 2.
set start  [clock seconds]
set status [catch {exec {*}$pin {*}$checker --config job.yaml > run.log 2>@1} result options]
set seconds [expr {[clock seconds] - $start}]
set code 0
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
}
set file [open run.log]
set output [read $file]
close $file
set verdict [lindex [regexp -inline -line {Verdict: .*$} $output] 0]
puts "equiv $name: $netlist against the RTL, $seconds s, exit $code"
puts "equiv $name: [expr {$verdict eq {} ? {no verdict line} : $verdict}]"
puts "equiv $name: log in $folder/run.log"
if {$code != 0 || ![string match "Verdict: EQUIVALENT (exit 0)*" $verdict]} {
    puts [join [lrange [split [string trimright $output "\n"] "\n"] end-8 end] "\n"]
    fail "not proved"
}
puts "EQUIV PASS"
