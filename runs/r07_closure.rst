.. ===========================================================================
.. r07_closure.rst : closure on the fallback arrangement
.. ===========================================================================

===============================================
R6 and R7: closure on the fallback arrangement
===============================================

After the 56% outline failed (record of R5 and R6 of the 56% outline), the
layout went back to R4's fallback arrangement (core 2,245.44 um wide,
51.7%), with the fixes that do not depend on the outline: the flow's RC
fitted to sign-off, extraction at sign-off's corner scales, port buffers,
the delay cell before the reset synchronizer, and the func SDC's budgets
for scan_en and test_mode. The read trees of the window register file
were tried in three forms. Each try ran from synthesis with 10 threads
unless marked as a probe (5 threads).

1. Read trees, judged at global route
=====================================

=====  ==========================================  ===========  ========  ====================  ==============================
Try    Read trees                                  Placed util  Overflow  Mouth nets / tracks   Result
=====  ==========================================  ===========  ========  ====================  ==============================
R6a    buf_4 leaves built after the chains'        --           44,006    3,330 / 3,003 (die    failed: demand up 47% on R4
       placement; leaves and their nets kept                              midline)
       from repair
R6b    buf_4 leaves built at the first placement;  59.38%       7,739     1,713 / 1,381         failed: 121,000 um2 of leaves
       leaves kept from resizing
R6c    buf_2 leaves, kept from resizing            --           3,200     1,433 / 1,381         failed on the mouth
R6d    probe: buf_2 leaves open to repair          --           58        --                    routed globally; setup
                                                                                                -1.44 ns at global route
                                                                                                (floor -0.62 ns)
=====  ==========================================  ===========  ========  ====================  ==============================

R4's layout had no planned tree, and its mouth carried fewer nets than its
1,005 tracks. Every planned tree pulled more of the register file's nets
through the mouth or added area that the fallback core could not spare.
The trees are off in the closing runs. The window read paths are left to
repair on the extracted layout, which now reads as sign-off does.
