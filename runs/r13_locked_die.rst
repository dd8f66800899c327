.. ===========================================================================
.. r13_locked_die.rst : fifth 56% attempt, the fallback arrangement on the
..                      locked die
.. ===========================================================================

====================================================================
R13: the fallback arrangement on the locked die
====================================================================

The fifth attempt at the 56% outline keeps the fallback arrangement of run
R8, the frozen RTL of commit 3fec38d and R8's data flow, and puts them on
the locked die. The channels between the edge rows' macros, which carry no
cells, shrink from 40 um to 15.28 um, and the core shrinks to the 56%
outline: 2,196.00 x 1,443.96 um, die 2,236.32 x 1,489.32 um (3.331 mm2),
starting utilization 56.31% (floorplan document, sections 7.1 and 7.2).
The runs R13a to R13h were judged at placement and global route with 8
threads (R13a with 5). Each started from the synthesized netlist of R8,
whose content key matched.

1. What each run changed
========================

=====  ==========================================================================
Run    Change from the run before
=====  ==========================================================================
R13a   R8's flow and global-route settings; the edge rows' channels at 17.9 um
       on a 2,201.28 um core rounded up (die 3.355 mm2, 55.41%): the first cut
R13b   the plan's outline (section 7.1); shared tie cells (``ties.tcl``); hold
       cells moved to their sinks (``hold_sinks.tcl``); global route at a 5%
       derate on every layer, 200 rounds, and the route gate on its overflow
R13c   R13b with the front end, the line buffer's interface and both slots'
       control fenced in the west channel
R13d   R13b without the fence, and TopMetal1 not derated (its two tracks to
       a gcell round any derate down to one)
R13e   R13d with the via stacks from the Metal1 rails to the TopMetal1 straps
       cut to two cuts across and least-width Metal2 to Metal4
R13f   R13e with the line buffer's stack 1.76 um east, its east edge on the
       7.2 um gcell grid
R13g   R13e with the west channel 253.24 um tall, sized from the nets that
       crossed its mouth in R13d
R13h   R13e with the fence of R13c
R13i   R13h with the fence ended after placement (``dissolve_fences``)
R13j   R13i with the line buffer's stack east edge on the gcell grid, as in R13f
R13k   R13j with the route gate's derates given to the routability-driven
       placer
=====  ==========================================================================

2. Results at global route
==========================

Overflow is the count of gcell edges over the derated capacity, before and
after the repair on global routes (``5_1_congestion.rpt``); every such edge
had free tracks in every run. Slack is the flow's worst setup slack in func
mode at the slow corner, and hold at the fast corner, after repair. The
route gate asks for no overflow and setup above -0.617 ns (10% of the
period).

=====  ===============  ================  ==========  ============  ====================================
Run    Overflow         Setup (ns)        Hold (ns)   Mouth nets    Cause read from the maps and paths
=====  ===============  ================  ==========  ============  ====================================
R13a   42,753 tracks    -2.774 / -0.411   -0.049      --            flow's settings: Metal2 and Metal3
       (flow's derate)                                              held back by 65% and 50%; at a 5%
                                                                    derate the same placement had 676
                                                                    edges over after 200 rounds
R13b   794 / 663        -1.795 / -1.154   +0.030      --            TopMetal1 over the line buffer
                                                                    (capacity 1 a gcell), the west
                                                                    channel's mouth; hold repair at
                                                                    global route added 1,796 cells
R13c   629 / 580        -6.645 / -6.776   -4.260      --            fenced channel: the clock behind
                                                                    the line buffer's clock gate
                                                                    reached the channel 2.1 ns late at
                                                                    the fast corner
R13d   78 / 76          -1.657 / -0.248   +0.030      819           Metal4 and Metal2 under the
                                                                    TopMetal1 straps beside the stack
R13e   10 / 6           -2.362 / -0.025   +0.085      838           six gcells that the stack's east
                                                                    edge cuts
R13f   92 / 98          -1.637 / -0.616   +0.058      901           the channel's mouth (77 edges)
R13g   386 / 387        -1.301 / -0.783   +0.075      1,112         the mouth: its demand grew with its
                                                                    height
R13h   10 / 5            -1.194 / -0.899   -0.599      401           the fenced channel got no clock
                                                                    buffer: the tree fed it from the
                                                                    bands across the line buffer, and
                                                                    its clock came 1.1 ns late
R13i   7 / 5            -2.126 / +0.024   +0.082      282           three gcells that the stack's east
                                                                    edge cuts; two in the lane B band
R13j   8 / 8            -1.056 / -0.151   -0.004      264           eight horizontal edges in the lane
                                                                    B band and east of c1 and c4
R13k   pending
=====  ===============  ================  ==========  ============  ====================================
