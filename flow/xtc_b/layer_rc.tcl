# ===========================================================================
# layer_rc.tcl : unit RC of the estimates of revision B
# ===========================================================================

# Release 1.1's values, fitted to sign-off's extraction (flow/xtc/layer_rc.tcl).
source $::env(FLOW_DIR)/$::env(DESIGN)/layer_rc.tcl
