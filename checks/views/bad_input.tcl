# ===========================================================================
# bad_input.tcl : the view check on corrupted copies of the views
# ===========================================================================

# Settings
# Run by tclsh from the project's root, with the view check's settings.
# CHECK_VIEWS holds good views; each trial copies them under CHECK_TRIALS
# with one fault, and the check must fail on that fault's own line.
set design  $::env(DESIGN)
set views   [file normalize $::env(CHECK_VIEWS)]
set trials  $::env(CHECK_TRIALS)
set here    [file dirname [info script]]

# Trials
# Each is a name, the corners that the check reads, the fault and the
# report line that it must give.
set cases {
    lef_direction {
        corners slow
        fault   {edit $design.lef {PIN pix_out_valid\n    DIRECTION OUTPUT} {PIN pix_out_valid\n    DIRECTION INPUT}}
        expect  {MISS slow LEF: pix_out_valid is input, the netlist's is output}
    }
    lef_bus {
        corners slow
        fault   {drop_lef_pin $design.lef {scan_out[7]}}
        expect  {MISS slow LEF: bus scan_out has 7 bits, the netlist's has 8}
    }
    liberty_corner {
        corners fast
        fault   {replace lib/${design}_fast.lib lib/${design}_slow.lib}
        expect  {MISS fast Liberty: output late, rise}
    }
    looser_port {
        corners slow
        fault   {loosen lib/${design}_slow.lib slow pix_in_valid 0.002}
        expect  {MISS slow Liberty: latest arrival, rise     pix_in_valid       looser than sign-off}
    }
    other_parasitics {
        corners slow
        fault   {replace spef/${design}_slow.spef spef/${design}_fast.spef}
        expect  {MISS slow sign-off: }
    }
    missing_view {
        corners typ
        fault   {file delete $folder/lib/${design}_typ.lib}
        expect  {views check: missing file}
    }
}

# Faults
# A trial folder links every view of the good set; a faulted view is a
# copy of its own.
proc link_views {folder} {
    file delete -force $folder
    file mkdir $folder/lib $folder/spef
    foreach path [glob $::views/$::design*.* $::views/lib/* $::views/spef/*] {
        set name [string range $path [string length $::views]+1 end]
        file link -symbolic $folder/$name $path
    }
}

proc own_copy {name} {
    set path $::folder/$name
    file delete $path
    file copy $::views/$name $path
    return $path
}

proc edit {name old new} {
    set path [own_copy $name]
    set handle [open $path]
    set text [read $handle]
    close $handle
    set old [subst -nocommands -novariables $old]
    set new [subst -nocommands -novariables $new]
    if {[string first $old $text] < 0} {
        error "bad input: '$old' not found in $name"
    }
    set text [string map [list $old $new] $text]
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

proc drop_lef_pin {name pin} {
    set path [own_copy $name]
    set handle [open $path]
    set text [read $handle]
    close $handle
    set start [string first "  PIN $pin\n" $text]
    set end   [string first "  END $pin\n" $text]
    if {$start < 0 || $end < $start} {
        error "bad input: no pin $pin in $name"
    }
    set text [string replace $text $start [expr {$end + [string length "  END $pin\n"] - 1}]]
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# One input's setup times made smaller, so that its latest arrival at the
# corner is step ns later than sign-off's (lib_loosen.py, from the good
# views' own check figures)
proc loosen {name corner pin step} {
    set path [own_copy $name]
    exec python3 $::here/lib_loosen.py --figures $::views/check/figures.tsv --corner $corner \
        --pin $pin --step $step $::views/$name $path
}

proc replace {name source} {
    file delete $::folder/$name
    file copy $::views/$source $::folder/$name
}

# Runs
set failures 0
set rows {}
dict for {name trial} $cases {
    set folder [file join $trials $name]
    link_views $folder
    eval [dict get $trial fault]

    set ::env(CHECK_VIEWS)   $folder
    set ::env(CHECK_WORK)    $folder/check
    set ::env(CHECK_REPORT)  $folder/check/views.rpt
    set ::env(CHECK_CORNERS) [dict get $trial corners]
    set log $folder/check.log
    set status [catch {exec tclsh $here/check.tcl > $log 2>@1}]

    set found 0
    if {[file isfile $folder/check/views.rpt]} {
        set handle [open $folder/check/views.rpt]
        set found [expr {[string first [dict get $trial expect] [read $handle]] >= 0}]
        close $handle
    }
    if {$status != 0 && $found} {
        set result "failed as it must"
    } elseif {$status == 0} {
        set result "PASSED: the check missed the fault"
        incr failures
    } else {
        set result "FAILED without the expected line, see $log"
        incr failures
    }
    lappend rows [format "%-16s %-6s %s" $name [dict get $trial corners] $result]
    puts [lindex $rows end]
}

# Report
set handle [open [file join $trials bad_input.rpt] w]
puts $handle "View check on corrupted views under $trials"
puts $handle [join $rows \n]
puts $handle "bad input: [expr {$failures ? "FAIL" : "pass"}]"
close $handle
puts "bad input: [expr {$failures ? "FAIL" : "pass"}]"
exit [expr {$failures ? 1 : 0}]
