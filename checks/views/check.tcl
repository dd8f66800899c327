# ===========================================================================
# check.tcl : LEF and Liberty views against the final netlist
# ===========================================================================

# Settings
# Run by tclsh from the project's root. CHECK_VIEWS is a folder of views as
# make views writes them, CHECK_DEF the final DEF that they were made
# from, CHECK_SIGNOFF the folder of that layout's whole sign-off run,
# CHECK_TIMER OpenROAD's command line from the make include, CHECK_MARGIN
# the models' stated margin in ns. The sessions time the block on
# sign-off's views, as sign-off does (timing.tcl).
set design  $::env(DESIGN)
set views   $::env(CHECK_VIEWS)
set def     $::env(CHECK_DEF)
set work    $::env(CHECK_WORK)
set report  $::env(CHECK_REPORT)
set timer   $::env(CHECK_TIMER)
set corners $::env(CHECK_CORNERS)
set signoff $::env(CHECK_SIGNOFF)
set signoff_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set here    [file dirname [info script]]
source $here/ports.tcl

# Every figure is a time from the clock port's edge: the latest arrival
# that an input allows (period less setup time), the earliest change that
# it allows (hold time), and the late and early arrival at an output. The
# block's figures are sign-off's own timing (timing.tcl), held equal to
# every port path of sign-off's timing table within signoff_tolerance. A
# view's figure must be no looser than the block's, at any port, corner
# and edge, and within the models' stated margin plus 1% of the figure,
# so that a model of the wrong corner or layout fails too. Setup times lie
# near zero, where a share of the time itself means nothing, so the latest
# arrival stands for them.
set tolerance 0.01
set signoff_tolerance 0.001
set margin $::env(CHECK_MARGIN)
if {![string is double -strict $margin] || $margin < 0} {
    puts "views check: CHECK_MARGIN '$margin' is not a margin in ns"
    exit 1
}
# The sign of a looser view: +1 where a larger figure is looser
set looser_sign {
    setup_rise 1 setup_fall 1 hold_rise -1 hold_fall -1
    output_late_rise -1 output_late_fall -1 output_early_rise 1 output_early_fall 1
}
set figure_names {
    setup_rise         "latest arrival, rise"
    setup_fall         "latest arrival, fall"
    hold_rise          "hold, rise"
    hold_fall          "hold, fall"
    output_late_rise   "output late, rise"
    output_late_fall   "output late, fall"
    output_early_rise  "output early, rise"
    output_early_fall  "output early, fall"
}

set lines {}
set misses 0
set scope  ""
proc note {line} {
    lappend ::lines $line
    puts $line
}
proc miss {line} {
    incr ::misses
    note "MISS $::scope$line"
}
proc finish {verdict} {
    file mkdir [file dirname $::report]
    set handle [open $::report w]
    puts $handle [join $::lines \n]
    puts $handle "views check: $verdict"
    close $handle
    puts "views check: $verdict"
    exit [expr {$verdict eq "pass" ? 0 : 1}]
}
proc fail {message} {
    note "views check: $message"
    finish FAIL
}

note "View check of $views against $def"

# Files
set libraries {}
set parasitics {}
foreach corner $corners {
    lappend libraries  $views/lib/${design}_$corner.lib
    lappend parasitics $views/spef/${design}_$corner.spef
}
set tables [lmap corner $corners {format %s/timing/func/%s/sta.tsv $signoff [dict get $signoff_names $corner]}]
foreach path [list $views/$design.v $views/${design}_pg.v $views/$design.lef $def {*}$libraries {*}$parasitics {*}$tables] {
    if {![file isfile $path]} {
        fail "missing file $path"
    }
}
file mkdir $work

# Netlist ports
# The logic netlist gives the signal ports; the netlist with supply pins
# adds the supply ports, which must be inout.
if {[catch {netlist_ports $views/$design.v} signal_ports]} {
    fail $signal_ports
}
if {[catch {netlist_ports $views/${design}_pg.v} all_ports]} {
    fail $all_ports
}
set signal_names [lmap port $signal_ports {lindex $port 0}]
set supply_ports {}
foreach port $all_ports {
    lassign $port name direction
    if {$name in $signal_names} {
        continue
    }
    if {$direction ne "inout"} {
        fail "supply port $name of ${design}_pg.v is $direction, not inout"
    }
    lappend supply_ports $name
}
if {[llength $supply_ports] == 0} {
    fail "${design}_pg.v has no supply port"
}
set netlist_bits [dict create]
foreach bit [port_bits $signal_ports] {
    dict set netlist_bits {*}$bit
}
note "netlist: [dict size $netlist_bits] signal bits in [llength $signal_ports] ports, supply ports [join $supply_ports {, }]"

# Sessions
# One corner a session, the block and its views apart.
foreach corner $corners {
    foreach side {block view} {
        set ::env(CHECK_CORNER) $corner
        set ::env(CHECK_SIDE)   $side
        set ::env(CHECK_VIEWS)  $views
        set ::env(CHECK_DEF)    $def
        set ::env(CHECK_SIGNOFF_TABLE) $signoff/timing/func/[dict get $signoff_names $corner]/sta.tsv
        set ::env(CHECK_OUT)    $work/${corner}_$side.tsv
        file delete $work/${corner}_$side.tsv
        set log $work/${corner}_$side.log
        if {[catch {exec {*}$timer $here/timing.tcl > $log 2>@1}]} {
            fail "the $side session at $corner failed, log in $log"
        }
    }
}

# Figures
# Each line of a session's file is one record: a kind and its fields.
# A line of any other form, or a record missing, stops the check.
proc read_figures {path required} {
    if {![file isfile $path]} {
        fail "the session wrote no $path"
    }
    set handle [open $path]
    set records [dict create]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        set kind [lindex $fields 0]
        switch -regexp -- $kind {
            {^(die|lef_size|period)$} {
                dict set records $kind [lrange $fields 1 end]
            }
            {^(lef_pin|liberty_pin|block_pin)$} {
                dict set records $kind [lindex $fields 1] [lrange $fields 2 end]
            }
            {^lef_obstruction$} {
                dict set records $kind [lrange $fields 1 end]
            }
            {^signoff_path$} {
                if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 4]]
                        || ![string is double -strict [lindex $fields 5]]} {
                    close $handle
                    fail "unparsed line in $path: $line"
                }
                dict lappend records $kind [lrange $fields 1 end]
            }
            {^(setup|hold|output_late|output_early)_(rise|fall)$} {
                if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
                    close $handle
                    fail "unparsed line in $path: $line"
                }
                dict set records figure $kind [lindex $fields 1] [lindex $fields 2]
            }
            default {
                close $handle
                fail "unparsed line in $path: $line"
            }
        }
    }
    close $handle
    foreach kind $required {
        if {![dict exists $records $kind]} {
            fail "no $kind record in $path"
        }
    }
    return $records
}

# Pins of a view against the netlist's bits, with the view's direction
# names mapped to the netlist's
proc compare_pins {view pins directions} {
    set checked 0
    dict for {name direction} $::netlist_bits {
        if {![dict exists $pins $name]} {
            miss "$view: no pin $name"
            continue
        }
        set seen [lindex [dict get $pins $name] 0]
        if {[dict exists $directions $seen]} {
            set seen [dict get $directions $seen]
        }
        if {$seen ne $direction} {
            miss "$view: $name is $seen, the netlist's is $direction"
        }
        incr checked
    }
    dict for {name fields} $pins {
        if {![dict exists $::netlist_bits $name]} {
            miss "$view: pin $name is not in the netlist"
        }
    }
    return $checked
}

# Bus widths: bits of each bus in a set of pin names
proc bus_widths {names} {
    set widths [dict create]
    foreach name $names {
        if {[regexp {^(\S+)\[\d+\]$} $name -> bus]} {
            dict incr widths $bus
        }
    }
    return $widths
}

set figure_rows {}
foreach corner $corners {
    set block [read_figures $work/${corner}_block.tsv {die block_pin period figure}]
    set view  [read_figures $work/${corner}_view.tsv {lef_size lef_pin lef_obstruction liberty_pin period figure}]
    note ""
    note "Corner $corner"
    set scope "$corner "

    # LEF: size, pins, supply layers, TopMetal2
    lassign [dict get $block die] die_width die_height
    lassign [dict get $view lef_size] lef_width lef_height
    if {abs($lef_width - $die_width) > 0.0005 || abs($lef_height - $die_height) > 0.0005} {
        miss "LEF: size $lef_width x $lef_height um, the die is $die_width x $die_height um"
    }
    set lef_pins [dict get $view lef_pin]
    set lef_signals [dict create]
    set lef_supplies {}
    set block_pins [dict get $block block_pin]
    dict for {name fields} $lef_pins {
        lassign $fields direction type edges
        set layers [lrange $fields 3 end]
        if {"TopMetal2" in $layers} {
            miss "LEF: pin $name has a shape on TopMetal2"
        }
        if {$type in {POWER GROUND}} {
            lappend lef_supplies $name
            if {$layers ne "TopMetal1"} {
                miss "LEF: supply pin $name lies on [join $layers {, }], not on TopMetal1 alone"
            }
            continue
        }
        dict set lef_signals $name $fields
        if {[dict exists $block_pins $name] && [list $edges {*}$layers] ne [dict get $block_pins $name]} {
            miss "LEF: pin $name at [list $edges {*}$layers], the layout's at [dict get $block_pins $name]"
        }
    }
    if {[lsort $lef_supplies] ne [lsort $supply_ports]} {
        miss "LEF: supply pins [join [lsort $lef_supplies] {, }], the netlist's are [join [lsort $supply_ports] {, }]"
    }
    if {"TopMetal2" in [dict get $view lef_obstruction]} {
        miss "LEF: an obstruction lies on TopMetal2"
    }
    set checked [compare_pins LEF $lef_signals {INPUT input OUTPUT output INOUT inout}]
    note "LEF: $lef_width x $lef_height um, $checked signal pins compared with the netlist and with the layout's edges and layers"
    note "LEF: supply pins [join [lsort $lef_supplies] {, }], obstructions on [join [dict get $view lef_obstruction] {, }]"

    # Liberty: pins and directions
    set liberty_pins [dict get $view liberty_pin]
    set checked [compare_pins Liberty $liberty_pins {input input output output bidirect inout}]
    note "Liberty: $checked pins compared"

    # Bus widths
    set expected [bus_widths [dict keys $netlist_bits]]
    foreach {view_name names} [list LEF [dict keys $lef_signals] Liberty [dict keys $liberty_pins]] {
        set widths [bus_widths $names]
        dict for {bus width} $expected {
            set seen [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}]
            if {$seen != $width} {
                miss "$view_name: bus $bus has $seen bits, the netlist's has $width"
            }
        }
    }
    note "buses: [join [lmap {bus width} $expected {format "%s %d" $bus $width}] {, }] bits"

    # Sign-off's own port paths, timed again on the block's side
    if {![dict exists $block signoff_path]} {
        miss "sign-off: no port path of sign-off's timing table was timed again"
    } else {
        set paths [dict get $block signoff_path]
        set worst 0.0
        set path_misses 0
        foreach path $paths {
            lassign $path kind start end signoff_slack session_slack
            set difference [expr {$session_slack - $signoff_slack}]
            if {abs($difference) > $signoff_tolerance} {
                incr path_misses
                miss [format "sign-off: %s from %s to %s, slack %.6f ns in sign-off's table, %.6f ns here" \
                          $kind $start $end $signoff_slack $session_slack]
            }
            if {abs($difference) >= abs($worst)} {
                set worst $difference
            }
        }
        note [format "sign-off: %d port paths of its timing table timed again, %d over %.3f ns, largest difference %+.6f ns" \
                  [llength $paths] $path_misses $signoff_tolerance $worst]
    }

    # Port timing
    set period [lindex [dict get $block period] 0]
    if {$period != [lindex [dict get $view period] 0]} {
        miss "clock period [lindex [dict get $view period] 0] ns in the view's session, $period ns in the block's"
    }
    set block_figures [dict get $block figure]
    set view_figures  [dict get $view figure]
    dict for {kind ports} $block_figures {
        set worst_loose -1e9
        set worst_port ""
        set kind_misses 0
        dict for {port block_value} $ports {
            if {![dict exists $view_figures $kind $port]} {
                miss "Liberty: no $kind figure for $port"
                continue
            }
            set view_value [dict get $view_figures $kind $port]
            if {[string match setup_* $kind]} {
                set block_value [expr {$period - $block_value}]
                set view_value  [expr {$period - $view_value}]
            }
            set difference [expr {$view_value - $block_value}]
            set loose      [expr {[dict get $looser_sign $kind] * $difference}]
            set bound      [expr {$margin + $tolerance * abs($block_value)}]
            lappend figure_rows [format "%s\t%s\t%s\t%.5f\t%.5f\t%.5f" $corner [dict get $figure_names $kind] $port $block_value $view_value $difference]
            if {$loose > 0} {
                incr kind_misses
                miss [format "Liberty: %-24s %-18s looser than sign-off: block %8.4f ns, view %8.4f ns, %+7.4f ns" \
                          [dict get $figure_names $kind] $port $block_value $view_value $difference]
            } elseif {abs($difference) > $bound} {
                incr kind_misses
                miss [format "Liberty: %-24s %-18s block %8.4f ns, view %8.4f ns, %+7.4f ns, beyond %.4f ns" \
                          [dict get $figure_names $kind] $port $block_value $view_value $difference $bound]
            }
            if {$loose > $worst_loose} {
                set worst_loose $loose
                set worst_port $port
            }
        }
        note [format "%-24s %3d ports, %2d misses, least strict %+7.4f ns at %s" \
                  [dict get $figure_names $kind] [dict size $ports] $kind_misses [expr {-$worst_loose}] $worst_port]
    }
    if {[dict size $view_figures] != [dict size $block_figures]} {
        miss "Liberty: the view's figures and the block's differ in kind"
    }
}

# Figures of every port, for the record
set handle [open $work/figures.tsv w]
puts $handle "corner\tfigure\tport\tblock_ns\tview_ns\tdifference_ns"
puts $handle [join $figure_rows \n]
close $handle
note ""
note "figures of every port: $work/figures.tsv"
if {$misses > 0} {
    note "$misses misses"
    finish FAIL
}
finish pass
