# ===========================================================================
# xtc_func.sdc : functional mode, clk at 162 MHz
# ===========================================================================

# Clock
set period 6.172
create_clock -name clk -period $period [get_ports clk]

source [file join [file dirname [info script]] xtc_common.sdc]

# Pixel input
set pixel_inputs [get_ports {pix_in_data[*] pix_in_valid pix_in_sol pix_in_pkt}]
set_input_delay  {*}$outside -max 4.0 $pixel_inputs
set_input_delay  {*}$outside -min 0.0 $pixel_inputs
set_output_delay {*}$outside -max 4.0 [get_ports pix_in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports pix_in_ready]

# Pixel output
set_output_delay {*}$outside -max 2.5 [get_ports pix_out_*]
set_output_delay {*}$outside -min 0.0 [get_ports pix_out_*]

# Scan and test ports
# These carry no data in this mode, where sign-off holds scan_en and
# test_mode by case analysis. The flow leaves both free, so that it times
# and repairs the shift paths too, and every budget here is tighter than
# the test modes', which leave 11 ns of the 20 ns period inside the block.
# The scan chain ports keep the test modes' share of 45%, here of the
# functional period (3.39 ns inside). scan_en and test_mode change only
# between shift and capture cycles or before a test; they get no outside
# delay, so that their trees (every SE and SCE pin, and the reset bypass
# of u_rst into the reset tree) have one functional period, 6.17 ns. With
# the 45% share they read as misses of 0.27 ns (a clock gate's SCE) and
# 0.93 ns (reset recovery) in the flow alone (R6).
set test_budget [expr {0.45 * $period}]
set_input_delay  {*}$outside -max $test_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0          [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous. It clears the two flops of the synchronizer u_rst at
# once and is released through them, so it has no input delay. Its paths are
# bounded to one period without clock latency, so that the route to the
# synchronizer (and through its test bypass) stays timed.
set_max_delay $period -from [get_ports rst_n] -ignore_clock_latency
# The synchronizer resolves the release of rst_n, so no hold or removal
# check applies to the raw reset.
set_false_path -hold -from [get_ports rst_n]
