.. ===========================================================================
.. floorplan.rst : floorplan, power grid and clocking of the block
.. ===========================================================================

=====================================
Rochefort-XTC floorplan and clocking
=====================================

The block is one flat layout with twelve SRAM macros. This document
derives its outline, places the macros by the data flow, and states the
power grid and the clock structure of release 1.1 (run R14). Figures name the run that gave them
(see the run records).

1. Outline
==========

Release 1.1's layout is that of run R14: the fallback arrangement of
section 2 on the locked die, at 56% (run record R14; the plan is section
7). Utilization is the standard-cell area over the core area less the
macros and their halos, each halo counted as drawn. The core is sized
from the synthesized cell area with scan flops at 56%, plus the macros
with their halos as drawn, on a 3:2 die; the width is rounded down to
whole sites and the height to the nearest row. The following table gives
the derivation for the netlist of run R8, which R14 keeps (frozen RTL of
commit 3fec38d), from the floorplan report of run R14.

======================================  ===============================
Figure                                  Value
======================================  ===============================
standard-cell area of the netlist       927,817 um2 (74,969 cells)
the same with scan flops                1,003,804 um2
free area at 56%                        1,792,507 um2
macro area                              1,073,505 um2
macros and halos in the core            1,389,001 um2
core                                    2,198.40 x 1,447.74 um
die                                     2,238.72 x 1,493.10 um,
                                        3,342,633 um2, aspect 1.4994
utilization at the floorplan            56.00% (free area 1,792,580 um2)
utilization after placement             57.86%
======================================  ===============================

The die meets the locked die-area limit of at most 3,350,000 um2 with
7,367 um2 to spare, and the starting utilization meets the requirements'
56%. Release 1.0 (run R8) had the same arrangement on a 2,245.44 um core
with 40 um channels between the edge rows' macros: 3,490,631 um2 at
51.98%.

The following table gives each keep-out and the reason for its width.

================================  ==========  ==================================================
Edge                              Keep-out    Reason
================================  ==========  ==================================================
macro pin edge (every macro)      20 um       pin access to 200 to 350 pins on 784 um; the
                                              capture flops and shared ties stand just outside
edge-row sides facing each other  8.24 um     the channel carries no cells: nine scan pins
(c0/c1, c1/rs0, c3/c4, c4/rs1)    each, one   each on the south edge, on Metal4, and the core
                                  16.48 um    ring; it is narrower than the 14 um least row
                                  channel     piece, so it has no rows
line-buffer backs (lb0/lb1,       21.88 um    no pins and no cells; kept at R8's 43.76 um gap
lb2/lb3)                          each        (not narrowed; section 7.2)
c2/c5 backs                       20 um       no pins; open at both ends for the routes between
                                              the window and the east strip
the other sides                   20 um       routes along the macros, lane G's logic
================================  ==========  ==================================================

The two edge rows fill the core's width: two coefficient macros (784.48
um each) and a residue macro (596.48 um) leave 32.96 um for two channels.
The line buffer's stack stands 1.76 um in from the core's west edge, so
that its east edge lies on the global router's 7.2 um gcell grid. The
west channel between the line-buffer pairs is 207.88 um tall, sized by
the front end at 56%; a fence keeps it to the front end's own logic
during global placement only. The targets check holds each narrowed edge
to its rule: the two halos meet across the gap, and the gap is at least
10 um.

2. Macros
=========

Every macro keeps its gate orientation (R0 or MX here) and faces its pins
to the logic that uses it. The following table gives the arrangement and
the macros' lower-left corners in run R14.

==========  ==================  ======  ==============================  ====================
Macro       Place               Orient  Pins face                       Corner (um)
==========  ==================  ======  ==============================  ====================
c0, c1      north edge          R0      south, lane R band              (20.16, 1351.64),
                                                                        (821.12, 1351.64)
rs0         north edge, east    R0      south, clamp-and-diffuse strip  (1622.08, 1351.64)
c3, c4      south edge          MX      north, lane B band              (20.16, 22.68),
                                                                        (821.12, 22.68)
rs1         south edge, east    MX      north, clamp-and-diffuse strip  (1622.08, 22.68)
c2 over c5  centre band, east   MX, R0  north and south, lane G         (1294.08, 771.12),
                                                                        (1294.08, 608.58)
lb0 / lb1   west, upper pair    MX, R0  north band and west channel     (21.92, 1039.50),
                                                                        (21.92, 876.96)
lb2 / lb3   west, lower pair    MX, R0  west channel and south band     (21.92, 510.30),
                                                                        (21.92, 347.76)
==========  ==================  ======  ==============================  ====================

The west channel between the two line-buffer pairs holds the input
register, the packet decoder, the phase generator and the line-buffer
control. The input pins sit on the west edge at that channel. The window
register file and its read trees fill the centre between the lane bands.
The output pins sit on the east edge beside lane G's pair. Scan pins sit
on the south edge, in the channels between the south macros.

Every macro output goes into a capture flop placed within 30 um of its pin
(642 flops, 27 to 29 um away in run R2).

3. Power grid
=============

The grid carries VDD and VSS. The following table gives its layers in
release 1.1.

==============  ==========  ======  =========  ================================
Layer           Direction   Width   Pitch      Use
==============  ==========  ======  =========  ================================
Metal1          horizontal  0.44    row        cell rails
TopMetal1       vertical    4 um    100.8 um   straps and block supply pins
Metal5 (macro)  horizontal  2 um    29.4 um    over each macro's Metal4 pins
==============  ==========  ======  =========  ================================

No Metal5 mesh runs over the standard-cell rows. Release 1.0 had one (2
um straps, a pair each 98.28 um). At the 56% outline the global route's
last overflow at the 5% derate lay under its straps, and the layout
without it routed clean (runs R13o and R14). Each Metal1 rail reaches
each TopMetal1 strap by a via stack of four cuts a level.

A Metal5 and TopMetal1 ring surrounds the core. Nothing is drawn on
TopMetal2, which belongs to the chip's grid. The chip's TopMetal2 straps
run horizontally over the block, one VDD and one VSS strap in every 200 um
(VDD at y = 50 um + 200 um k, VSS at 150 um + 200 um k). They feed the
block where they cross its TopMetal1 straps, every 100.8 um in x. IR drop
is judged with one feed point at each crossing (176 for VDD and 154 for
VSS in release 1.1), which ``make power-sources`` writes into the sign-off
configuration. The static IR-drop limit of 3% per rail is the block's
share. The chip's own grid drop adds to it.

3.1 Via current
---------------

Sign-off does not judge current density. The own via current check
(``make check-via-em``, after ``make signoff``) takes each supply's
currents from sign-off's power analysis of the workload (its ir folder),
matches each via element of the analysis to the via of the final
database that holds it, and sets each via's current over its cuts against
the technology LEF's DCCURRENTDENSITY AVERAGE of that cut layer. It fails
on a via over its limit, on an element that matches no via, and on a line
it cannot parse; ``make check-via-em-bad`` shows it failing on currents
100 times the workload's and on a short line.

Reading of the LEF's unit: the check reads a cut layer's value in mA per
cut: 0.4 mA for Via1 to Via4 and 1.4 mA for TopVia1. The kit's process
specification (SG13G2 Process Specification, section 2.15, maximum current
densities, 11 years at 105 C) gives the same figures in mA per via. The
LEF reference reads a cut layer's value in mA per um2 of cut area, which
would give 14.4 uA for a 0.19 um cut and 0.247 mA for a 0.42 um TopVia1
cut; the check reports that reading too, for information.

The following table gives the worst via of each cut layer in run R14
(own check on R14's final database and its sign-off power analysis,
77.9 mW).

====  =======  =====  ========  ====  ========  =====  ==========  ==========
Net   Cut      Vias   mA        Cuts  mA a cut  Limit  Ratio       Area ratio
====  =======  =====  ========  ====  ========  =====  ==========  ==========
VDD   Via1     2,610  0.0653    4     0.0163    0.4    0.041       1.131
VDD   Via4     5,378  0.0653    4     0.0163    0.4    0.041       1.131
VDD   TopVia1  2,978  0.1193    4     0.0298    1.4    0.021       0.121
VSS   Via1     2,620  0.0903    4     0.0226    0.4    0.056       1.563
VSS   Via4     5,756  0.0903    4     0.0226    0.4    0.056       1.563
VSS   TopVia1  2,988  0.0975    4     0.0244    1.4    0.017       0.099
====  =======  =====  ========  ====  ========  =====  ==========  ==========

Via2 and Via3 equal Via1 in every stack. No via is over its limit by the
per-cut reading; the worst uses 5.6% of it. By the area reading 20 stacks
(8 on VDD, 12 on VSS, Via1 to Via4) are over, by up to 1.56 times; they
were not widened, since the kit's process specification states the limit
per via.

4. Clocking
===========

``clk`` is the only clock. One tree is built from the port at the slow
corner, with at most 8 sinks on any buffer (the kit's fanout limit). The
tree's skew is bounded at 100 ps. Gated branches behind the 56 clock gates
are balanced with the free branches.

The twelve macro clock pins are clocked about 300 ps ahead of their capture
flops. They are taken off the tree before it is built and hung on an
earlier tap after it. The 300 ps is the tree's aim. What each macro needs
is a window of advances, set by its paths.

Moving a macro's clock earlier by ``d`` gives its read paths ``d`` more
setup slack and ``d`` less hold slack at the capture flops, and gives its
address and data inputs ``d`` less setup slack and ``d`` more hold slack.
With the measured advance ``a`` at the slow and fast corners, and the worst
slacks ``s`` (setup, slow corner) and ``h`` (hold, fast corner) of the read
paths (out) and of the input paths (in), every path meets timing for an
advance in

::

    low  = max(a_slow - s_out, a_fast - h_in)
    high = min(a_fast + h_out, a_slow + s_in)

The lower bound comes from the read at the slow corner or from the macro's
input hold at the fast corner. The upper bound comes from the capture
flops' hold at the fast corner or from the inputs' setup at the slow
corner. The own clock report computes the window of each macro on the
routed layout, with the flow's extraction at sign-off's corner scales, and
fails when a macro's advance lies outside its window at the slow or the
fast corner, or when a window is under 0.100 ns wide.

The scan enable reaches its 5,235 flops through a buffer tree of its own.

5. The 56% outline
==================

The locked die-area limit, 3,350,000 um2, is the 3:2 die that holds the
frozen netlist at 56%: a core about 2,200 um wide, whose edge rows hold two
macros each. Runs R5, R9 and R13 tried arrangements for it and judged each at global
route (run records R5 and R6 of the 56% outline, R9 and R13). The following
table gives them.

=============================================  ==========================================
Arrangement                                    Outcome
=============================================  ==========================================
C0/C1 and C3/C4 on the edge rows; RS0 and      global route failed: corner pockets over
RS1 on the east edge one channel inside them;  RS0 and under RS1 with a 42 um way out,
lane G's pair in the centre band               and the west channel's mouth
C2, RS0, channel, RS1, C5 in one column on     worse: with the line buffer it leaves a
the east edge                                  792 um tall neck for all north-south wires
RS0 over C2 and RS1 under C5 across 113 um     global route passed only with 200 rounds
gaps; west channel sized from the front        (2,136 tracks over the derated capacity,
end's fan-in (249.46 um)                       none short); detailed routing began at
                                               62,838 violations
R5g's macros; register file in ten kept bit    global route came within 258 tracks
slices; line buffer in face-to-face pairs      (none short); setup 1.9 to 4.5 ns short at
with a channel each; front end outside the     global route (R9b's failed), cells of one
channels (R9a to R9f)                          cone placed on both sides of a macro
the fallback arrangement with 16.48 um         global route within one or two gcell
channels between the edge rows' macros, on     edges of the 5% derate, none short of
the locked die at 56.00% (R13a to R13q,        free tracks (R13m, R13o); routed in
section 7)                                     detail and closed in run R14 (R13o):
                                               release 1.1's layout
=============================================  ==========================================

The causes are two. The window register file needs 948,727 um2 of rows at
56% (531,287 um2 by fan-in) and spreads over the lane bands in any
arrangement. The west channel's east mouth is its only exit, and every
change of the channel's size or density moved its demand with its capacity
(1,546 to 1,779 nets over 1,005 to 1,527 tracks).

A fourth attempt, runs R9a to R9f, went at both causes. The register file
was built as ten kept bit slices, which cut the nets from the shared select
logic to the bit positions from 31,787 to 2,640. Its area did not fall:
by fan-in it holds 575,448 um2 in the sliced netlist (R9f's budget
report). The line buffer stood in two face-to-face pairs, each facing its
own channel, with the rest of the front end outside the channels. In R9f
the placer put most of it in the lane bands over LB0 and under LB3.
Global routing then came within 258 tracks of the derated capacity, none
of them short of free tracks. Setup at global route stayed 1.9 to 4.5 ns
short after repair in the five runs whose global route finished (R9b's
failed), because the placer put the cells of one cone on both sides of a
macro (run record R9). A fifth attempt, runs R13a to R13q, kept the
fallback arrangement and its data flow and took the room from the edge
rows' channels (section 7); its best run stopped one track short of the
route gate. The block therefore keeps the fallback arrangement at 52.0%
(R7), and the utilization target and the die-area limit stay open with
these attempts.

6. Routing budget of the 56% core
=================================

The routing budget counts, for each boundary that the data flow crosses,
the nets that cross it in the synthesized netlist and the tracks that its
edge gives. ``flow/lib/budget.py`` puts every cell into a region of the data
flow: registers and macros by their names, and each combinational cell by
the registers it feeds, or else by those that feed it. A net crosses a
boundary once if its driver lies on one side and any load on the other.
Tracks are those of the layers that run across the edge (Metal3 and Metal5
across a vertical edge, Metal2, Metal4 and TopMetal1 across a horizontal
one), less the router's 5% derating and the grid's straps. The budget
reports each boundary's share of its tracks against a limit of 80%. The
script itself fails no boundary over that limit (design review, row
FR-15).

The following table gives the budget of the fourth attempt's floorplan
(die 2,225.76 x 1,481.76 um, sliced netlist), with the demand that its
global route measured (run R9f).

=================================  ========  ====  ======  ======  ========
Boundary                           Length    Nets  Tracks  Budget  Measured
=================================  ========  ====  ======  ======  ========
pixel input to front end           120.9 um  35    535     7%      7%
channel A mouth (input pins, slot  120.9 um  282   535     53%     66%
0 of the line buffer)
channel B mouth (slot 1)           120.9 um  279   535     52%     57%
window to lane R band              804.5 um  111   3,398   3%      48%
window to lane B band              804.5 um  111   3,398   3%      53%
window to lane G pair              281.3 um  111   1,246   9%      21%
coefficient macros to their lanes  2 x 784   233   6,628   4%      --
(each pair)
clamp-and-diffuse to residue       2 x 596   144   5,040   3%      --
macros
clamp-and-diffuse to output pins   281.3 um  33    1,246   3%      --
=================================  ========  ====  ======  ======  ========

Measured demand counts every net whose global route crosses the edge, so
the lane bands' share includes nets that pass. The channels are sized so
that their mouths' nets take at most 55% of the tracks, since R9b measured
1.1 to 1.4 times the netlist's count at the mouths. A channel's logic is
sized at 50% density, since macro pins line both long sides of each
channel, but the mouths set the channels' height: R9f's fences held each
slot's control at 5.1% (its placement log). The fence of the line
buffer's write data and row registers east of the stack is sized at 50%
(49.6% at R9f's placement). In the fallback arrangement the same script
gives the frozen netlist's regions and region pairs (``make budget``), but
its boundaries were never drawn as segments.

7. The fifth attempt: the fallback arrangement on the locked die
=================================================================

The fifth attempt (runs R13a to R13q, run record R13) put the fallback
arrangement of section 2 on the locked die at 56%. Sections 5 and 6
moved macros or cut the register file apart to find room. This plan keeps
R8's arrangement and data flow, which routed and closed at 52.0%, and
takes the room from the keep-outs that hold no cells: the channels
between the edge rows' macros. Its best run at global route, R13m,
stopped one gcell edge short of the route gate of the time. Run R14
routed R13m and R13o in detail under a gate that reads the router's own
count, and release 1.1 takes R13o's layout (sections 1 to 3). The
attempt's flow as it stood stays in ``runs/r13/locked_die_flow.patch``. The tables of this section are
generated (``make plan-tables``, from the synthesized netlist and the DEFs
of runs R8, R9f and R13m) by the scripts that each names.

7.1 Outline
-----------

The core is sized from the netlist's cell area with scan flops at 56%,
plus the macros and their halos as drawn, on a 3:2 die; the width is
rounded down to sites and the height to the nearest row. The fallback's
edge rows then fill the core's width: two coefficient macros and a residue
macro leave 32.96 um for two channels. The following table gives the
outline of R13m beside R8's and R9f's, and the sliced netlist of R9 on
R13m's floorplan (``flow/lib/outline.py``).

.. include:: plan_outline.rst

The frozen netlist starts at 56.00% on a die of 3,342,633 um2 (R13m). The
sliced netlist would start at 58.19% on the same die, over the target's
56.5%; at 56% it needs 70,166 um2 more free area.

7.2 Halos and channels
----------------------

Each keep-out of the plan was sized from what it carries, except the
macros' backs. Utilization's definition does not change: cells over the
core less the macros and their halos, each halo counted as drawn.

================================  ==========  ==================================================
Edge                              Keep-out    What it carries
================================  ==========  ==================================================
macro pin edge (every macro)      20 um       pin access to 200 to 350 pins on 784 um, the
                                              capture flops and shared ties just outside it
edge-row sides facing each other  8.24 um     nothing on the north edge; nine scan pins each
(c0/c1, c1/rs0, c3/c4, c4/rs1)    each, one   on the south edge, on Metal4 at 1.44 um; the
                                  16.48 um    core ring. No rows (under the 14 um least row
                                  channel     piece)
line-buffer backs (lb0/lb1,       21.88 um    no pins, no cells; kept at R8's 43.76 um gap and
lb2/lb3)                          (half the   not narrowed
                                  gap)
c2/c5 backs                       20 um       no pins; open at both ends, so routes between
                                              the window and the east strip can pass; kept
the other sides                   20 um       routes along the macros, lane G's logic
================================  ==========  ==================================================

The line buffer's stack stands 1.76 um in from the core's west edge, so
that its east edge lies on the global router's 7.2 um gcell grid (runs
R13e and R13i: the gcells that the edge cut held the last overflow). The
targets check of the attempt holds each narrowed edge to this rule: the
two halos meet across the gap, so the gap is one keep-out, and the gap is
at least 10 um; a copy with one narrowed halo cut to 1 um fails it.

7.3 Growth after the floorplan
------------------------------

The following tables give the cells that each layout step added, by
class and by the repair that made them (``flow/lib/growth.py``; a cell's
name tells its repair). Synthesis's buffers count in the floorplan of R8
and R13m and are replaced in placement; R9f removed them before the
floorplan (review row FR-8), so its placement shows their replacements as
growth.

Run R8:

.. include:: plan_growth_r8.rst

Run R9f:

.. include:: plan_growth_r9f.rst

Run R13m, to global route:

.. include:: plan_growth.rst

The following table gives each cause and what the attempt did about it.

==========================  ===============================  ==================================================
Growth                      Cause                            In the attempt
==========================  ===============================  ==================================================
2,430 tie cells, 17,636     design repair gives every        shared ties: up to 8 neighbouring constant pins
um2 (R8, R9f)               constant macro pin (BIST inputs  within 30 um on one tie just outside the halo,
                            and masks) a tie of its own      its net kept from repair (``ties.tcl``): 533 ties,
                                                             3,868 um2 (R13m)
10,126 inverters at         buf_1 was kept out of            the release's settings: buf_1 not kept out
placement (R9f)             placement's repair, so           (2,045 inverters in R13m, 2,950 in R8)
                            rebuffering used inverter pairs
65,627 um2 rebuilt in       the floorplan removed            synthesis's buffers stay in the netlist and in
placement (R9f)             synthesis's buffers, and         the starting utilization, as the own check counts
                            placement buffered the nets      them
                            again
hold delay cells on long    hold repair leaves its cells     hold cells split where loads lie over 60 um apart
wires (R9f: 0.53 pF)        beside the driver                and moved to their loads (``hold_sinks.tcl``);
                                                             one over the 0.020 pF wire limit at R13m's global
                                                             route (0.051 pF)
clock tree, 1,306 cells,    the tree itself (buf_8 leaves    kept: the tree's plan (section 4); 1,169 cells in
34,670 um2 (R8)             for 8 sinks, the macro taps)     R13m
scan-enable tree, 885       8 sinks a leaf, 4 a trunk        kept: the tree's plan (``setup.tcl``)
buffers (R8)
==========================  ===============================  ==================================================

7.4 Region plan
---------------

The following table gives each region of the data flow as R13m placed it
(``flow/lib/region_plan.py``): its cells and area from the netlist, the
box from the 5th to the 95th percentile of its cells in x and, apart, in
y (81% of its cells or more), the density in that box (its area over the
box less macros and halos) and the macros that the box overlaps or
touches. The macros' capture flops, fixed at their pins, count apart.

.. include:: plan_regions.rst

One fence shaped global placement: the west channel's rows held the front
end, the line buffer's interface and both slots' control (2,941 cells of
budget.py's regions), with the ties made inside the channel, and nothing
else. Without it the placer filled the channel's east half with window
and operand registers, and the channel's mouth carried 819 to 1,112 nets
on its 921 tracks (R13d, R13e, R13g); with it, 262 (R13m). The fence ended
once placement was done: while it stood, the clock tree could put no
buffer in the channel and fed it from across the line buffer, 1.1 ns late
(R13h). The other regions had no fence and were placed by timing, as in
R8. Their boxes overlap c2 and c5 (the register file's, lane G's and
clamp-and-diffuse's) and LB0 (lane R's), as the window's read ports reach
the lanes on both sides of lane G's pair. Fences for every region (design
review PR-7) were not built: fences for lanes R and B in their
bands were judged once (R13q) and moved the register file into the
centre, where the overflow then lay (65 edges, setup -0.798 ns); the
register file and lane G got none.

7.5 Routing budget
------------------

The budget of section 6 for the attempt's boundaries, with the demand
that R13m's global route measured (``flow/lib/budget.py``, the route
stage's boundary demand, ``flow/lib/budget_rst.py``). The budget counts
the nets between the regions on the two sides in the netlist; the
measured demand counts every net whose global route crosses the segment,
nets that pass included, so the lane bands' measured demand is 14 to 15
times their budget. Pin edges have no measured figure: every route to a
pin ends there. Every boundary is under 80% of its tracks in the budget,
and the five measured ones are under 80% as measured.

.. include:: plan_budget.rst

The route gate held the global route to no gcell edge over the capacity
less 5% on Metal2 to Metal5. TopMetal1 was not derated: its 3.28 um pitch
gives a 7.2 um gcell two tracks, and any derate rounds that down to one,
so a 5% derate took 45% of its capacity (R13b: 113,164 tracks to 61,912).

7.6 Choice of the register file
-------------------------------

The frozen register file was taken. On R13m's die it starts at 56.00%;
the sliced one would start at 58.19% and needs 70,166 um2 more free area
at 56%, which the macros' back gaps (three of 43.76 um by 784.48 um) could
give if narrowed. In R13 the global route's overflow lay at the line
buffer, under the power straps and at the west channel's mouth, not in
the register file's select fabric, so the slices were not needed for the
routes that the gate judged. The sliced register file on narrowed backs
was not tried.

8. Spare cells (release 1.3)
============================

Release 1.3's spare base is release 1.2's final database with spare
groups in free sites; no cell of release 1.2 moves. A later fix can then change metal and vias alone. This
section derives the group, the pitch and the count. ``flow/xtc/spare.tcl``
holds the plan's settings and ``flow/lib/spare_place.tcl`` carries it
out; the figures below are those of the spare stage (its report
``6_1_spare.rpt``, and ``spare_distance.rpt`` of ``make spare-record``),
in run R19.

8.1 Group
---------

A group holds the types that ECO 1's cones used, weighted by the design's
own gate statistics. ECO 1 copied 31 gates (derivation report
``eco1_diff.rpt``, run R17): 5 two-input NOR and NOR with an inverted
input, 5 two-input NAND and NAND with an inverted input, 5 inverters, 2
AND-OR-invert of three inputs (a21oi), 3 of four (a22oi), 3 OR-AND-invert
(o21ai), 3 OR2, 1 AND2, 1 AND4, 2 NAND3, 1 NOR3. ECO 1 also needed 3
flops, 3 clock leaf buffers, 2 antenna diodes and 2 repair buffers.
Every three-input or inverted-input gate of that list is two or three of
the group's two-input gates and inverters.

The design's final netlist (release 1.2) has 19,190 a22oi, 5,556
inverters of size 1, 4,952 NOR2, 4,867 NAND2, 3,374 a21oi, 3,005 o21ai,
2,909 XNOR2 and 1,244 XOR2 among its logic cells; 804 buf_8 (the clock
tree's leaf size) and 554 dlygate4sd3_1 (the hold delay that repair used
most); 4,511 of its 5,238 flops are sdfrbpq_1.

=======================  ======  ==================================================
Cell                     Count   Reason
=======================  ======  ==================================================
sg13g2_nand2_1           2       ECO 1's commonest type with NOR2; with inverters
                                 it builds AND, OR and wider gates
sg13g2_nor2_1            2       as NAND2
sg13g2_inv_1             2       inverted inputs and outputs of the above
sg13g2_a21oi_1           1       AND-OR of three inputs (2 in ECO 1)
sg13g2_o21ai_1           1       OR-AND of three inputs (3 in ECO 1)
sg13g2_a22oi_1           1       the design's commonest gate (3 in ECO 1)
sg13g2_mux2_1            1       a select, the shape of a register's load enable
sg13g2_xor2_1            1       XOR and, with an inverter, XNOR (4,153 in the
                                 design)
sg13g2_buf_8             1       the clock tree's leaf size, for a new flop's clock
                                 or a long net
sg13g2_dlygate4sd3_1     1       the hold delay that repair used
sg13g2_antennanp         1       a diode joined by metal: the metal-only route adds
                                 none (design review M-3)
sg13g2_sdfrbpq_1         1       the design's scan flop with reset
sg13g2_tielo             4       every input tied, at most eight to a tie cell (the
                                 kit's fan-out limit): 32 inputs
=======================  ======  ==================================================

Every input is tied to a tie cell of its group, the diode's pin is left
open, outputs are open, and every spare cell is dont_touch. The flop's
clock, reset, scan enable, scan input and data are tied low: it draws no
clock power, holds Q at 0, and the clock tree and scan chains stay as
release 1.2 has them. Every spare cell's name starts with ``spare_``,
then the group (``g000`` on) and the kind. The project's scan flush and
targets check take a flop with that prefix and a tied clock as a spare
(design review M-2).

8.2 Pitch and places
--------------------

======================================  ==============================================
Rule                                    Setting
======================================  ==============================================
coarse grid                             150 um over the core, at odd multiples of
                                        75 um from its lower-left corner
dense grid (decoder and its             75 um inside the middle half of the packet
configuration registers)                decoder's cells in x and y (413.8 to 1,112.6 um
                                        by 555.7 to 941.2 um); the tap map's registers
                                        and staged words spread over the lanes that
                                        use them (x 75 to 1,936 um) and are left to the
                                        coarse grid
keep-outs                               each macro with its halo, each placement
                                        blockage, each signal pin with 30 um; a
                                        group's extent is taken as 50 by 24 um
routing                                 no group where the mean over 3 x 3 tiles of
                                        14.4 um of each tile's fullest layer from
                                        Metal2 to Metal5 is over 0.85 in release 1.2's
                                        routing (``flow/lib/route_usage.py``)
move                                    a point whose place is blocked moves to the
                                        nearest acceptable place within a quarter of
                                        its pitch, in steps of 14.4 um
free sites                              each cell takes the free stretch nearest the
                                        place, widest first, within 6 rows and 40 um;
                                        where a cell finds none the group is taken
                                        back and the next place tried
coverage                                then a group at the logic cell farthest from
                                        every group while one is over 100 um away: a
                                        whole group, or one without the flop, within
                                        a tile of the cell; a cell where neither fits
                                        is passed over with its neighbours within 30
                                        um; at most 60 tries
fill                                    fill leaves the rows before, and the rows are
                                        filled again after
======================================  ==============================================

8.3 Count
---------

=============================================  ===============
Figure (run R19, the spare stage)              Value
=============================================  ===============
points of the coarse and dense grids           187
groups on the coarse grid                      73
groups on the dense grid                       27
grid points dropped (macro keep-outs, no free  87
sites for the whole group, core edge)
coverage groups, whole                         9
coverage groups without the flop               16
coverage tries passed over                     35
groups                                         125
spare cells, tie cells included                2,359
spare logic cells, ties aside                  1,859 (2.23% of release 1.2's
                                               83,404 cells)
spare flops                                    109
=============================================  ===============

The plan's count is therefore 2,359 cells, and the spare base's
configuration allows twice that, 4,718, as cells added. Release 1.2's ten
cells that drive nothing since ECO 1 (their cones were replaced, run
record R16/R17) stay in place and are listed as spares in the spare
record; their inputs are not tied.

The grid alone (100 groups) left 16.7% of the logic cells over 100 um
from a group, the worst 356 um (straight-line distances); the coverage
pass brought that to 1.68% and 151.9 um, with the 99th percentile at
103.9 um. The cells still over 100 um lie in the lane bands and beside
the line buffer's macros, where the rows are full: no free stretch holds
a group within 40 um.

9. Power (release 2.0)
======================

Revision B lays release 1.3's function out afresh and recovers the power
of the clock tree and the repair buffers (design review, finding
R-3). The goal is sign-off's power_mw at most 74.5
mW at the typical corner on the same workload, a goal of revision B's
sign-off configuration; about 3.5 mW of it comes from the clock tree.

9.1 Release 1.3 (run R20)
-------------------------

``make power-split`` splits sign-off's per-instance power of a run, with
the clock tree traced in the final DEF from ``clk`` through buffers,
inverters and clock gates; it fails unless the table's instances are the
layout's and its sums meet power_mw and clock_power_mw within 0.1%, and
``make power-split-bad`` sees it fail on four bad copies. A leaf drives no
tree cell; a chain stage is a tree buffer that drives one cell.

======================================================  =======  =====  =====
Part (run R20, typical corner)                          Cells    mW     Share
======================================================  =======  =====  =====
flops                                                   5,238    24.84  31.8%
macros                                                  12       21.32  27.3%
other logic                                             54,088   11.66  14.9%
tree leaves (633 buf_8, 103 buf_4, 41 buf_16, 1 buf_2)  778      6.27   8.0%
tree trunk (200 buf_16, 58 buf_8, 11 buf_4)             269      4.46   5.7%
tree chain stages (83 of buf_4 to buf_16, 15 taps)      98       0.78   1.0%
clock gates                                             56       0.28   0.4%
buffers outside the tree (11,898 buf_1, 2,941 buf_2)    15,170   6.24   8.0%
inverters outside the tree                              6,441    2.23   2.8%
hold delay cells                                        715      0.10   0.1%
spare cells (4 more are tree leaves)                    2,355    0.03   0.0%
tie, fill, diode and decap cells                        81,754   0.00   0.0%
total                                                   166,974  78.19  100%
======================================================  =======  =====  =====

The 1,201 traced cells draw sign-off's clock_power_mw, 11.791 mW, and
are its clock group's instances (compared once by hand). By unit, u_mac
draws 42.8 mW with its six coefficient macros, u_winrf 17.1, u_linebuf
8.7, u_cdiff 4.7, u_pktdec 4.2 and u_phase 0.7 mW. The 83 chain stages
outside the tap chains draw 0.73 mW, 0.56 mW of it internal: their nets
are short (0.17 mW of switching), so they add delay, not reach.

.. include:: power_r20.rst

9.2 Aims of revision B
----------------------

A buffer's internal power P is its internal energy E per transition times
its input's transition rate, which the workload and the gating set. At
the same place and rate, size n replaced by size m saves P ((E_n - E_m)
+ 0.72 (C_n - C_m)) / E_n, with C the input capacitance; the second term
is the input's switching power, drawn by the stage above (half of V
squared is 0.72 fJ per fF at 1.20 V). A chain stage removed saves P (E_n
+ 0.72 C_n) / E_n; the net it drove stays, driven from above. The kit's
typical Liberty (1.20 V, 25 C) gives, at 0.08 ns input slew and 40 fF,
rise and fall averaged (within 6% from 10 to 100 fF):

======  ======  ======  ======  ======  ======
Master  buf_1   buf_2   buf_4   buf_8   buf_16
======  ======  ======  ======  ======  ======
C (fF)  2.26    2.62    3.70    8.57    17.05
E (fJ)  5.9     10.1    18.4    36.4    71.9
======  ======  ======  ======  ======  ======

Run R20's leaf buf_8 give 36.8 fJ per transition from the table and
sign-off's activity of their inputs (checked once by hand).

=================  ======  ======  ==============================================================
Part               R20 mW  Saving  Derivation
=================  ======  ======  ==============================================================
leaves             6.27    2.07    every leaf buf_4: 3.161 x 0.591 (buf_8) + 0.229 x 0.878
                                   (buf_16); 1.73 mW internal, 0.34 mW on the trunk's nets. buf_2
                                   leaves (2.98 mW) are margin: at the slow corner their delay
                                   grows with load nearly twice as fast as buf_4's, against the
                                   skew bound
trunk              4.46    0.94    the 200 trunk buf_16 as buf_8: 1.625 x 0.579
chain stages       0.78    0.56    the 83 outside the tap chains removed: 0.216 x 1.145 + 0.200 x
                                   1.170 + 0.140 x 1.171 = 0.65 mW, less a root chain of four
                                   buf_8 (four times stage 2's, 0.09 mW) that puts back about 0.6
                                   ns at the slow corner (design review R-1)
clock gates        0.28    0       kept
other buffers      6.24    0.30    outside the tree: at most 1.13 mW if all went (internal 0.918,
                                   inputs 0.207, leakage), since the nets they drive keep their
                                   load. The aim, a quarter, is a judgement: repair on the true
                                   need shows its count in the run
downsizing         --      0.10    after the last repair: buf_2 to buf_16 outside the tree one
                                   size down give 0.22 mW; only cells with slack to spare go,
                                   with hold checked after: half. Logic cells are not counted
the rest           60.16   0       flops, macros, logic, inverters, hold delay and spare cells:
                                   function and workload unchanged
=================  ======  ======  ==============================================================

The tree's aim is 3.57 mW (clock_power_mw 8.22 mW), the 3.5 mW that the
goal counts on. Revision B's aim is 78.19 - 3.57 - 0.30 - 0.10 = 74.22
mW, 0.28 mW inside the goal, with up to 0.9 mW more from buf_2 leaves.
It assumes that each buffer keeps its branch's transition rate and that
the new wires load as release 1.3's.

9.3 Revision B against its aims
-------------------------------

The figures of revision B's final database come from its whole sign-off
(run R25b, run record R25, section 4), split with
``flow/lib/power_split.py`` (``make power-split POWER_RUN=R25
POWER_SIGNOFF=build/signoff/xtc_revb POWER_DEF=build/xtc_b/6_final.def``,
which generates ``doc/power_r25.rst``). The R22c column is the routed
layout before the routed repair (run record R22, section 5).

=========================================  =====  =====  ==============  =============
Figure (typical corner, mW)                R20    Aim    R22c (routed)   R25 (final)
=========================================  =====  =====  ==============  =============
power_mw                                   78.19  74.22  77.83           77.91
clock_power_mw                             11.79  8.22   9.85            9.91
tree leaves                                6.27   4.54   4.50            4.51
tree trunk and chain stages                5.24   3.40   5.08            5.12
clock gates                                0.28   0.28   0.28            0.28
buffers outside the tree                   6.24   5.84   6.68            6.72
other logic, inverters, hold, spare cells  14.01  14.01  14.85           14.84
flops and macros                           46.15  46.15  46.45           46.43
=========================================  =====  =====  ==============  =============

- The leaves met their aim: 793 buf_4 leaves, 560 of them the builder's
  buf_8 and buf_16 made buf_4 in place, drew 4.51 mW against 4.54.
- The trunk missed it: the builder kept 167 buf_16 and 72 buf_8 in the
  trunk (5.12 mW with the chain stages against 3.40). A tree of buf_4
  and buf_8 alone was 0.3 ns later (probe B of run record R22: latency
  2.23 to 2.34 ns against 1.91 to 1.99 with buf_16 in the trunk), and the
  tree is already 0.16 ns over its arrival bound at the slow corner.
- The root chain was not needed: the tree is later than release 1.3's,
  not earlier, so no latency was put back.
- Buffers and logic drew 1.31 mW more than release 1.3's: the global
  route's repair of the window's read trees resized 8,149 cells (5,722
  up), the routed repair's timing repairs sized 318 more (312 up) over
  its five rounds, and the power recovery after the routed repair took
  itself back each time (run records R22, section 4, and R25, section 1).

The split of run R25 follows.

.. include:: power_r25.rst
