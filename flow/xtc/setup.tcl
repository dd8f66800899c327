# ===========================================================================
# setup.tcl : libraries, corners and layout settings of xtc
# ===========================================================================

# Kit and platform
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# Physical views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Corners
# slow times setup and fast times hold. The kit's fast SRAM view is at
# -55 C, the nearest to the cells' -40 C. A stage that needs the typical
# corner names it in FLOW_CORNERS.
set corner_views {
    slow {cells sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C}
    typ  {cells sg13g2_stdcell_typ_1p20V_25C   sram typ_1p20V_25C}
    fast {cells sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C}
}
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}
set setup_corner slow
set hold_corner  fast

define_corners {*}$corners
foreach corner $corners {
    set views [dict get $corner_views $corner]
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/[dict get $views cells].lib
    foreach macro $macros {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_[dict get $views sram].lib
    }
}

# Parasitics
# Sign-off extracts the routed layout once with the kit's rules and scales
# capacitance by corner: 1.12 at slow and 0.88 at fast (the C_UNIT of its
# SPEF files in run R4). The routed flow does the same (backend.tcl).
# Before routing, the estimates use unit values fitted to sign-off's
# extraction of the routed R4 layout (layer_rc.tcl, made by rc_fit.py;
# runs/r05_rc_correlation.rst). The platform's stock values read 30% less
# capacitance than sign-off's slow corner, and 43% less on nets over 1 mm.
set extraction_scale {slow 1.12 typ 1.00 fast 0.88}
source $::env(BLOCK_DIR)/layer_rc.tcl
foreach corner $corners {
    set scale [expr {[dict get $extraction_scale $corner] / $layer_rc_scale}]
    dict for {layer values} $layer_rc {
        set_layer_rc -corner $corner -layer $layer -resistance [dict get $values res] \
                     -capacitance [expr {[dict get $values cap] * $scale}]
    }
    dict for {cut resistance} $via_rc {
        set_layer_rc -corner $corner -via $cut -resistance $resistance
    }
    dict for {kind values} $wire_rc {
        set_wire_rc -corner $corner -$kind -resistance [dict get $values res] \
                    -capacitance [expr {[dict get $values cap] * $scale}]
    }
}

# On-chip variation
# Sign-off's 5% on cell and net delays, early and late.
set derate 0.05

# Routing layers
# The specification allows signals from Metal1 to TopMetal1. Metal1 holds
# the cells' pins and rails, so routing starts on Metal2. TopMetal2 belongs
# to the chip's grid and carries nothing of this block.
set signal_layers  Metal2-TopMetal1
set pin_layer_rows Metal3
set pin_layer_cols Metal4

# Tracks
# Metal1 to Metal5 on the cells' grid: 0.48 um across the rows (the site
# width) and 0.42 um along them (nine tracks to a 3.78 um row). TopMetal1
# keeps its own pitch, half a pitch in from the die's edge. TopMetal2 gets
# no tracks.
set tracks {
    Metal1    {pitch {0.48 0.42} offset {0.00 0.00}}
    Metal2    {pitch {0.48 0.42} offset {0.00 0.00}}
    Metal3    {pitch {0.48 0.42} offset {0.00 0.00}}
    Metal4    {pitch {0.48 0.42} offset {0.00 0.00}}
    Metal5    {pitch {0.48 0.42} offset {0.00 0.00}}
    TopMetal1 {pitch {3.28 3.28} offset {1.64 1.64}}
}
set site CoreSite

# Cells kept out of repair
# No new clock gates or latches, no bus keepers or three-state drivers.
# Delay cells are left to hold repair after the clock tree. Each stage
# that repairs sets the list once its design is loaded.
set dont_use {
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlygate4sd*
}

# Modes
# The sign-off modes, each with its SDC and the values that it holds on
# scan_en and test_mode. The flow itself reads only the flow SDC, which
# leaves both free.
set constraints_dir constraints
set modes {
    func    {sdc xtc_func.sdc scan_en 0 test_mode 0}
    capture {sdc xtc_test.sdc scan_en 0 test_mode 1}
    shift   {sdc xtc_test.sdc scan_en 1 test_mode 1}
}
set case_sdc xtc_case.sdc

# Scan
# Each flop of synthesis has a scan twin of the same drive with two more
# pins, SCD and SCE. Eight chains run from scan_in[i] to scan_out[i]. The
# reset synchronizer's flops must not end a chain.
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable       scan_en
set scan_chain_count  8
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_synchronizer u_rst.*
set scan_port_buffer  sg13g2_buf_2

# Clock gates are sequential cells too. They stay out of the chains, and
# the RTL ties their test enable to scan_en.
set scan_exempt {sg13g2_slgcp_1}

# Scan enable tree
# Liberty's fanout limit of 8 sets the leaf clusters, eight SCE pins within
# a few tens of microns. Above them the nets span hundreds of microns, so
# each trunk buffer drives four. With eight there too, repair deepened the
# tree to 25 levels and it missed the flow SDC's port budget by 0.2 ns;
# with four it kept 17 levels and met it (first synthesized netlist).
set scan_enable_fanout       8
set scan_enable_trunk_fanout 4
set scan_enable_leaf         sg13g2_buf_4
set scan_enable_trunk        sg13g2_buf_16

# Read fan-out trees (fanout_tree.tcl)
# Each of the 1,080 window flops feeds 33 read-port gates over the three
# lane bands. Groups of at most 7 loads give 5 buffers for 33 (fanout
# limit 8, one input spare). A buf_2 drives 7 gate inputs and about
# 150 um of wire (about 50 fF) in about 0.3 ns at the slow corner. In R5
# repair sized these leaves down to buf_1 and chained two more buf_1
# behind them (2.9 ns at global route), so the leaves are kept from
# resizing. buf_4 leaves (8,376 of them, 121,000 um2) raised placed
# utilization from 53.8% to 59.4% and failed global route (R6, 7,739
# tracks over).
# The trees are off: on the fallback arrangement each version of them
# raised the demand at the west channel's mouth past its tracks, or left
# setup 1.44 ns short at global route (R6, runs/r07_closure.rst).
set tree_pattern u_winrf.g_column*column_q*
set tree_output  Q
set tree_cell    ""
set tree_group   7

# Tie cells of the macros' constant pins (ties.tcl)
# At most 8 pins a tie, the Liberty fanout limit, over at most 30 um of
# the pin edge: each pin's wire is then the halo's 20 um and under 15 um
# along the edge.
set tie_group 8
set tie_span  30.0

# Hold cells (hold_sinks.tcl)
# Each hold cell stands at the pins that it delays and drives at most
# hold_cap_limit of wire, about 90 um at the flow's unit capacitance; the
# pins it drives come on top (a macro input is 0.003 to 0.012 pF in the
# kit's Liberty). Its output slew stays under hold_slew_limit,
# well inside Liberty's 2.5 ns limit, so that it adds delay, not slew, to
# the path's end. Run R9f had one drive 0.53 pF.
set hold_cap_limit  0.020
set hold_slew_limit 0.750
# Loads further apart than this get a hold cell each (split_hold_cells).
set hold_split_span 60.0

# Global route (route.tcl)
# The routing budget's derate on every layer, and the rounds that the
# router may spend against congestion: in run R9 overflow was still
# falling after 50.
set grt_derate 0.05
set grt_rounds 200
# TopMetal1 has two tracks to a gcell, which a derate of any size halves
# (route.tcl): it keeps its full capacity.
set grt_derate_topmetal1 0.0

# Port buffers
# Every input but the clock, and every output, meets one buffer next to
# its pin (sign-off's electrical check). Repairs leave port buffers as
# they are, so they are sized here: buf_4 drives the input register, the
# ready logic and an output port's 10 fF load with room.
set port_buffer sg13g2_buf_4

# Reset delay
# In the test modes rst_n reaches the synchronizer's reset pins with the
# 0 ns minimum input delay of every port, and removal there missed by
# 0.033 ns at the fast corner (run R4). The flow times func only, where
# rst_n is asynchronous and carries no removal check, so it would never
# add a cell there. One delay cell in front of those pins alone is placed
# and kept from repair; it does not touch the bypass path to the rest.
set reset_delay_pins {u_rst.sync_q*}
set reset_delay_cell sg13g2_dlygate4sd3_1

# Placement
# The target density sits a little above the floorplan's utilization, so
# that the cells spread over nearly all rows. Global routing needs that
# room more than timing needs tight clusters: on the first synthesized
# netlist a target of 0.66 left 33,000 tracks overflowing against 24,800
# at 0.58, for the same placed slack.
set place_density 0.58

# Constraints of a stage
# Every stage reads the flow SDC this way, so that the sign-off derates
# hold even where a file leaves them out.
proc read_block_constraints {sdc} {
    read_sdc $sdc
    set early [expr {1.0 - $::derate}]
    set late  [expr {1.0 + $::derate}]
    set_timing_derate -early $early -cell_delay
    set_timing_derate -late  $late  -cell_delay
    set_timing_derate -early $early -net_delay
    set_timing_derate -late  $late  -net_delay
}
