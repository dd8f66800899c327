# ===========================================================================
# hold_share.tcl : hold buffers' share of the standard-cell area
# ===========================================================================

# Settings
# CHECK_DB is a routed database. The limit is the specification's: hold
# buffers under 2% of the standard-cell area.
set database $::env(CHECK_DB)
set report   $::env(CHECK_REPORT)
set limit    2.0

source $::env(BLOCK_DIR)/setup.tcl
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Hold cells
# Hold repair names its buffers hold*, and it alone may use the delay
# cells, so every delay cell counts, those before the macros' inputs too.
# Fill cells and macros are no standard-cell area.
set cell_area   0.0
set hold_area   0.0
set hold_count  0
set delay_count 0
set macro_loads 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set is_delay [string match sg13g2_dlygate* [$master getName]]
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
