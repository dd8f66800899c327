# ===========================================================================
# xtc_common.sdc : uncertainty, derates, drivers and loads
# ===========================================================================

# Clock uncertainty
set_clock_uncertainty -setup 0.185 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Reference for port delays
# Port delays count from the mean clock arrival at the registers. Before the
# clock tree this gives '-clock clk'. Once ::clock_tree_built is 1 it adds the
# register pin nearest that mean as -reference_pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
