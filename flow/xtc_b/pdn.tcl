# ===========================================================================
# pdn.tcl : power grid of revision B of xtc
# ===========================================================================

# Revision A's grid, as its floorplan draws it (flow/xtc/pdn.tcl). The
# spare cells stand before it is drawn, so its global connection joins
# their supply pins too.
source $::env(FLOW_DIR)/$::env(DESIGN)/pdn.tcl
