# ===========================================================================
# setup.tcl : libraries, corners and layout settings of revision B of xtc
# ===========================================================================

# Revision B is laid out with release 1.1's kit views, corners, layers,
# tracks, modes, scan plan and repair settings (flow/xtc/setup.tcl). The
# make file keys every revision B stage on that file's content too.
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl

# Spare cells
# Revision B places its spare groups with the floorplan (floorplan.tcl).
# Every spare cell and net carries this prefix; the placement keeps the
# spare flops out of the scan chains (place.tcl), and the project's own
# checks take a flop with this prefix and a tied clock as a spare.
set spare_prefix spare_
