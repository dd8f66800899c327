# ===========================================================================
# hold_share.tcl : hold buffers' share of the standard-cell area
# ===========================================================================

# Settings
# CHECK_DB is a routed database. The limit is the specification's: hold
# buffers under 2% of the standard-cell area.
set database $::env(CHECK_DB)
set report   $::env(CHECK_REPORT)
set limit    2.0
# Spare cells (floorplan and clocking document, section 8): every spare instance name
# starts with spare_prefix, and a spare's inputs are tied to tie cells of
# its group. tie_outputs names the tie cells' output pins.
set spare_prefix spare_
set tie_outputs  {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

source $::env(BLOCK_DIR)/setup.tcl
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spare delay cells
# A net is tied when tie cells' outputs alone drive it: at least one tie
# output, no port, and every other pin on it a signal input. The same rule
# stands in checks/targets.tcl, checks/scan_flush/scan_flush.tcl (on the
# netlist) and checks/spare_bad.tcl; the four must agree.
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
# A spare delay cell has the spare prefix, every signal input tied and
# every output driving nothing (no pin but its own, no port). It is no hold
# cell. One that drives something is used, and counts as a hold cell.
proc spare_delay {inst} {
    if {![string match ${::spare_prefix}* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![tied_net [$iterm getNet]]} {
            return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
                return 0
            }
        }
    }
    return 1
}

# Hold cells
# Hold repair names its buffers hold*, and it alone may use the delay
# cells, so every delay cell counts, those before the macros' inputs too,
# except the spare delay cells, counted apart. Fill cells and macros are no
# standard-cell area; spare cells are.
set cell_area   0.0
set hold_area   0.0
set hold_count  0
set delay_count 0
set macro_loads 0
set spare_count 0
set spare_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set is_delay [string match sg13g2_dlygate* [$master getName]]
    if {$is_delay && [spare_delay $inst]} {
        incr spare_count
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    if {!$is_delay && ![string match hold* [$inst getName]]} {
        continue
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    if {$is_delay} {
        incr delay_count
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                incr macro_loads
            }
        }
    }
}
if {$cell_area <= 0.0} {
    error "hold share: no standard cells in $database"
}
set share [expr {100.0 * $hold_area / $cell_area}]

# Report
set verdict [expr {$share < $limit ? "pass" : "FAIL"}]
set lines {}
lappend lines "Hold-buffer share of $database"
lappend lines [format "%-40s %12.1f um2" "standard-cell area" $cell_area]
lappend lines [format "%-40s %12d"       "hold cells" $hold_count]
lappend lines [format "%-40s %12d"       "of them delay cells" $delay_count]
lappend lines [format "%-40s %12d"       "macro pins that hold cells drive" $macro_loads]
lappend lines [format "%-40s %12.1f um2" "hold-cell area" $hold_area]
# Only a database with spare delay cells has this line, so that releases
# 1.1 and 1.2 read as before.
if {$spare_count > 0} {
    lappend lines [format "%-40s %12d"       "spare delay cells, input tied (no hold)" $spare_count]
    lappend lines [format "%-40s %12.1f um2" "spare delay-cell area" $spare_area]
}
lappend lines [format "%-40s %12.3f %%"  "share" $share]
lappend lines [format "%-40s %12.3f %%"  "limit, under" $limit]
lappend lines "hold share: $verdict"
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {$verdict ne "pass"} {
    exit 1
}
