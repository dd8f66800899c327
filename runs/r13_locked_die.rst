.. ===========================================================================
.. r13_locked_die.rst : fifth 56% attempt, the fallback arrangement on the
..                      locked die
.. ===========================================================================

====================================================================
R13: the fallback arrangement on the locked die
====================================================================

The fifth attempt at the 56% outline keeps the fallback arrangement of run
R8, the frozen RTL of commit 3fec38d and R8's data flow, and puts them on
the locked die. The channels between the edge rows' macros, which hold no
cells, shrink from 40 um to 16.48 um; the core shrinks to the 56% outline.
Seventeen runs, R13a to R13q, were judged at placement and global route.
The best, R13m, came within one gcell edge of the route gate, with setup
and hold met at global route, and did not pass it; R13o met timing with
the most margin (+0.170 ns) and was two edges over. No run was routed in
detail. The released layout stays R8's. The attempt's flow stands in
``runs/r13/locked_die_flow.patch``.

1. What was built
=================

The plan is the floorplan document's section 7. In R13m (``make route
THREADS=8`` on this commit with the patch applied) it gives:

=====================================  ==========================================
Figure                                 R13m
=====================================  ==========================================
die                                    2,238.72 x 1,493.10 um, 3,342,633 um2
                                       (aspect 1.4994)
core                                   2,198.40 x 1,447.74 um
halos                                  20 um on every edge, but 8.24 um on the
                                       edge rows' facing sides (16.48 um
                                       channels) and 21.88 um on the line
                                       buffer's backs (43.76 um gaps)
starting utilization                   56.00% (74,969 cells, 1,003,804 um2 with
                                       scan flops, free area 1,792,580 um2)
placed utilization                     57.6%
shared ties                            2,430 macro pins on 533 tie cells
west-channel fence                     2,941 cells of the front end, the line
                                       buffer's interface and both slots'
                                       control, during global placement only
hold cells at global route             1,501; share 1.791% (own hold-share
                                       script on the global-route database)
=====================================  ==========================================

The changes against the release flow, each in the patch:

- ``flow/xtc/floorplan.tcl``: the outline from the halos as drawn, width
  rounded down to sites and height to the nearest row; the edge rows'
  facing halos narrowed to half their channel; the line buffer's stack
  1.76 um east, its east edge on the global router's 7.2 um gcell grid;
  the west-channel fence; ``channel_from_fence`` (0 in R13m, 1 in R13p)
  sizes the channel from its fenced logic; the boundary table of the
  routing budget.
- ``flow/xtc/pdn.tcl``: at most four cuts across each via stack from the
  Metal1 rails to the TopMetal1 straps (R8: 10 to 12); ``core_mesh`` (1 in
  R13m, 0 in R13o and R13p) leaves out the Metal5 mesh over the rows.
- ``flow/lib/ties.tcl``: each macro's constant pins in groups of up to 8
  neighbours within 30 um, each group on a tie of its own, kept from repair
  and joined to any fence it stands in.
- ``flow/lib/hold_sinks.tcl``: hold cells split where their loads lie over
  60 um apart, moved to their loads, and held to 0.020 pF of wire and
  0.75 ns of slew; called after each hold repair, in the ECO too.
- ``flow/lib/regions.tcl``: the fence, joined by cells made inside it,
  ended after placement; ``lane_fences`` in ``floorplan.tcl`` (0 in R13m,
  1 in R13q) adds fences for lanes R and B in their bands.
- ``flow/lib/place.tcl``: the route gate's derates given to the
  routability-driven placer.
- ``flow/lib/route.tcl``: global route at a 5% derate on Metal2 to Metal5
  and none on TopMetal1, up to 200 rounds; the boundary demand; the route
  gate on overflow, setup and the hold cells' limits.
- ``checks/targets.tcl``: a narrowed halo must meet its neighbour's across
  a gap of 10 um or more; ``make check-targets-bad`` cuts one to 1 um, and
  the check fails (seen on R13b's placement).

2. Runs
=======

Each run started from R8's synthesized netlist, whose content key
matched, and ran placement, clock tree and global route with 8 threads
(R13a with 5, R13n with 6). Overflow is the router's count of gcell edges
over the derated capacity (GRT-9010, or its last round's GRT-9038) before
and after the repair on global routes. The gate counts the entries of the
congestion report, which are up to 14% fewer (R13b: 738 and 663). Slack is the flow's worst setup
slack in func mode at the slow corner before and after repair, and hold
at the fast corner after repair. Mouth is the nets whose global routes
crossed the west channel's east mouth (921 tracks). The route gate asks
for no overflow, setup above -0.617 ns and, from R13m, no hold cell over
its limits.

=====  ======================================  ===========  ================  ========  =====
Run    Change from the run before              Overflow     Setup (ns)        Hold      Mouth
=====  ======================================  ===========  ================  ========  =====
R13a   R8's flow and global-route settings;    --           -2.774 / -0.411   -0.049    --
       edge-row channels at 17.9 um on a
       2,201.28 um core rounded up (die
       3.355 mm2, 55.41%)
R13b   the plan's outline (56.31%, 3.331       794 / 726    -1.795 / -1.154   +0.030    --
       mm2); shared ties; hold cells at
       sinks; 5% derate on every layer; gate
R13c   R13b with the west-channel fence        629 / 620    -6.645 / -6.776   -4.260    --
R13d   R13b without it; TopMetal1 not derated  78 / 78      -1.657 / -0.248   +0.030    819
R13e   R13d with one-cut, least-width via      10 / 8       -2.362 / -0.025   +0.085    838
       stacks under the TopMetal1 straps
R13f   R13e with the stack's east edge on the  92 / 140     -1.637 / -0.616   +0.058    901
       gcell grid
R13g   R13e with the channel 253.24 um tall    386 / 386    -1.301 / -0.783   +0.075    1,112
R13h   R13e with the fence of R13c             10 / 8       -1.194 / -0.899   -0.599    401
R13i   R13h with the fence ended after         10 / 6       -2.126 / +0.024   +0.082    282
       placement
R13j   R13i with the stack on the gcell grid   8 / 8        -1.056 / -0.151   -0.004    264
R13k   R13j with the gate's derates given to   2 / 1        -1.397 / +0.072   +0.086    250
       the placer
R13l   R13k with the outline from the halos    3 / 8        -0.876 / -0.089   +0.090    263
       as drawn (56.00%, 3.343 mm2)
R13m   R13l with four-cut via stacks, ties in  2 / 1        -0.759 / +0.024   +0.027    262
       the fence, hold cells split and
       limited at the gate
R13n   R13m with one-cut, least-width stacks   8 / 6        -1.395 / -0.260   +0.064    281
R13o   R13m without the Metal5 mesh over the   2 / 2        -0.690 / +0.170   +0.057    254
       rows (``core_mesh`` 0)
R13p   R13o with the channel sized from its    4 / 5        -1.264 / -0.014   -0.001    314
       fenced logic at 50% (185.20 um;
       ``channel_from_fence`` 1)
R13q   R13o with lanes R and B fenced in       71 / 65      -1.792 / -0.798   -0.058    322
       their bands during placement
       (``lane_fences`` 1)
=====  ======================================  ===========  ================  ========  =====

R13a's global route used R8's capacity adjustments (Metal2 65%, Metal3
50%, above 15%), against which it was 42,753 tracks over with every edge
free; at the 5% derate the same placement was 676 edges over after 200
rounds. Its detailed route ran eight passes (31,573 violations after the
first, 882 after the eighth, 882 to 967 from the sixth on) and was
stopped; R8's reached 0 in seven. R13g ended with 75 edges short of free
tracks (396 tracks over); every other run with none.

3. What each step showed
========================

- R13b: a 5% derate on TopMetal1, whose 3.28 um pitch gives a 7.2 um gcell
  two tracks, rounds every gcell down to one: its capacity fell by 45%
  (113,164 to 61,912 tracks), and 187 of the 663 entries after repair had
  a capacity of one track, where only TopMetal1 runs. Hold repair at global route
  added 1,796 cells after 351 hold misses, and setup fell from -0.397 to
  -1.154 ns after it.
- R13c and R13h: with the west channel fenced, the clock tree could put
  no buffer in it. The root buffer stood in the lane band above LB0, and
  the channel's flops were fed from the lane bands across the line buffer (a buffer at
  (256.3, 310.0) um driving a net from y 312 to 1,193 um). The channel's
  clock came 1.1 ns after the window's at the fast corner, and input-port
  hold missed by 0.599 ns (R13h).
- R13d: the overflow lay in columns 50.4 um apart in the window's west
  part, under the TopMetal1 straps, where each rail's via stack to
  TopMetal1 covered the strap's 4 um on Metal2 to Metal4 (capacity 9 to
  10 against 15).
- R13e: narrow stacks moved the overflow to the six gcells that the line
  buffer's east edge cuts (1.76 um of free width).
- R13f and R13g: any change of the west channel moved its mouth's demand:
  819 to 1,112 nets, the more the taller the channel, as the placer filled
  its rows with window and operand registers (R13b's worst path ran from
  an operand register in the channel to lane R's multiplier under C0,
  0.353 pF on a sg13g2_sdfrbpq_1).
- R13i: the fence ended after placement halved the mouth's demand (282
  nets) and kept the clock tree's freedom; setup and hold met at global
  route.
- R13k to R13p: the last one to eight edges moved with every change
  (lane B band, east of c1 and c4, the line buffer's east edge, under the
  Metal5 mesh straps), and the global router stopped itself after 31 to
  121 of its 200 rounds with overflow still at one or two tracks. Without
  the Metal5 mesh (R13o) the two edges left lay in the lane B band at
  (993.6, 244.8) and (1,094.4, 302.4) um; a channel sized to its fenced
  logic (R13p), which gave each lane band 11 um more, left five.
  R13m's last edge lies at (1,195.2, 252.0) um in the lane B band, under
  a Metal5 mesh strap, 24 tracks used of 24. A trial of R13m's
  global route with the router's early end turned off stopped at the same
  round with the same overflow.
- R13q: with lanes R and B fenced in their bands, the register file left
  the bands for the centre, and the overflow moved there, beside c2 and
  c5 (x 1,200 to 1,500 um); the window-to-lane-G boundary carried 632 nets
  against 370 in R13m, and setup fell to -0.798 ns after repair.

R13m's worst setup endpoints after repair at global route (slow corner,
global-route estimates, its ``5_1_grt_repaired_timing.rpt``):

::

    u_cdiff.s5_level[32]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.90    7.88    0.02 (MET)
    u_cdiff.s5_level[31]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.91    7.88    0.03 (MET)
    u_pktdec.ready_port_q$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    7.79    7.76    0.03 (MET)

R13m's route log ends:

::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    global route after repair: 1 gcell edges over the derated capacity
    hold cells: 1 over 0.020 pF or 0.75 ns, largest load 0.0509 pF
    global route: setup slack 0.0242 ns against a floor of -0.6172 ns
    Error: route.tcl, 112 global route: 1 gcell edges over the capacity at a 0.05 derate; no detailed route

The router also reported for R13m that 32% of the die asks for more than
detailed routing can fill, up to 182% near (187.2, 345.6) um, at LB3's
pin edge (GRT-9012). The same figure was 16% for R13a at R8's adjustments
and 10% for R8; the figures at different derates are not comparable, and
no run measured what detailed routing makes of it.

The following pictures show R13m: its placement with the global routes,
the placement by region (window register file in blues and purples, lanes
in red, green and blue, the front end in yellow), and its congested gcells
after global route (the one edge over).

.. image:: r13/placement.png

.. image:: r13/region_map.png

.. image:: r13/congestion.png

4. Findings and open items
==========================

The plan's design review (rows PR-1 to PR-13 of the design review
document) read the plan after R13k; the rows give what each finding led
to. Open after R13q:

- The route gate was not passed: R13m is one track over at one gcell edge.
- No run was routed in detail. The congestion that the router reports
  (27 to 34% of the die above what detailed routing can fill) was not
  judged by a detailed route.
- The one-cut via stacks of R13e to R13l and R13n carry about 18 uA each
  on average; the technology LEF allows 0.4 (mA per um2 of cut, 14.4 uA
  for a 0.19 um cut, or mA per cut by another reading). Sign-off does not
  judge current density, and no own check of it was written. R13m's four
  cuts take 58 uA.
- The line-buffer macros' clock advance was 0.191 to 0.300 ns at R13m's
  clock tree (LB2 0.191 ns, against the plan's 0.300 ns); the window
  check runs only on a routed layout.
- Fences for lanes R and B were judged once (R13q) and made it worse; a
  fence for the register file and lane G was not built. Only the west
  channel's fence is in R13m, and only during placement.
- The macros' back gaps (the line buffer's and c2/c5's, 43.76 um) were not
  narrowed, though they hold no cells; the sliced register file, which
  would need 70,166 um2 more free area at 56% on R13m's die, was not tried
  on narrowed backs.

5. Outcome
==========

The fifth attempt did not reach the route gate, so it stops at global
route. The released layout stays R8's, built from the frozen RTL, and
release 1.1 is not stated. ``git apply runs/r13/locked_die_flow.patch``
on this commit and ``make route THREADS=8`` rebuild R13m, which stops at
the gate: from R8's synthesized netlist, a build with the patch applied
gave placement, clock-tree and global-route DEFs byte for byte equal to
R13m's. The patch is generated (``git diff`` from the commit that added
the plan scripts to the attempt's last flow commit); ``make plan-tables``
on that build writes the floorplan document's tables.
