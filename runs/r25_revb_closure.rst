.. ===========================================================================
.. r25_revb_closure.rst : run record R25, revision B's routed repair,
..                        final database and sign-off (release 2.0)
.. ===========================================================================

=====================================================
Run R25: revision B's routed repair and sign-off
=====================================================

Run R22 left revision B routed but not repaired: the routed repair's
first round met +0.050 ns of setup on its extraction, and the new routes
of its changed nets read -0.682 ns (run record R22, section 6). R25 takes
the routed repair to its end, builds the final database and GDS, and
signs revision B off with ``signoff/xtc_b.toml``. All runs used the
development build cache on 2026-12-27 from 10:20 UTC. Layout runs used 8
threads on cores 0 to 7; probes used 4 threads on cores 8 to 11.

1. Rounds of the routed repair
==============================

Each round reads the last round's database and extraction, repairs on
it, routes the changed nets again and extracts (``flow/xtc_b/eco.tcl``).
Round 1 is the one that run R22c ran; rounds 2 to 4 ran by hand from its
database with the committed script (6688cfa), to judge whether the
rounds converge, and round 5 with that of 6973905 (section 2). Slacks
are the flow's, on its own extraction with sign-off's capacitance scale,
slow corner, func mode.

=====  ============  ==================================  =========  ===============  ===============  ========
Round  WNS at start  Changes                             Nets       Route            WNS after         Hold
                                                         routed                      route (TNS)       after
=====  ============  ==================================  =========  ===============  ===============  ========
1      -0.608        282 cells resized (279 up, 3        880        2,856 to 0       -0.682 (-6.016)   +0.040
                     down), 3 buffers; power recovery               violations in
                     (2,825 down) taken back                        34.7 min
2      -0.682        19 resized, 3 buffers, 5 resized    58         413 to 0 in      -0.170 (-0.286)   +0.040
                     by the limits repair                           29.0 min
3      -0.170        15 resized                          43         62 to 0 in 6 s   -0.016 (-0.016)   +0.041
4      -0.016        2 resized                           5          5 to 0 in 7 s    +0.052 (0)        +0.041
5      +0.052        1 buffer before a memory pin        2          0 in 4 s         +0.052 (0)        +0.041
                     (section 2)
=====  ============  ==================================  =========  ===============  ===============  ========

The rounds converge: each routes fewer nets, and the slack lost to the
new routes falls from 0.73 ns (round 1: +0.050 planned, -0.682 routed)
to 0.22 ns (round 2) and 0.07 ns (round 3). The first round's route is
the long one: its 880 nets include long crossbar nets of the window
register file (``u_winrf``, 6 to 7 pins over up to 2.4 mm). The
incremental global route that rerouted them left an overflow of 619
tracks, and the detailed route's last violations lay on Metal5 over the
macros, where only Metal5 and TopMetal1 are free. Some of those nets came
back far longer: ``net9543`` went from 751 to 2,343 um, and the
worst path of round 1 ran through it (slew 1.62 ns at a buf_2).

Release 1.1 and the ECOs run three rounds. Revision B runs up to five
(``ECO_ROUNDS`` exported for the ``revb`` and ``revb-eco`` targets in the
top Makefile, which is no input of any stage key; flow/revb.mk is an
input of revision B's floorplan and placement).

2. The memory pin over its slew limit
=====================================

The whole sign-off of round 4's database (section 4, probe P1) failed
one check, electrical: the slew at ``u_mac.u_coef2.u_mem/A_REN`` read
1.355 ns at the slow corner against the memory's limit of 0.595 ns
(1.169 and 1.014 ns at typical and fast, against 0.476 and 0.380 ns).

- The net joins the A_REN pins of ``u_mac.g_high_store.u_coef5`` and
  ``u_mac.u_coef2``, 281 um apart on the memories' pin edges.
- In the routed layout its driver was a buf_16 and its route 1,056 um.
- Round 1 routed it again, though none of its cells changed: the
  incremental global route moves nets around its congestion, and 2,040
  nets changed length in round 1 where 880 had lost their wires. The new
  route went round the macros: 2,122 um.
- Round 2's limits repair sized that buf_16 down to buf_1 and put a buf_8
  and a buf_16 after it, but the last buf_16 still drove 2,130 um of
  wire. The limits repair reported it in rounds 2 to 4 (RSZ-9430: the slew
  limit is not met at load_slew34280/X), and the round's verdict did not
  count slew.

Two fixes went into ``flow/xtc_b/eco.tcl`` (commits 6973905 and 560d06d):

- A round is met only when setup, hold, slew and capacitance are all met
  on its extraction; the verdict line counts slew and capacitance misses.
- A round that starts with setup and hold met puts a buf_4 beside each
  load pin over its slew limit (``insert_buffer -load_pins``), so that the
  long route ends at a cell's input (limit 2.5 ns) and the memory pin has
  a short route of its own. Earlier rounds leave such pins to the timing
  repair, whose changes move those nets again; rounds 1 to 4 are
  unchanged by this.

A probe that routed the same net again with a length limit of 700 um
(``set_net_routing -max_length``) did not close: the detailed route left
one violation after 34 passes (15 minutes), so no length limit is set.

Round 5, by hand on round 4's database: one buf_4 put in, moved
28.9 um out of the memory's halo by the legalizer, 2 nets routed with 0
violations; 0 slew and 0 capacitance misses on the extraction; setup
+0.052 ns, hold +0.041 ns.

3. Rebuild by make
==================

``make revb THREADS=8 ROUTE_THREADS=7 CPUS=0-7`` at commit 560d06d ran
the routed repair's five rounds from the routed database and then the
final stage, from 12:37 to 13:42 UTC (round 1: 32 minutes, round 2: 29,
rounds 3 to 5 and the final stage: 4). The floorplan, placement, tree,
global and detailed route stages were up to date (R22c's; the CI
rehearsal R23 rebuilt its tree and global route equal to them). Each round's slacks equal the hand runs' of section
1; the slew and capacitance counts are the make run's, since the hand
runs' script did not count them:

=====  =======  =====  ===========  ==================
Round  Setup    Hold   Slew misses  Capacitance misses
=====  =======  =====  ===========  ==================
1      -0.682   0.040  2            0
2      -0.170   0.040  1            0
3      -0.016   0.041  1            0
4      +0.052   0.041  1            0
5      +0.052   0.041  0            0
=====  =======  =====  ===========  ==================

The routed repair's DEF and the final DEF, netlist and GDS equal the hand runs'
byte for byte (``cmp``), so the sign-off probes of section 4 and the
extra DRC run of section 6, made on those copies, read the same layout.
The final GDS's SHA-256 begins a8f74fa61579dd58, the final DEF's
81cb3a778ed9e01a.

4. Sign-off
===========

Run R25b: ``signoff run signoff/xtc_b.toml -j 8 --record --out
build/signoff/xtc_revb`` on the final database of section 3, pinned to
cores 0 to 10, from 13:42 UTC (commit 560d06d, with the pending rows of
this record). Verdict: SIGNOFF OPEN, 28 checks passed, the goals check
open (3 of its 10 items fail, each on ``signoff/pending``); frozen,
rebuilt, levels and faults not applicable; record wrote its 16 figures
to ``runs/signoff.csv``. The summary and the worst setup and hold paths
are in ``runs/r25/``.

=====================================  ==================  ==================  ====================
Figure                                 Release 1.3 (R20)   Revision B (R25b)   Limit or goal
=====================================  ==================  ==================  ====================
setup slack, func, slow                +0.195              +0.130              at least 0
setup slack, func, typical / fast      --                  +0.912 / +1.296     at least 0
setup slack, capture and shift, slow   --                  +5.685              at least 0
hold slack, func, fast                 +0.080              +0.065              at least 0
hold slack, func, slow / typical       --                  +0.286 / +0.150     at least 0
electrical (slew, capacitance,         pass                28 of 28            the libraries'
fanout)                                                                        limits
static IR drop                         0.209% VSS          0.194% (2.33 mV)    at most 3%
DRC, LVS, antennas                     pass                pass, 0 markers     none
power_mw (typical, bench workload)     78.191              77.910              goal: at most 74.5
clock_power_mw                         11.791              9.910               --
clock arrival, func, slow              1.752               2.004               goal: 1.648 to 1.848
clock arrival, func, typical           1.137               1.277               goal: 1.034 to 1.234
clock arrival, func, fast              0.781               0.859               goal: 0.679 to 0.879
clock skew (sign-off's figure)         0.334               0.608               --
clock slew at registers, typical       77.4 ps             148.0 ps            at most 150 ps
port skew                              --                  0.443 ns            at most 0.6 ns
cell area                              1,118,200 um2       1,122,049 um2       --
wire length                            --                  7,816,464 um        --
=====================================  ==================  ==================  ====================

The worst setup path (func, slow) runs from the read port of
``u_mac.g_high_store.u_coef5`` to a high-coefficient register of lane 1,
the memory's read path as in release 1.3. The worst hold path (func,
fast) ends at a data pin of ``u_mac.u_coef3``.

Two probe runs read round 4's and round 5's databases before ``make``
rebuilt them (copies of ``signoff/xtc_b.toml`` naming
``build/xtc_b_r4`` and ``build/xtc_b_r5``, uncommitted, -j 4 on cores 8
to 11). P1 on round 4 failed electrical (section 2) besides the goals; P2
on round 5 failed only the goals and record (a probe has no record row),
with the figures of R25b. A third probe (``--only clocks,power,goals``)
showed that a pending row of a bounded goal must name the item with its
bound, as in ``clock_arrival_clk_func_slow_1p08V_125C_ns/max``; the rows
of run R22 lacked it and would not have covered those items.

5. Own checks
=============

The own checks ran on the final database that ``make revb`` built
(``build/xtc_b/6_final``), with 2 threads on cores 11 and 14, beside the
sign-off run; the via-current check ran after it, on its IR tables:

=========================================  ==============================================================
Check                                      Result
=========================================  ==============================================================
targets (``make revb-check-targets``)      pass: die 2,238.72 x 1,493.10 um, starting utilization
                                           55.93%, placed 62.59%, macros and halos as release 1.3,
                                           0 cells in the keep-outs, pins on their edges, 8 chains
                                           (655 to 656 flops), 5,242 of 5,242 scan flops in them,
                                           136 spare flops outside them, Metal2 to TopMetal1
clock report with the macro clock advance  pass: window columns against the rest -0.013 ns slow
(``make revb-check-clock``)                (limit 0.100); every macro's advance inside its window
hold share (``make revb-check-hold``)      pass: 1.475% (1,474 hold cells, 16,551.0 um2), under 2%
TopMetal2 (``make revb-check-tm2``)        pass: no shape on TopMetal2
equivalence, final netlist with the        EQUIV PASS (37 s)
twice-patched RTL (``revb-equiv-layout``)
scan flush with the spare rule             SCAN FLUSH PASS: 8 of 8 chains, 136 spare flops with tied
(``make revb-scan-flush``)                 clocks outside them
spare rule's bad copies                    a renamed spare flop and a clocked one fail the targets check
(``spare-check-targets-bad``,              and the scan flush, as they must
``spare-scan-flush-bad``)
via current (``make revb-check-via-em``)   pass on R25b's IR tables: 0 vias over their limit by the
                                           per-cut reading; 44 (11 stacks of 4) over by the area
                                           reading, which the check prints for information; currents
                                           x100 and a short line fail
spare record (``make revb-spare-record``)  136 groups, 2,584 cells; median 51.6 um, 99th percentile
                                           105.7 um, worst 139.2 um from a logic cell to its nearest
                                           group, 1.90% over 100 um
views and their check                      views check: pass at three corners (87 pins; port windows
(``make revb-views``,                      within 1% of the layout's timing); four bad copies fail
``revb-check-views``, ``-bad``)
LEF against release 1.3's                  PASS: 0 failing differences, 84 notes; five faulty copies
(``make revb-lef-compare``, ``-bad``)      read as expected
Liberty windows against release 1.3's      1,408 figures a corner; 1,048, 1,020 and 984 over the
(``make revb-lib-windows``, ``-bad``)      tolerance at slow, typical and fast; the clock's insertion
                                           0.19 to 0.45 ns later at slow; four faulty copies fail
=========================================  ==============================================================

The four-state reset check reads the synthesized netlist, which is ECO
2's (``build/xtc_eco2/synth.v``), so ``make eco2-reset-x`` of release 1.3
is revision B's too; it did not run again here.

6. The kit's extra DRC rules
============================

Run R25c: sign-off's drc check with the kit's extra rules
(``make revb-extra-drc`` with ``EXTRA_DRC_CONFIG`` naming a copy of
``signoff/xtc_b_extra.toml`` whose files are round 5's hand-run copy,
``build/xtc_b_r5``, equal byte for byte to the final GDS and DEF), on
cores 12 and 13 from 12:14 UTC (the layout inputs of commit 6973905;
later commits changed comments only).

- Verdict of the drc check: pass, 0 markers of 862 rules (272 of them
  the extra deck's), in 9,653 s (2 h 41 min), 7.9 GB at most.
- ``checks/extra_drc_summary.py``: 0 markers, none unclassified
  (``runs/r25/xtc_b_extra_drc_summary.txt``, generated).
- Sign-off's notes: the kit's memories are black boxes, not checked
  inside, and density was not checked. Release 1.3's run R24 had the
  same notes.

7. Goals
========

Three goals of ``signoff/xtc_b.toml`` miss on the final database. Each
had three or more attempts that rest on a reading of the tree, the paths
or the power table (run record R22, sections 3 to 5, and this run):

======================  ===========  ==================  ====================================================
Goal                    Bound        R25                 Attempts and what limits it
======================  ===========  ==================  ====================================================
power_mw                at most      77.910 mW           leaves of buf_4 forced in the builder (R22a, R22b:
                        74.5                             trees 0.1 to 0.4 ns later, not kept); leaves made
                                                         buf_4 after the build (R22c: the tree 1.9 mW less,
                                                         kept); a trunk of buf_4 and buf_8 (probe B: 0.3 ns
                                                         later, not kept); power recovery after the routed
                                                         repair at margins of 0.150, 0.040, 0.020, 0 and
                                                         -0.010 ns (each taken back by the tool). What
                                                         limits it: the trunk's buf_16 stages, which the
                                                         arrival bound needs, and about 1.3 mW more in
                                                         buffers and logic than release 1.3's
clock arrival, func,    at most      2.004 ns            leaves of buf_4 forced (later); copies of the clock
slow                    1.848 ns                         gates near their registers (probes W, Y, Z: met
                                                         the bound at the tree stage, for about 2 mW); a
                                                         root chain (not put in: the tree is later than
                                                         release 1.3's, not earlier). What limits it: the
                                                         builder's branches behind clock gates whose
                                                         registers spread over the block
clock arrival, func,    at most      1.277 ns            the same attempts; the same cause
typical                 1.234 ns
======================  ===========  ==================  ====================================================

The two goals pull against each other: the arrival wants a faster
trunk or copies of the gates, and each costs power that the power goal
does not have. The fast corner's arrival, 0.859 ns, is within its bound
(0.679 to 0.879 ns). The three goals stay open after the attempts
above. R25's figures are the best of each, and no further attempt is
made: each would need the tree built again, and what limits one goal
limits the other.

8. What stays open
==================

- The three goals above, in ``signoff/pending`` with R25's figures. With
  them open, ``signoff run signoff/xtc_b.toml --release`` cannot pass, and
  release 2.0 is not signed off.
- Spare groups: the 99th percentile and worst distance miss the 100 um of
  design review R-2 (section 5).
- The one-command ``make signoff`` of all five configurations from a
  fresh clone ran later as run R27: revision B's final files came out
  equal to this run's, and its sign-off read the same figures, SIGNOFF
  OPEN on the three goals alone.
- Density was not checked by the extra DRC run (sign-off's note), as in
  release 1.3's run R24.
