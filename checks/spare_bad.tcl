# ===========================================================================
# spare_bad.tcl : copies of a database with spare cells, one fault each,
#                 for the spare rule of the own checks (design review M-2)
# ===========================================================================

# Settings
# SPARE_BAD_DB is a database with spare groups (floorplan and clocking
# document, section 8): instance names with the spare prefix, inputs tied to tie cells.
# SPARE_BAD_WORK receives three copies and faults.tsv, a row for each copy:
# its name, the spare flop or delay cell that it changes, and the changed
# name or net.
#   renamed.odb  one spare flop renamed without the prefix, its clock still
#                tied: the targets check and the scan flush must fail.
#   clocked.odb  one spare flop's clock joined to the clock-tree leaf net of
#                the nearest chain flop: both checks must fail.
#   driving.odb  one spare delay cell's output joined to the data input of
#                its group's spare flop: the hold share must count it as a
#                hold cell.
# Each fault is undone before the next is made, so that each copy has
# exactly one.
set database $::env(SPARE_BAD_DB)
set work     $::env(SPARE_BAD_WORK)
set spare_prefix spare_
set tie_outputs  {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

read_db $database
set block [ord::get_db_block]

# A net is tied when tie cells' outputs alone drive it: at least one tie
# output, no port, and every other pin on it a signal input. The same rule
# stands in checks/targets.tcl, checks/hold_share.tcl and
# checks/scan_flush/scan_flush.tcl; the four must agree.
proc tied_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set ties 0
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getMaster]
        set pin  [[$iterm getMTerm] getName]
        if {[dict exists $::tie_outputs [$cell getName]] && [dict get $::tie_outputs [$cell getName]] eq $pin} {
            incr ties
        } elseif {![$iterm isInputSignal]} {
            return 0
        }
    }
    return [expr {$ties > 0}]
}

# A pin moved to another net. Dont_touch on the cell or either net is
# lifted for the edit and set again after it.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old  [$iterm getNet]
    set keep [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        set keep_old [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep_old
    }
    $iterm connect $net
    $inst setDoNotTouch [lindex $keep 0]
    $net setDoNotTouch [lindex $keep 1]
}

# Spare flops and chain flops
# The first spare flop by name with a tied clock is the one changed. A
# chain flop is any other scan flop whose clock is not tied.
set spares {}
set chain_flops {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
        continue
    }
    if {[tied_net [$clock getNet]]} {
        if {[string match ${spare_prefix}* [$inst getName]]} {
            lappend spares [$inst getName]
        }
    } else {
        lappend chain_flops $inst
    }
}
if {[llength $spares] == 0} {
    error "spare bad copies: no spare flop with a tied clock in $database"
}
set spare_name [lindex [lsort $spares] 0]
set spare [$block findInst $spare_name]
set faults {}

# (a) Renamed without the prefix, clock still tied
set new_name [string range $spare_name [string length $spare_prefix] end]
if {[$block findInst $new_name] ne "NULL"} {
    error "spare bad copies: a cell $new_name exists already"
}
$spare rename $new_name
write_db $work/renamed.odb
lappend faults [list renamed $spare_name $new_name]
$spare rename $spare_name

# (b) Clock joined to a leaf net of the clock tree: the clock net of the
# chain flop nearest to the spare.
lassign [$spare getLocation] x y
set nearest ""
foreach inst $chain_flops {
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest eq "" || $distance < $best} {
        set nearest $inst
        set best    $distance
    }
}
if {$nearest eq ""} {
    error "spare bad copies: no chain flop in $database"
}
set clock_pin [$spare findITerm CLK]
set tie_net   [$clock_pin getNet]
set leaf      [[$nearest findITerm CLK] getNet]
move_pin $clock_pin $leaf
write_db $work/clocked.odb
lappend faults [list clocked $spare_name [$leaf getName]]
move_pin $clock_pin $tie_net

# (c) A spare delay cell that drives something: the first spare delay cell
# by name whose input is tied and whose output is open gets its output
# joined to the data input of a spare flop of the same group, the one
# nearest to it.
set delays {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]
        && [string match ${spare_prefix}* [$inst getName]]
        && [tied_net [[$inst findITerm A] getNet]]
        && [[$inst findITerm X] getNet] eq "NULL"} {
        lappend delays [$inst getName]
    }
}
if {[llength $delays] == 0} {
    error "spare bad copies: no open spare delay cell in $database"
}
set delay_name [lindex [lsort $delays] 0]
set delay [$block findInst $delay_name]
lassign [$delay getLocation] x y
set nearest ""
foreach name $spares {
    lassign [[$block findInst $name] getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest eq "" || $distance < $best} {
        set nearest [$block findInst $name]
        set best    $distance
    }
}
set data_pin [$nearest findITerm D]
set data_net [$data_pin getNet]
set out_net  [odb::dbNet_create $block ${delay_name}_bad_x]
move_pin [$delay findITerm X] $out_net
move_pin $data_pin $out_net
write_db $work/driving.odb
lappend faults [list driving $delay_name "[$nearest getName]/D"]

# Record of the faults
set handle [open $work/faults.tsv w]
puts $handle "# written by checks/spare_bad.tcl from $database"
foreach fault $faults {
    puts $handle [join $fault \t]
    puts "spare bad copies: [join $fault { }]"
}
close $handle
