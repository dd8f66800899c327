.. ===========================================================================
.. runs.rst : table of layout and sign-off runs
.. ===========================================================================

=============
Runs of xtc
=============

1. Table
========

The following table lists every run that decided something. Times are
UTC on 2026-12-25. Setup and hold are worst slacks in func mode at the slow
and fast corners, in ns. Overflow is in global-route tracks. DRC is the
router's checker count. Area is the standard-cell area in um2.

====  =====  ========  ===================  ========  =======  =======  ========  =====  =========  ===================
Run   Time   Commit    Stage reached        WNS       TNS      Hold     Overflow  DRC    Area       Record
====  =====  ========  ===================  ========  =======  =======  ========  =====  =========  ===================
R1    19:36  d0c0a63   synthesis            --        --       --       --        --     918,998    r01_synthesis
R2    20:23  d0c0a63   placement            +0.110    0        --       --        --     1,035,357  r02_floorplan
R3    20:50  d0c0a63   final (trial)        -0.349    -26.99   -0.032   0         0      1,096,594  r03_first_route
R4    22:38  4857d1c   whole sign-off       -0.273    -4.53    -0.058   0         0      1,102,900  r04_whole_signoff
====  =====  ========  ===================  ========  =======  =======  ========  =====  =========  ===================

R2's slack has ideal clocks and estimated wires. R3's figures are from a
sign-off timing run (``--only timing``) on the trial layout, with extracted
parasitics. The flow's own figures for the same layout were +0.045 ns setup
and +0.059 ns hold. R4's figures are from the whole sign-off run. Its
overflow is that of detailed routing, and the R4 synthesis (75,132 cells)
is the one that the README names. ``runs/signoff.csv`` holds R4's figures,
written by the sign-off command.
