# ===========================================================================
# views_timing.tcl : signed-off SDC or timing model, one corner
# ===========================================================================

# Settings
# Run by the router on sign-off's own views (signoff_views.tcl): the
# libraries, the layout and the parasitics that sign-off's timing reads. VIEWS_CORNER names the one corner of the session.
# VIEWS_KIND is sdc, for a mode's constraints as signed off, or liberty,
# for the timing model. The settings stay in the array handoff, since the
# SDC files run at the global level and set names of their own.
set handoff(design) $::env(DESIGN)
set handoff(out)    $::env(VIEWS_OUT)
set handoff(kind)   $::env(VIEWS_KIND)
set handoff(mode)   $::env(VIEWS_MODE)
set handoff(corner) $::env(VIEWS_CORNER)
if {[llength $handoff(corner)] != 1} {
    error "views: one corner a session, not '$handoff(corner)'"
}
source [file join [file dirname [info script]] signoff_views.tcl]
set handoff(full) [signoff_corner_name $handoff(corner)]

# Layout and parasitics
# The final DEF and the hand-off SPEF of the corner, which is sign-off's
# own extraction (flow/views.mk).
set handoff(spef) $handoff(out)/spef/$handoff(design)_$handoff(corner).spef
signoff_read_libraries $handoff(corner)
signoff_read_lefs
read_def $::env(VIEWS_DEF)
read_spef $handoff(spef)

# Port drivers
# The timing model is written with the clock port undriven, since at the
# top the top's own tree drives that pin. A model writer may count a
# driving cell there into every arc.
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

# Constraints, read as sign-off reads the mode
signoff_read_mode $handoff(mode) $handoff(spef)

# Views
if {$handoff(kind) eq "sdc"} {
    file mkdir $handoff(out)/sdc
    write_sdc -digits 6 $handoff(out)/sdc/$handoff(design)_$handoff(mode)_$handoff(corner).sdc
} elseif {$handoff(kind) eq "liberty"} {
    # The model as the timer writes it goes to lib/raw; make adds the
    # stated margin (views_margin.py) to give the hand-off model.
    file mkdir $handoff(out)/lib/raw
    write_sdc -digits 6 $handoff(out)/lib/$handoff(design)_$handoff(corner).sdc
    write_timing_model -library_name $handoff(design)_$handoff(full) -cell_name $handoff(design) \
        $handoff(out)/lib/raw/$handoff(design)_$handoff(corner).lib
} else {
    error "views: unknown view kind '$handoff(kind)'"
}
