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

2. R7: the closing layout
=========================

R7 ran ``make final`` from synthesis with 10 threads (scripts of commit
30d904f). Global routing passed with R4's settings. After the repair on
global routes one endpoint missed by 0.358 ns (TNS -0.362 ns), inside the
route gate of 10%. Detailed routing left 0 violations. The extracted
layout read -0.298 ns setup and +0.006 ns hold; one ECO round reached
+0.042 ns and +0.006 ns. The whole sign-off run then gave these lines.

::

    PASS  slack        63 of 63 items passed
    FAIL  electrical   27 of 28 items passed
          fail port_buffers: 26 ports meet logic with no buffer or pad between:
               pix_in_data[0], pix_in_data[10], pix_in_data[12], ... and 21 more
    FAIL  goals        2 of 3 items passed
          fail die_area_um2: 3.4906e+06 (at most 3.35e+06)
    figures: setup_slack_ns=0.13165 hold_slack_ns=0.029489 power_mw=80.244

Cause of the port-buffer miss: placement put a buffer on every port, and
the repairs of the later stages took 26 of them out again. Fix: the ECO
round puts a buffer on every open port inside its incremental route and
keeps every port buffer from repair.

3. R8: the ECO's port buffers
=============================

R8 reran the ECO and final stages on R7's routed database (commit
2dc5573): 29 buffers, 322 nets routed again, 0 router violations, setup
+0.038 ns and hold +0.006 ns on the flow's extraction. The whole sign-off
run gave these lines.

::

    PASS  lock, design, bench, size, coverage, placement, structure, grid,
          antenna, crossings, macros, equiv, electrical (28 of 28), parasitics,
          slack (63 of 63), corners, mutants, gatesim, exceptions, constrained,
          clocks, sdc, rtl, power, routing, ir, lvs, drc
    FAIL  goals        2 of 3 items passed
          fail die_area_um2: 3.4906e+06 (at most 3.35e+06)
    figures: setup_slack_ns=0.133987 hold_slack_ns=0.029472 power_mw=80.281
             ir_drop_pct=0.0982 wire_length_um=7.7285e+06 cell_area_um2=1.1253e+06
    SIGNOFF FAIL xtc (not signed off): 28 passed; failed: goals

The die-area row of the pending list was written after this run, so the
run reads it as a failure, not as a listed miss. A goals check alone
measures no figure, so the listed state shows at the next whole run.

The worst setup path, from ``timing/func/slow_1p08V_125C/setup.rpt``:

::

    u_winrf.g_column[1].column_q[0]/Q   (sg13g2_sdfrbpq_1)  0.750  2.900
    rebuffer6998/X                       (sg13g2_buf_2)      0.631  3.531
    rebuffer6999, 32454, 7000            (sg13g2_buf_1)      1.808  5.338
    _098341_ .. _137083_                 (a22oi, and4, nand3, or4, nor2b, a21o)
                                                             2.111  7.449
    u_winrf.g_port[21].operand[0]/D      required 7.583 (after 0.185 ns
                                         uncertainty and setup)   slack +0.134

The window read trees are repair's buffer chains, as in R4. With the
extraction that now matches sign-off's, repair sized and placed them to
meet setup with 0.134 ns to spare.

4. Per mode and corner, R8
==========================

=======  =====================  ==========  =========
Mode     Corner                 Setup (ns)  Hold (ns)
=======  =====================  ==========  =========
func     slow 1.08 V, 125 C     +0.134      +0.266
func     typical 1.20 V, 25 C   +0.851      +0.110
func     fast 1.32 V, -40 C     +1.247      +0.029
capture  slow                   +5.827      +0.266
capture  fast                   +8.822      +0.029
shift    slow                   +5.827      +0.266
shift    fast                   +8.822      +0.029
=======  =====================  ==========  =========

The own checks on R8: hold-buffer share 1.924% (limit 2%), every macro
inside its advance window at slow and fast, no TopMetal2 shape, the scan
flush of all 8 chains, the four-state reset run, and eqcheck EQUIVALENT
for the synthesized and the final netlists, all pass. The hand-off views
of R8 pass the own view check: every port within 1% at each corner.
