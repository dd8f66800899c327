# ===========================================================================
# power_corners.tcl : power of the final database at one corner
# ===========================================================================

# Settings
# POWER_DB is the final database and POWER_SIGNOFF a whole sign-off run's
# folder, whose parasitics, port loads and bench activity are read here.
# POWER_CORNER names the corner of the parasitics, POWER_LIBERTY the
# Liberty files of that corner (standard cells first, since the first sets
# the units). POWER_RESULT receives one tab-separated line of figures in mW,
# and only when every check below passes.
set database  $::env(POWER_DB)
set signoff   $::env(POWER_SIGNOFF)
set corner    $::env(POWER_CORNER)
set libraries $::env(POWER_LIBERTY)
set result    $::env(POWER_RESULT)
set clock_port clk

# Sign-off's power check runs at the typical corner. There this run's total
# must lie within 0.5% of sign-off's power_mw, which calibrates the others.
set calibration_corner typ_1p20V_25C
set calibration_limit  0.005

proc fail {message} {
    puts "power corners: FAIL: $message"
    exit 1
}

# A miss is reported at once and fails the run at its end, so that one run
# shows every check that it misses and its figures.
set misses {}
proc miss {message} {
    puts "power corners: MISS: $message"
    lappend ::misses $message
}

proc mw {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}

# Input files
set spef      $signoff/parasitics/$corner.spef
set ports     $signoff/power/ports.sdc
set activity  $signoff/activity/activity.tcl
set left_file $signoff/power/unannotated.txt
set report    $signoff/report.json
foreach file [list $database $spef $ports $activity $report {*}$libraries] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "missing or empty file $file"
    }
}
# Sign-off's list of pins without activity is empty where it left none.
if {![file isfile $left_file]} {
    fail "missing file $left_file"
}

foreach library $libraries {
    read_liberty $library
}
read_db $database
set block [ord::get_db_block]

# Every instance with a connected signal pin has a Liberty cell.
set instances [sta::network_leaf_instances]
foreach inst $instances {
    if {[$inst liberty_cell] ne "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
            fail "instance [get_full_name $inst] ([get_property $inst ref_name]) has no Liberty cell"
        }
    }
}

# Parasitics
# Every driver is annotated, but for drivers of a net with no load (the
# open outputs of spare cells and the unused macro outputs), which the
# extraction leaves out.
read_spef $spef
set annotation_file [file rootname $result].annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set annotation [split [string trim [read $channel]] \n]
close $channel
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $annotation 0] -> unannotated]} {
    fail "parasitic annotation: cannot parse '[lindex $annotation 0]'"
}
set partial_line [lsearch -inline -regexp $annotation {^Found \d+ partially unannotated drivers\.$}]
if {![regexp {(\d+)} $partial_line -> partial]} {
    fail "parasitic annotation: no count of partially annotated drivers"
}
if {$partial > 0} {
    miss "parasitic annotation: $partial drivers annotated in part from $spef"
}
set loadless 0
set with_loads 0
foreach line [lrange $annotation 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        fail "parasitic annotation: unannotated driver $name is not in the database"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        incr with_loads
    } else {
        incr loadless
    }
}
if {$loadless + $with_loads != $unannotated} {
    fail "parasitic annotation: $unannotated unannotated drivers counted, [expr {$loadless + $with_loads}] listed"
}
puts "power corners: $unannotated drivers without parasitics, $loadless of them on nets without a load"
if {$with_loads > 0} {
    miss "parasitic annotation: $with_loads drivers with loads have no parasitics in $spef"
}

# Port loads and bench activity
# Sign-off's activity file calls sta::set_power_pin_activity and
# sta::set_power_input_port_activity with transitions per second. Where the
# timer lacks them, they are made here on set_power_activity, whose density
# counts per nanosecond.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
if {[info commands ::sta::set_power_pin_activity] eq ""} {
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    }
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}
namespace eval ::so {}
source $activity

# Pins without the bench's activity: no more than sign-off's typical run
# left (its list of such pins).
set channel [open $left_file]
set signoff_left [llength [lsearch -all -inline -not [split [read $channel] \n] {}]]
close $channel
set pins 0
set left {}
foreach inst $instances {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            lappend left [get_full_name $pin]
        }
    }
}
set channel [open [file rootname $result].left w]
puts -nonewline $channel [join $left \n]
close $channel
puts "power corners: $pins connected pins, [llength $left] without the bench's activity\
      (sign-off's typical run: $signoff_left)"
if {[llength $left] > $signoff_left} {
    miss "[llength $left] pins without the bench's activity, first [lindex $left 0];\
          sign-off's typical run left $signoff_left"
}

# Clock tree
# The cells from the clock port through buffers, inverters and clock gates
# (entered at their clock pin), as sign-off counts its clock network in func.
# The gates are the kit's integrated clock gates, as in the clock plan.
set clock_gate_masters sg13g2_*lgcp_*
set clock_gate_pin     CLK
set bterm [$block findBTerm $clock_port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on the clock port $clock_port"
}
set tree [dict create]
set frontier [list [$bterm getNet]]
while {[llength $frontier] > 0} {
    set following {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [string map {\\ {}} [$inst getName]]
            set master [[$inst getMaster] getName]
            set cell [get_lib_cells -quiet */$master]
            if {[dict exists $tree $name] || $cell eq ""} {
                continue
            }
            set through [expr {[$cell is_buffer] || [$cell is_inverter]}]
            if {[string match $clock_gate_masters $master] && [[$iterm getMTerm] getName] eq $clock_gate_pin} {
                set through 1
            }
            if {!$through} {
                continue
            }
            dict set tree $name 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend following [$output getNet]
                }
            }
        }
    }
    set frontier $following
}

# Power
# The sum over every leaf instance, as sign-off's power_mw is.
set scene [sta::cmd_scene]
set sums [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0 clock 0.0]
foreach inst $instances {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    dict set sums internal  [expr {[dict get $sums internal] + $internal}]
    dict set sums switching [expr {[dict get $sums switching] + $switching}]
    dict set sums leakage   [expr {[dict get $sums leakage] + $leakage}]
    dict set sums total     [expr {[dict get $sums total] + $total}]
    if {[dict exists $tree [string map {\\ {}} [get_full_name $inst]]]} {
        dict set sums clock [expr {[dict get $sums clock] + $total}]
    }
}
# Leakage is a few microwatts at the typical corner, so it keeps four places.
set figures [list $corner]
foreach part {total internal switching} {
    lappend figures [mw [dict get $sums $part]]
}
lappend figures [format %.4f [expr {[dict get $sums leakage] * 1e3}]]
lappend figures [mw [dict get $sums clock]]
puts "power corners: $corner total [lindex $figures 1] mW, internal [lindex $figures 2],\
      switching [lindex $figures 3], leakage [lindex $figures 4], clock tree [lindex $figures 5]\
      ([dict size $tree] tree cells, [llength $instances] instances)"

# Calibration against sign-off's typical figures
# The clock tree is compared too, and only reported.
set channel [open $report]
set text [read $channel]
close $channel
foreach figure {power_mw clock_power_mw} {
    if {![regexp "\"figures\": *\\{\[^\\}\]*?\"$figure\": *(\[-+0-9.eE\]+)" $text -> signoff_figure($figure)]} {
        fail "$report: no $figure among its figures"
    }
}
if {$corner eq $calibration_corner} {
    set total_mw [expr {[dict get $sums total] * 1e3}]
    set deviation [expr {($total_mw - $signoff_figure(power_mw)) / $signoff_figure(power_mw)}]
    set clock_mw [expr {[dict get $sums clock] * 1e3}]
    puts [format "power corners: calibration %.3f mW against sign-off's power_mw %.3f mW (%+.3f%%);\
                  clock tree %.3f mW against its clock_power_mw %.3f mW" \
        $total_mw $signoff_figure(power_mw) [expr {100 * $deviation}] $clock_mw $signoff_figure(clock_power_mw)]
    if {abs($deviation) > $calibration_limit} {
        miss [format "typical total %.3f mW differs from sign-off's power_mw %.3f mW by more than %.1f%%" \
            $total_mw $signoff_figure(power_mw) [expr {100 * $calibration_limit}]]
    }
    lappend figures [format %.3f $signoff_figure(power_mw)] [format %+.3f [expr {100 * $deviation}]]
}

if {[llength $misses] > 0} {
    fail "[llength $misses] checks missed, no result written"
}
set channel [open $result w]
puts $channel [join $figures \t]
close $channel
puts "power corners: $corner written to $result"
