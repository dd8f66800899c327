# ===========================================================================
# views_timing.tcl : signed-off SDC or timing model, one corner
# ===========================================================================

# Settings
# FLOW_CORNERS names the one corner of the session. VIEWS_KIND is sdc,
# for a mode's constraints as signed off, or liberty, for the timing model.
# The settings stay in the array handoff, since the SDC files run at the
# global level and set names of their own.
set handoff(design) $::env(DESIGN)
set handoff(out)    $::env(VIEWS_OUT)
set handoff(kind)   $::env(VIEWS_KIND)
set handoff(mode)   $::env(VIEWS_MODE)

source $::env(BLOCK_DIR)/setup.tcl
if {[llength $corners] != 1} {
    error "views: one corner a session, not '$corners'"
}
set handoff(corner) [lindex $corners 0]
set handoff(full)   [string map {sg13g2_stdcell_ {}} [dict get $corner_views $handoff(corner) cells]]
set handoff(spef)   $handoff(out)/spef/$handoff(design)_$handoff(corner).spef
read_db $::env(VIEWS_DB)
read_spef $handoff(spef)

# Port drivers
# The timing model is written with the clock port undriven, since at the
# top the top's own tree drives that pin. A model writer may count a
# driving cell there into every arc. The router's writer gave the same
# model with and without it on the routed layout of run R4.
# VIEWS_DRIVERS=none also leaves the data inputs undriven, for the check
# that their driving cells do not enter the model (make eco2-view-drivers).
set handoff(drivers) data
if {[info exists ::env(VIEWS_DRIVERS)]} {
    set handoff(drivers) $::env(VIEWS_DRIVERS)
}
if {$handoff(drivers) ni {data none}} {
    error "views: unknown VIEWS_DRIVERS '$handoff(drivers)'"
}
if {$handoff(kind) eq "liberty"} {
    rename set_driving_cell set_driving_cell_signed_off
    proc set_driving_cell {args} {
        set data_inputs {}
        foreach port [all_inputs -no_clocks] {
            lappend data_inputs [get_full_name $port]
        }
        set ports {}
        foreach port [lindex $args end] {
            if {[get_full_name $port] in $data_inputs} {
                lappend ports $port
            }
        }
        if {$::handoff(drivers) eq "data"} {
            set_driving_cell_signed_off {*}[lrange $args 0 end-1] $ports
        }
    }
}

# Constraints
# Read as sign-off reads a mode: on the extracted layout with its tree
# built, the case file first and then the mode's SDC, and the parasitics
# read again once the loads are set.
set handoff(settings)     [dict get $modes $handoff(mode)]
set ::clock_tree_built    1
set ::env(CASE_SCAN_EN)   [dict get $handoff(settings) scan_en]
set ::env(CASE_TEST_MODE) [dict get $handoff(settings) test_mode]
read_sdc $constraints_dir/$case_sdc
read_sdc $constraints_dir/[dict get $handoff(settings) sdc]
set_propagated_clock [all_clocks]
read_spef $handoff(spef)

# Views
if {$handoff(kind) eq "sdc"} {
    file mkdir $handoff(out)/sdc
    write_sdc -digits 6 $handoff(out)/sdc/$handoff(design)_$handoff(mode)_$handoff(corner).sdc
} elseif {$handoff(kind) eq "liberty"} {
    file mkdir $handoff(out)/lib
    write_sdc -digits 6 $handoff(out)/lib/$handoff(design)_$handoff(corner).sdc
    write_timing_model -library_name $handoff(design)_$handoff(full) -cell_name $handoff(design) \
        $handoff(out)/lib/$handoff(design)_$handoff(corner).lib
} else {
    error "views: unknown view kind '$handoff(kind)'"
}
