# ===========================================================================
# synth.tcl : gatesyn synthesis of the block at the slow corner
# ===========================================================================

# Settings from tools.mk
set top      $::env(SYNTH_TOP)
set rtl      $::env(SYNTH_RTL)
set sdc      $::env(SYNTH_SDC)
set out      $::env(SYNTH_OUT)
set reports  $out/reports
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner   slow_1p08V_125C
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The standard cells come first, because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# Technology and cell LEF
# Without them gatesyn falls back on the Liberty wire load model, which
# more than doubles the area of a block of this size.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells left to other steps
# Scan flops are swapped in after the floorplan, delay cells belong to hold
# repair, and the plain clock gate is barred so that no gate is inferred.
# The design has no latch, bus keeper or three-state driver.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlygate4sd*
    sg13g2_lgcp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_*
}

# Registers
# Every register of the RTL stays under its own name and polarity, also
# where it is constant or equal to another, so that sign-off can pair the
# netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Clock gates
# Only the gates that the RTL instantiates; none is inferred.
set_clock_gating -off

# Design
read_rtl -top $top {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# Room for the scan flops
# The layout swaps every flop for its scan twin. At the slow corner the scan
# mux adds about 0.13 ns of setup and 0.04 ns of clock-to-output, so
# synthesis keeps 0.18 ns more free than the sign-off uncertainty of 0.185 ns.
set_clock_uncertainty -setup 0.365 [get_clocks clk]

# Instantiated clock gates
# A gate whose enable turns out constant would otherwise be removed.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build
# Seed 0 is named so that the draw stays the same whatever the default.
synthesize -effort medium -seed 0 -stages $out/stages -removed $reports/synth_removed.txt

# Netlist
write_netlist $out/synth.v

# Timing at the slow corner
set timing [open $reports/synth_timing.rpt w]
puts $timing "Synthesis of $top at $corner, written by tools/synth.tcl"
puts $timing "Ideal clocks, wires by fan-out, no buffering; setup uncertainty 0.365 ns"
puts $timing ""
close $timing
report_results                   > $reports/synth_results.rpt
report_wns                      >> $reports/synth_timing.rpt
report_tns                      >> $reports/synth_timing.rpt
report_checks -path_count 20    >> $reports/synth_timing.rpt
report_estimate -path_count 4    > $reports/synth_estimate.rpt
report_cell_usage                > $reports/synth_cells.rpt

# Cell count and area
set count   [dict create]
set area    [dict create]
set summary [dict create cells 0 registers 0 gates 0 buffers 0 ties 0 macros 0 \
                         cell_area 0.0 macro_area 0.0]
foreach cell [get_cells *] {
    set type [get_property $cell ref_name]
    set size [get_property $cell area]
    if {![dict exists $count $type]} {
        dict set count $type 0
        dict set area  $type 0.0
    }
    dict incr count $type
    dict set area $type [expr {[dict get $area $type] + $size}]
    if {[get_property $cell is_macro]} {
        dict incr summary macros
        dict set summary macro_area [expr {[dict get $summary macro_area] + $size}]
        continue
    }
    dict incr summary cells
    dict set summary cell_area [expr {[dict get $summary cell_area] + $size}]
    if {[string match sg13g2_df* $type]} {
        dict incr summary registers
    } elseif {$type eq "sg13g2_slgcp_1"} {
        dict incr summary gates
    } elseif {[get_property $cell is_buffer]} {
        dict incr summary buffers
    } elseif {[string match sg13g2_tie* $type]} {
        dict incr summary ties
    }
}
set logic [expr {[dict get $summary cells] - [dict get $summary buffers] - [dict get $summary ties]}]

set report [open $reports/synth_area.rpt w]
puts $report "Synthesis of $top at $corner, written by tools/synth.tcl"
puts $report ""
puts $report [format "%-34s %10d" "standard cells"                [dict get $summary cells]]
puts $report [format "%-34s %10d" "logic cells (no buffers, ties)" $logic]
puts $report [format "%-34s %10d" "registers"                     [dict get $summary registers]]
puts $report [format "%-34s %10d" "clock gates"                   [dict get $summary gates]]
puts $report [format "%-34s %10d" "buffers"                       [dict get $summary buffers]]
puts $report [format "%-34s %10d" "tie cells"                     [dict get $summary ties]]
puts $report [format "%-34s %10d" "macros"                        [dict get $summary macros]]
puts $report [format "%-34s %14.1f" "standard-cell area (um2)"    [dict get $summary cell_area]]
puts $report [format "%-34s %14.1f" "macro area (um2)"            [dict get $summary macro_area]]
puts $report ""
puts $report [format "%-36s %8s %14s" "cell type" "count" "area (um2)"]
foreach type [lsort [dict keys $count]] {
    puts $report [format "%-36s %8d %14.1f" $type [dict get $count $type] [dict get $area $type]]
}
close $report
