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
# These carry no data in this mode. The scan ports keep the test modes'
# share of 45%, here of the functional period, because the flow leaves
# scan_en free in this mode and must time every shift path from and to
# them. test_mode is static: it is set before a test, and sign-off holds
# it by case analysis in every mode. Its only path, the reset bypass of
# u_rst into the reset tree, is timed here from the clock edge within one
# functional period, tighter than the test modes' 20 ns. With the 45%
# share it read as a recovery miss of 0.93 ns in the flow alone (R6).
set test_budget [expr {0.45 * $period}]
set test_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$outside -max $test_budget $test_inputs
set_input_delay  {*}$outside -min 0.0          $test_inputs
set_input_delay  {*}$outside -max 0.0 [get_ports test_mode]
set_input_delay  {*}$outside -min 0.0 [get_ports test_mode]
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
