# ===========================================================================
# xtc_test.sdc : scan capture and shift modes, clk at 50 MHz
# ===========================================================================

# Clock
set period 20.0
create_clock -name clk -period $period [get_ports clk]

source [file join [file dirname [info script]] xtc_common.sdc]

# Tester ports
# The tester drives and samples every port at 45% of the period. This holds
# for rst_n too: in test mode it bypasses the synchronizer and reaches the
# registers directly.
set tester_budget [expr {0.45 * $period}]
set_input_delay  {*}$outside -max $tester_budget [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0.0            [all_inputs -no_clocks]
set_output_delay {*}$outside -max $tester_budget [all_outputs]
set_output_delay {*}$outside -min 0.0            [all_outputs]
