.. ===========================================================================
.. r06_floorplan_56.rst : the 56% outline, judged at global route
.. ===========================================================================

====================================================
R5 and R6: the 56% outline, judged at global route
====================================================

Run R4's fallback arrangement needed a core 2,245 um wide, so it left
utilization at 51.7% on a 3.491 mm2 die. The locked limits hold the die to
3,350,000 um2, which is the 56% outline. These runs built arrangements for
that outline and judged each at placement and global route. All ran from
synthesis of the frozen netlist (75,132 cells) with 10 threads, except
those marked as probes (5 threads, or one stage run by hand on a saved
database; none of their files is committed).

1. Attempts
===========

The following table lists each attempt. Overflow is in tracks over the
global router's derated capacity. "Short" counts gcell edges without free
tracks. The mouth is the west channel's east edge, the channel's only exit.

=====  ==================================  ===========  ========  =====  ===================  ====================================
Try    Arrangement                         Metal2/3     Overflow  Short  Mouth nets / tracks  Result and cause
                                           derating
=====  ==================================  ===========  ========  =====  ===================  ====================================
R5a    compact: RS0, RS1 one channel       0.65 / 0.50  61,278    259    1,546 / 1,005        failed: centre and the corner
       inside the edge rows                                                                   pockets above RS0 and under RS1
R5b    probe: east column C2, RS0,         0.65 / 0.50  92,347    5,398  --                   failed: the column and the line
       channel, RS1, C5                                                                       buffer leave a 792 um tall neck
                                                                                              for all north-south wires
R5c    probe: R5b's placement              0.50 / 0.35  57,422    5,104  --                   failed
R5d    R5a                                 0.50 / 0.35  32,957    190    1,546 / 1,097        failed
R5e    R5a                                 0.05 / 0.05  6,143     115    1,546 / 1,378        failed: pockets (194% demand) and
                                                                                              the mouth
R5f    probe: R5a with the pockets         0.05 / 0.05  --        1,032  1,818 / 1,378        worse: 43% of the die over 100%
       blocked
R5g    RS0 over C2, RS1 under C5 across    0.05 / 0.05  2,285     0      1,733 / 1,527        failed on the mouth alone
       113 um gaps; west channel sized
       from the front end's fan-in
R5h    probe: R5g, west channel sized      0.05 / 0.05  10,030    --     1,611 / 1,378        worse
       from registers
R5i    R5g, channel held to 56% by a       0.05 / 0.05  23,214    --     1,779 / 1,527        worse: demand up 18%, the logic
       partial blockage                                                                       pushed out still talks through
                                                                                              the mouth
R5j    probe: R5g's database, 200          0.05 / 0.05  2,136     0      --                   passed global route; detailed
       rounds of global routing                                                               route 62,838, 90,743, 60,817,
                                                                                              39,111 violations in its first
                                                                                              four passes
=====  ==================================  ===========  ========  =====  ===================  ====================================

2. Findings
===========

- The derating of Metal2 and Metal3 (0.65 and 0.50) was set for a slow
  detailed router. This router took 18.5 s on R4. The flow now derates
  every layer by 5%, as the kit's flow platform does.
- The corner pockets cost most: logic placed there leaves through a 42 um
  slot or over a macro on TopMetal1. R5g removed them.
- The west channel's mouth carries the line buffer's data, the packet
  decoder's configuration (231 tap-map bits) and the coefficient write
  bus. Every change of the channel's size or density moved its demand
  with its capacity. It stays the tightest edge.
- The window register file (531,287 um2 by fan-in) needs 948,727 um2 of
  rows at 56%; the centre has 531,101. Its read trees spread over the lane
  bands whatever the arrangement.
