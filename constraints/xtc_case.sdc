# ===========================================================================
# xtc_case.sdc : test inputs held per sign-off mode
# ===========================================================================

# Test inputs
# Each sign-off mode passes its values in CASE_SCAN_EN and CASE_TEST_MODE:
# func 0 and 0, capture 0 and 1, shift 1 and 1. The flow never reads this
# file. It leaves both inputs free, so that scan shift paths are timed in the
# functional mode and get hold repair there.

# scan_en selects the scan input of every flop and opens every clock gate
set_case_analysis $::env(CASE_SCAN_EN) [get_ports scan_en]
# test_mode bypasses the reset synchronizer
set_case_analysis $::env(CASE_TEST_MODE) [get_ports test_mode]
