# ===========================================================================
# eco_route.tcl : detailed route of an ECO's changed nets, antennas, fill
# and timing on the extracted layout
# ===========================================================================

# Reads ECO_INPUT (a placed ECO database whose changed nets have global
# routes and no wires), writes ECO_OUTPUT.odb and .def, its extraction and
# a timing report. The router keeps the wires that it finds and routes the
# nets that have none; its passes also mend what they disturb nearby.

# Stage settings
set design  $::env(DESIGN)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set sdc     $::env(FLOW_SDC)
set input   $::env(ECO_INPUT)
set output  $::env(ECO_OUTPUT)
set stage   [file tail $output]
file mkdir $reports

source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/backend.tcl
read_db $input
set ::clock_tree_built 1
read_block_constraints $sdc
set_propagated_clock [all_clocks]
tool_hook setup
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock Metal4-$top_layer

proc route_once {tag} {
    detailed_route \
        -bottom_routing_layer $::bottom_layer \
        -top_routing_layer    $::top_layer \
        -output_drc           $::reports/${::stage}_drc_$tag.rpt \
        -verbose              1
    set handle [open $::reports/${::stage}_drc_$tag.rpt]
    set violations [regexp -all {violation type:} [read $handle]]
    close $handle
    return $violations
}

# Detailed route, then antennas
# A rerouted long net can break the antenna rule again. Diodes go in where
# check_antennas finds a net over it, and the router runs again, up to
# three rounds.
set violations [route_once 1]
puts "$stage: detailed route left $violations violations"
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $reports/${stage}_antennas_$round.rpt]
    puts "$stage: antenna check $round: $antennas nets over the rule"
    if {$antennas == 0} {
        break
    }
    repair_antennas sg13g2_antennanp -ratio_margin 30
    set violations [route_once [expr {$round + 1}]]
    puts "$stage: detailed route after diodes left $violations violations"
}
if {$violations > 0} {
    write_db $results/${stage}_stopped.odb
    error "$stage: $violations router violations left"
}

# Fill
# The ECO stage refilled the rows. Where the router put in a diode, it
# filled the gap beside it itself, with decap cells among the fill
# (FILLER_ANT_*); the kit's decap cells break its rule M1.b, so they go and
# plain fill cells take their place.
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr decaps
    }
}
puts "$stage: $decaps decap cells of the router's diode fill replaced by fill cells"
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db  $output.odb
write_def $output.def

# Timing on the extracted layout
read_routed_parasitics $output.spef
write_timing_report $reports/${stage}_timing.rpt "$stage, extracted"
set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
set handle [open $output.status w]
puts $handle [format "%s setup %.3f hold %.3f %s" $stage $setup_slack $hold_slack \
    [expr {$setup_slack >= 0.0 && $hold_slack >= 0.0 ? "met" : "failing"}]]
close $handle
