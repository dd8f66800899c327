.. ===========================================================================
.. r14_locked_die_routed.rst : the locked-die layouts of R13 routed in
..                             detail, closed and signed off
.. ===========================================================================

==============================================================
R14: the locked-die layout routed in detail and closed
==============================================================

Run R14 takes the two best layouts of the fifth attempt (run record R13),
R13m and R13o, through detailed routing, and closes the one that routes
best. Both routed to 0 violations. R13o, the fifth attempt's layout
without the Metal5 mesh over the rows, was closed by the ECO and
passed the whole sign-off run (SIGNOFF PASS, 29 checks). Its layout is release 1.1's.

1. Rebuild from committed files
===============================

Branch ``r14`` is release 1.0's scripts with the attempt's flow
(``runs/r13/locked_die_flow.patch``) applied; branch ``r14o`` adds
R13o's one setting (no Metal5 mesh over the rows). Each was built from
synthesis in a build folder of its own with 8 threads, R13m on cores 0
to 7 and R13o on cores 8 to 14. Every DEF up to global route equals the
record's (SHA-256, first 16 digits):

================  ================  ================  =======
DEF               R13m              R13o              Record
================  ================  ================  =======
2_floorplan.def   39eeb33e56d584ca  bd03416058bca8b0  equal
3_place.def       ba922013a7a0c3f6  4471025e63cb8c81  equal
4_cts.def         061f11e2e97cf573  e52409c0ef5af448  equal
5_1_grt.def       1a103150429266f1  96071a0d684cb8e6  equal
================  ================  ================  =======

2. The route gate
=================

The route stage is split in two: ``5_1_grt`` (global route, repair on
the global routes, the route gate and the antenna diodes;
``flow/lib/global_route.tcl``) and ``5_route`` (detailed route and fill;
``flow/lib/route.tcl``). The detailed route has its own thread count,
``ROUTE_THREADS``, so that two routes can share the machine while the
stages before them keep the thread count that made them.

The gate keeps its setup floor (-0.617 ns, 10% of the period) and the
hold cells' limits (0.020 pF of wire, 0.75 ns of slew). Its overflow
condition changed:

- Before: no entry in the router's congestion report, which lists the
  gcell edges over the 5%-derated capacity. The report lists up to 14%
  fewer edges than the router counts (design review row PR-13).
- Now: no gcell edge short of free tracks, by the router's own count
  (GRT-9010, or the last round's GRT-9038), read from what the router
  printed. Text without that figure fails the gate. ``make
  check-route-gate`` reads three recorded texts: R13o's passes, R13g's
  last round (75 edges short of tracks) stops the gate, and a text
  without the figure is an error.
- Every edge over the 5% derate is listed with its gcell, its capacity
  and usage, and for each layer of its direction the tracks that cross
  the gcell and the listed nets with a guide there
  (``reports/5_1_overflow_edges.rpt``).

The reason: the 5% derate is the margin by which placements were judged
(floorplan document, section 6), not a capacity. R8 routed clean from
22,696 edges over its own adjustments (Metal2 65%, Metal3 50%, 15% above)
with every edge free. R13m was stopped at one edge one track over the
derate with every edge free.

R13o's two edges over the derate, and R13m's one:

::

    R13o  Horizontal (1094.40, 302.40)-(1101.60, 309.60)  capacity 30  usage 27  Metal3: 18 tracks / 12 nets, Metal5: 18 / 15
    R13o  Vertical   (993.60, 244.80)-(1000.80, 252.00)   capacity 21  usage 20  Metal2: 15 / 11, Metal4: 15 / 13, TopMetal1: 2 / 0
    R13m  Horizontal (1195.20, 252.00)-(1202.40, 259.20)  capacity 24  usage 24  Metal3: 18 / 16, Metal5: 18 / 9

All three lie in the lane B band. The router counted 0 edges short of
free tracks in both.

R13o's congestion map after global route (its two edges over the
derate in red, in the lane B band):

.. image:: r14/congestion_r13o.png

3. Global route and the gate
============================

============================  ======================  ======================
Figure                        R13m                    R13o
============================  ======================  ======================
edges over the derate         1 (1 track)             2 (2 tracks)
edges short of free tracks    0                       0
setup before, after repair    -0.759, +0.024 ns       -0.690, +0.170 ns
hold after repair             +0.027 ns               +0.057 ns
hold cells                    1,501, 1 over its       1,049, none over;
                              limits (hold33409,      largest load 0.0145 pF
                              sg13g2_buf_1, 0.0509
                              pF of wire)
route gate                    stopped: one hold cell  passed
                              over its load limit
============================  ======================  ======================

R13m stops at the gate on its hold cell, as the gate asks. To read how it
routes, R13m was also routed past the gate as a probe outside the flow:
the stage's antenna step on its global-route database (the same commands
as ``global_route.tcl`` after the gate), then ``make route
ROUTE_THREADS=7``. The probe's layout is not closed.

4. Detailed routes
==================

R13o's detailed route ran in the flow with 7 threads on cores 8 to 14,
beside R13m's global route on cores 0 to 7, which stopped at the gate.
R13m's probe then ran with 7 threads on cores 8 to 14, beside R13o's ECO
with 8 threads on cores 0 to 7. The two detailed routes did not run at
the same time. The
route watcher (``flow/lib/route_watch.py``) would have stopped either
route once three passes in a row left more than 0.9 times the fewest
violations before them; neither stalled. Violations after each pass (the
router's count; ``reports/5_2_route_passes.rpt``):

====  ======  ======
Pass  R13m    R13o
====  ======  ======
0     31,785  11,550
1     15,576  3,270
2     2,450   2,327
3     292     1,063
4     211     640
5     63      88
6     48      34
7     20      50
8     20      32
9     9       22
10    1       3
11    0 (1)   0
====  ======  ======

(1) After pass 10 the router's exact solver took R13m's last marker; the
route ended at 0.

R8 reached 0 in seven passes; R13a stalled at 882 from its sixth. The
detailed route took 2 minutes for R13o and 13 minutes for R13m.

The markers of the early passes, read by rule, layer and place
(``flow/lib/drc_markers.py`` on the router's pass reports; R13o's pass
1, 3,270 markers; R13m's pass 2, 2,450):

=============================================  ============  ============
Markers                                        R13m pass 2   R13o pass 1
=============================================  ============  ============
shorts, on Metal2 / Metal3 / Metal4 / Metal5   531 / 434 /   804 / 243 /
                                               227 / 509     232 / 631
shorts on TopMetal1                            33            330
spacing, all layers                            693           998
within 4 um of a TopMetal1 strap               422 (17%)     775 (24%)
within 20 um of a line-buffer macro            678 (28%)     699 (21%)
=============================================  ============  ============

The markers lie over the line-buffer macros (routes on Metal5 and
TopMetal1 across them) and along the TopMetal1 straps' via stacks. The
router cleared both in its later passes; no cluster was left for a fix,
so no floorplan, grid or placement fix was made (none was needed). The router's figure of 29% of the die
above what detailed routing can fill (R13o, up to 191% near (302.4,
360.0) um, GRT-9012) routed clean.

5. Closing R13o
===============

R13o was closed as R7 and R8 were, with the released flow's stages after
the detailed route (``make final``, 8 threads on cores 0 to 7):

- Routed timing, extracted as sign-off extracts: setup +0.105 ns, hold
  +0.010 ns (``reports/5_route_timing.rpt``).
- ECO (``flow/xtc/eco.tcl``, repair at the slow and fast corners on the
  routed database, port buffers kept, hold cells split and moved to their
  sinks): round 1 setup +0.083 ns, hold -0.004 ns; round 2 setup +0.082
  ns, hold +0.071 ns, met. The ECO's detailed route left 0 violations.
- GDS merged: 277 cells below xtc, 89 ports labelled.

RC correlation on the new layout (``make rc-fit`` on R13o's final DEF and
its sign-off slow-corner SPEF, 84,026 signal nets, 7.30 m of wire): the
unit values in use, fitted on run R4 (run record R5), read the total
capacitance 1.5% under sign-off; a fit on R13o would read it 2.8% over.
The largest change the fit would make is Metal5, 1.744e-4 to 2.194e-4
pF/um (+26%), and Metal4, -9%; resistance within 1%. Median error per
net: +18% on nets under 100 um, +4.1% at 100 to 300 um, -11.9% at 300 to
1,000 um. The values in use were kept: their total error is the smaller,
and the routed stages and the ECO extract with the kit's rules as
sign-off does, so the unit values bear only on placement, the clock tree
and global route. Adopting the fit would change the placement and undo
the closed route.

Figures on the final database (own checks of ``make signoff`` on R14's
build):

====================================  ======================================  ======
Figure                                Value                                   Limit
====================================  ======================================  ======
hold-buffer share                     1.342% (1,160 hold cells, 715 of them   < 2%
                                      delay cells, 14,615 um2)
hold cells over their limits          0 of 1,098 (largest load 0.0117 pF;     0
                                      ECO round 2's report)
macro clock advance                   every macro inside its window at the    inside
                                      slow and fast corners; LB1 0.081 ns
                                      slow, 0.075 ns fast, window -0.013 to
                                      1.783 ns; the others 0.181 to 0.351 ns
                                      slow
window columns against the rest       +0.017 ns slow, -0.006 ns fast          0.100
via current, worst per cut            0.0226 mA of 0.4 (VSS Via1 to Via4),    1.0
                                      0.0298 mA of 1.4 (VDD TopVia1)
TopMetal2                             no shape                                none
equivalence, final netlist with RTL   EQUIVALENT (scan_en held 0)             --
scan flush                            8 of 8 chains                           --
four-state reset                      RTL and synthesized netlist pass        --
targets                               pass: starting utilization 56.00%,      --
                                      halos, channels, pins, chains, layers
====================================  ======================================  ======

The via current table of each cut layer is in the floorplan document,
section 3.1.

6. Sign-off
===========

The whole sign-off run ran on the released flow's rebuild of R13o: the
branch's flow with the unused switches taken out (commit 56cbaf6 and
after), built from synthesis in a folder of its own with 8 threads and 7
for the detailed route, whose placement, clock-tree, global-route,
routed and final DEFs equal R13o's byte for byte. ``signoff run
signoff/xtc.toml --record -j 8`` at commit 4775588, with the pending
list emptied, took 34 minutes (13:03 to 13:37) and wrote
``runs/signoff.csv``. Its verdict:

::

    SIGNOFF PASS xtc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The check summary (seconds left out):

::

    N/A frozen the configuration freezes nothing
    N/A rebuilt no [[rebuilt]] view is listed
    PASS lock 3 of 3 items passed
    PASS design 14 of 14 items passed
    PASS bench 15 of 15 items passed
    PASS size 2 of 2 items passed
    PASS coverage 3 of 3 items passed
    PASS placement 3 of 3 items passed
    PASS grid 7 of 7 items passed
    PASS structure 6 of 6 items passed
    PASS antenna 1 of 1 items passed
    PASS crossings 6 of 6 items passed
    PASS equiv 6 of 6 items passed
    PASS macros 11 of 11 items passed
    PASS electrical 28 of 28 items passed
    PASS parasitics 3 of 3 items passed
    PASS slack 63 of 63 items passed
    PASS corners 15 of 15 items passed
    PASS exceptions 3 of 3 items passed
    PASS constrained 26 of 26 items passed
    PASS clocks 15 of 15 items passed
    PASS sdc 29 of 29 items passed
    PASS rtl 6 of 6 items passed
    PASS gatesim 24 of 24 items passed
    PASS power 3 of 3 items passed
    PASS routing 6 of 6 items passed
    PASS mutants 2 of 2 items passed
    PASS lvs 11 of 11 items passed
    PASS drc 3 of 3 items passed
    PASS ir 2 of 2 items passed
    N/A levels no macro is a hardened block with a gds and no netlist
    PASS goals 3 of 3 items passed
    N/A faults no [[fault]] is listed for this run
    N/A record 16 figures were written to runs/signoff.csv, not compared

Its figures: setup +0.199 ns, hold +0.077 ns, power 77.934 mW, die
3,342,633 um2, cell area 1,088,709 um2, wire 7.304 m, IR drop 0.133%
(VDD, 1.59 mV) and 0.209% (VSS, 2.5 mV). An earlier whole run on R13o's
own build (branch ``r14o``, before the pending list was emptied) gave the
same figures and failed only on the pending row of the die-area goal,
which nothing failed under, and on the record of release 1.0's figures.

Worst paths in func mode (sign-off's timing reports, path group clk):

::

    setup, slow corner: u_linebuf.u_lb1.u_mem -> u_linebuf.word1_q[5]$_DFF_P_             +0.1992 ns
                        u_linebuf.u_lb1.u_mem -> u_linebuf.word1_q[23]$_DFF_P_            +0.2027 ns
                        u_linebuf.u_lb1.u_mem -> u_linebuf.word1_q[27]$_DFF_P_            +0.2029 ns
    hold, fast corner:  u_linebuf.address_q[2][2]$_DFF_P_ -> u_linebuf.u_lb2.u_mem        +0.0768 ns
                        u_pktdec.staging[6].value_q[1]$_DFF_P_ -> u_mac.g_high_store.u_coef4.u_mem  +0.0945 ns
                        u_linebuf.address_q[2][6]$_DFF_P_ -> u_linebuf.u_lb2.u_mem        +0.0958 ns

The worst setup path is LB1's read into its capture flops: LB1 has the
smallest clock advance (0.081 ns), which leaves its read paths the least
slack. Every own check of ``make signoff`` passed on the same build
(section 5).

7. Findings and open items
==========================

- The bench and its scenario files are unchanged from release 1.0; no
  bench change was needed.
- R13m was routed only as a probe past its gate's hold-cell condition.
  Its routed layout read setup -0.111 ns and hold +0.065 ns (flow's
  extraction) and was not closed; R13o was closed instead.
- The two detailed routes did not run at the same time: R13m's global
  route stopped at the gate while R13o's detailed route ran, and R13m's
  probe ran while R13o's ECO did.
- The route watcher never stopped a route in R14. It is seen to stop
  R13a's recorded counts and to let R8's run out (``make
  check-route-watch``).
- The router's pass reports (``-drc_report_iter_step 1``) are rewritten by
  its later starts, so their numbers do not match the passes one to one;
  the pass table above comes from the router's log. The marker summaries
  read the two reports whose counts match a pass of the log.
- Via current: by the per-cut reading every via is under 6% of its limit.
  By the LEF reference's area reading, 20 of about 5,200 stacks (8 on
  VDD, 12 on VSS, near the feed points) would be over, by up to 1.56
  times; they were not widened.
- Static IR drop rose from 0.098% (R8, with the Metal5 mesh) to 0.209%
  on VSS and 0.133% on VDD without it; the limit is 3%.
- LB1's clock advance is 0.081 ns at the slow corner, against the tree's
  aim of 0.300 ns. It lies inside its window (from -0.013 ns), with
  0.094 ns to its lower bound.
- The RC fit on R13o was not adopted (section 5); the placement-stage
  estimates keep R4's fit, which reads R13o's total capacitance 1.5% low.
- The layout depends on the thread count: release 1.1's is made with 8
  threads and 7 for the detailed route. Another count gives another
  layout, which has not been routed or closed.
- The kit's extra DRC rules and density were not run, as at release 1.0.
- Design review rows PR-7, PR-10 and PR-12 stay open: no fence for every
  region, the macros' backs not narrowed, and the west channel's rows
  partly free once its fence ends.
