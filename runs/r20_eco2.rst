.. ===========================================================================
.. r20_eco2.rst : release 1.3, step 2: ECO 2 in metal only on the spare base
.. ===========================================================================

==================================================================
R20: ECO 2 in metal and vias only on the spare base (release 1.3)
==================================================================

Run R20 carried out functional ECO 2 (a CTRL held through an active
frame; block specification, section 5.2; design review M-1 to M-4) on the spare
base of run R19 by metal and vias alone, and ran the whole sign-off of
``signoff/xtc_eco2.toml`` with ``--record`` and the own checks. ECO 2's
function, its bench and its mutants are the run record "ECO 2 function: a
CTRL held through an active frame".

1. Method
=========

============================  ================================================================
Step                          What it does
============================  ================================================================
``make eco2-src``             ``eco/eco1.patch`` and then ``eco/eco2.patch`` applied to a copy
                              of ``rtl/``, ``model/``, ``tb/`` and ``tests/``
``make eco2-synth``           the twice-patched RTL with release 1.1's synthesis script and
                              settings: 75,073 cells, 5,242 registers
``make eco2-plan``            ``flow/lib/eco_diff.py`` against release 1.2's final netlist
                              (the spare base less its spares): 4 new registers, 5 flops of
                              release 1.2 with new data inputs, 9 cones of 42 gates, cut only
                              at start nets whose signature has at least 64 ones and 64
                              zeros; ``flow/lib/eco_arrivals.tcl``: each cone input's
                              arrival and each output's required time on the spare base;
                              ``flow/lib/spare_map.py``: the cones synthesized onto the
                              spare types alone (nand2, nor2, inv, a21oi, o21ai, a22oi,
                              mux2, xor2, buf_8) for speed against those times, each gate
                              and register given the nearest free spare of its type, moves
                              and swaps among spares that shorten the nets' half-perimeter,
                              and a spare leaf buffer beside the driver of each net over
                              120 um where one is free within 60 um
``make eco2-place``           ``flow/xtc/eco2.tcl`` with ``flow/lib/eco_spare.tcl`` on the
                              spare base's final database: spare pins leave their tie nets
                              for the cones' nets; each spare flop gets its own group's
                              leaf buffer fed from the clock net above the nearest leaves,
                              the nearest scan-enable leaf with room, the plan's
                              synchronized reset, and a place in a different chain; every
                              cell compared with the start (none added, removed, moved or
                              resized); nets that lost a pin lose their wires, nets that
                              only gained pins keep theirs; incremental global route
``make eco2-route``           ``flow/lib/eco_route_metal.tcl``: detailed route, antenna
                              check; no diode insertion, no decap, no fill (design review
                              M-3); the cell count is compared before and after
``make eco2``                 ``flow/lib/eco_final.tcl``: DEF, netlist, GDS
============================  ================================================================

2. The change
=============

The following table gives the change's figures, from the stage reports
(``eco2_diff.rpt``, ``eco2_map.rpt``, ``6_1_eco2.rpt``), the own record
(``make eco2-record``: ``eco2_record.rpt``, ``eco2_layers.rpt``) and the
flow's extraction. ``runs/r20/`` holds excerpts: the mapping report
(``eco2_map.txt``, every spare used with its distance from the place the
plan gave), the layer comparison (``eco2_layers.txt``) and the new paths
(``eco2_paths.txt``).

=================================================  ======================================
Figure                                             Value
=================================================  ======================================
gates copied by the plan                           42 in 9 cones
gates after mapping onto spares                    64: 21 nand2, 14 nor2, 13 inv, 6
                                                   a21oi, 5 a22oi, 4 o21ai, 1 xor2
new registers on spare flops                       4: pending_count_q[0] on
                                                   spare_g040_flop0, pending_count_q[1]
                                                   on spare_g049_flop0, pending_q on
                                                   spare_g031_flop0, pending_value_q on
                                                   spare_g058_flop0
spare leaf buffers                                 4 for the new flops' clocks (each
                                                   its own group's), 8 on nets over
                                                   120 um
spare cells used                                   80 of 1,859; 1,779 left
flops of release 1.2 with a new data input         5: apply_ctrl_q, diffuse_q,
                                                   packet_active_q, packet_type_q[0],
                                                   packet_type_q[1]
cells added, removed, moved, resized               0, 0, 0, 0
nets added                                         80
nets that lost a pin (routed again whole)          68
nets that only gained pins (wires kept)            41
nets whose wiring changed (DEF compare)            185 (196 start nets by the record's
                                                   count, which includes the tie nets)
router violations, antenna violations              0, 0; no diode, no decap, no fill
masks changed                                      Metal1 to Metal5, TopMetal1, Via1 to
                                                   Via4, TopVia1
masks unchanged                                    TopMetal2, TopVia2 (empty in both);
                                                   every front-end layer and the contact
                                                   layer (own XOR)
scan chains                                        655, 655, 656, 656, 655, 655, 655,
                                                   655 (a new flop in each of chains 0
                                                   to 3)
=================================================  ======================================

The layers that the changed nets used before the change: all 185 used
Metal1 and Metal2, 183 Metal3, 115 Metal4, 104 Metal5 and 77 TopMetal1.
A net routed again whole changes every layer it used, so TopMetal1 and
Metal5 could not stay unchanged with this route; section 7 names the fix.

The new paths (``make eco2-paths``, ``checks/eco_paths.tcl``, the flow's
extraction of the routed stage; sign-off's own figures are in section 5):

.. include:: r20/eco2_paths.txt
   :literal:

Every new path meets setup by at least 0.92 ns at the slow corner and
hold by at least 0.33 ns at the fast corner. The spare flops' clocks
arrive within 0.105 ns of the registers' mean at the slow corner and
0.029 ns at the fast corner: each is fed by its own group's leaf buffer,
at most 11.4 um from the flop, from the clock net above the nearest
leaves.

3. Timing of the ECO, judged at the routed stage
================================================

The ECO's stages take about 3 minutes, so each change was judged on the
routed, extracted stage (its worst setup slack of the block, and the
worst path read in full). Every step below came from reading the worst
path of the step before.

======  ===========================================================  ==========
Step    Change and the reading that led to it                         Setup (ns)
======  ===========================================================  ==========
1       nearest free spare of each type, no buffer                   -1.422
2       moves and swaps that shorten the half-perimeter: the path    -1.680
        gained length where a 1x gate drove 450 um to diffuse_q
3       a spare leaf buffer on each net over 120 um: the 1x gate     -0.701
        had taken 1.13 ns into 0.106 pF
4       the cones synthesized against the spare base's arrival and   -0.280
        required times: the frame's end (6.2 ns) went through three
        gates
5       mapped for speed (``--goal speed --effort 3``)                -0.356
6       each input's wire to its farthest output counted into its    -0.244
        arrival (0.6 ps per um); outputs keep 0.2 ns
7       **R20a** (sign-off, section 4): ``equiv`` found diffuse_q
        and pending_q wrong; the plan was derived again with cuts
        at well-drawn signatures only (42 gates): the frame's end
        is no longer a cut, its cone is copied from registers        +0.071
8       each spare flop keeps its own group's leaf buffer for its    -0.573
        clock; a long-net buffer then stood 300 um from its driver
9       a long-net buffer only within 60 um of its driver            +0.072
======  ===========================================================  ==========

The figure is the block's worst setup slack at the slow corner with the
flow's extraction; from step 7 on it is a path that the ECO does not
touch (release 1.2's worst, +0.07 ns here and +0.196 ns in sign-off).
Hold stayed at +0.073 to +0.074 ns.

4. Trials before R20
====================

======  ======================================  ================================================
Trial   What ran                                What it showed, and the change
======  ======================================  ================================================
R20a    the plan of step 6 above, whole         27 checks passed, frozen (base_layers and the
        sign-off of ``signoff/xtc_eco2.toml``   layers kept) and goals among them, and slack
        at 00:09                                (diffuse_q +0.023 ns); gatesim failed 9 of 12
                                                final-netlist runs (every run with a held-CTRL
                                                scenario), equiv and rtl found the next
                                                states of diffuse_q and pending_q wrong.
                                                The own equivalence of the final netlist with
                                                its spare flops named as their registers was
                                                not proved either (a bad input that the own
                                                check fails). Cause: ``eco_diff.py`` had cut
                                                the cones at start nets whose random
                                                signature matched the target's on the 4,096
                                                patterns alone: a conjunction of ten or more
                                                literals is 1 on a handful of them. Fix:
                                                ``--min-ones 64`` (step 7). Not clean: at
                                                00:30, while R20a ran, a make call rebuilt
                                                the spare base (the coverage pass) and ECO 2
                                                in the build folder that R20a read; its
                                                later checks (routing, ir, lvs, drc, goals)
                                                read the rebuilt files. Its failures above
                                                came before that (gatesim at 00:28) or
                                                repeat on the rebuilt ECO (own equivalence
                                                at 00:41)
R20     section 5                               see section 5
======  ======================================  ================================================

5. Sign-off
===========

``signoff run signoff/xtc_eco2.toml --record -j 8 --out
build/signoff/xtc_eco2`` on the build of commit 08e67fb, cores 0 to 7,
from 01:26 UTC, 34 minutes: **SIGNOFF PASS xtc_eco2**, 30 checks passed;
rebuilt, levels and faults not applicable; record not compared
(``--record`` wrote the run's 16 figures into ``runs/signoff.csv``).
Excerpts are in ``runs/r20/``.

======================================  ===============================================
Check                                   R20
======================================  ===============================================
frozen (base_layers, ports, pins,       7 of 7: 0 changes each
pin_order, outline, layers TopMetal2
and TopVia2)
goals                                   cells_added 0 (at most 0), cells_moved 0 (at
                                        most 0); die 3,342,633 um2; 1.0 pixel per
                                        clock; 1,211 clocks
equiv, rtl                              6 of 6 each: 5,242 of 5,242 registers' next
                                        states, clocks and resets proved equal to ECO
                                        2's synthesis and to the twice-patched RTL; the
                                        spare flops paired without renaming
bench, gatesim, mutants, coverage       15 of 15, 24 of 24, 2 of 2, 3 of 3 on ECO 2's
                                        design file
slack                                   63 of 63: setup +0.195 ns, hold +0.080 ns
clocks                                  15 of 15; port skew in capture and shift 0.248
                                        ns at the slow corner (at most 0.6), 619 port
                                        registers, none over
antenna, routing, drc, lvs              1 of 1, 6 of 6, 3 of 3, 11 of 11
electrical, corners, sdc, constrained   28 of 28, 15 of 15, 29 of 29, 26 of 26
ir, power                               0.139% VDD, 0.209% VSS; 78.19 mW
======================================  ===============================================

Setup and hold per mode and corner against the spare base (R19); no
figure moved by more than 0.014 ns:

.. include:: r20/slack_modes_corners.txt
   :literal:

6. Own checks
=============

Run on the same build, cores 8 to 14.

================================================  ==================================================
Command                                           Result
================================================  ==================================================
``make eco2-checks``                              targets pass (5,242 of 5,242 scan flops in the
                                                  chains, 105 spare flops set apart); clock report
                                                  pass; hold share pass; no TopMetal2 shape;
                                                  eqcheck of the synthesized netlist EQUIVALENT;
                                                  eqcheck of the final netlist, its four used
                                                  spare flops named as their registers
                                                  (``checks/rename_spares.py``), EQUIVALENT; scan
                                                  flush 8 of 8 chains; four-state reset of the
                                                  twice-patched RTL and its synthesis pass
``make eco2-record``, ``eco2-record-bad``         0 cells added, moved, resized or removed; masks
                                                  as section 2; a copy with one cell moved by a
                                                  site fails
``make eco2-gds-xor``, ``eco2-gds-xor-bad``       10 layers compared (every layer but the metals
                                                  and vias, Activ, GatPoly and Cont among them):
                                                  equal; a copy with one 1 um square on Activ
                                                  fails
``make spare-check-targets-bad``,                 on ECO 2's database: a spare flop renamed and one
``spare-scan-flush-bad``                          clocked from a leaf each fail both checks
``make eco2-check-via-em``                        0 vias over their limit; 22 stacks over by the
                                                  area reading, as in release 1.2; the two bad
                                                  inputs fail
``make eco2-views``, ``eco2-check-views``,        views pass (every port within 1% of the flow's
``eco2-check-views-bad``                          timing at each corner); four bad copies fail; the
                                                  LEF equals release 1.2's byte for byte
``make eco2-bench``                               in the CI rehearsal of commit a173179:
                                                  sign-off's lock, design, bench (15 of 15),
                                                  coverage and mutants on
                                                  ``signoff/xtc_eco2.toml`` pass; the own runs
                                                  with the bound checkers pass (12 of 12); every
                                                  broken copy fails its check
================================================  ==================================================

7. Weaknesses and the next fixes
================================

- Masks: eleven masks change, Metal5 and TopMetal1 among them, because a
  net that lost a pin is routed again whole. The fix is the one that the
  sign-off command's notes give for holding masks: in a scratch session
  from the DEF make each held net special with its shapes, route only the
  changed connections on Metal1 to Metal4, and splice their wiring into
  the patched DEF. Not tried.
- The derivation's signatures stay a random simulation; the cut rule
  (64 ones and zeros) made this plan right, as both equivalence checks
  prove, but does not make every plan right. The equivalence checks are
  the proof.
- The mapping's placement is a heuristic on half-perimeters; 15 nets of
  120 to 377 um are driven by 1x gates where no free buffer stood within
  60 um. Timing met with at least 0.92 ns to spare.
- The own equivalence of ECO 2's final netlist needs its spare flops
  renamed to their registers' names; sign-off's equivalence pairs them
  without it.
- The frozen check's ``layers`` can only list TopMetal2 and TopVia2,
  which carry nothing.
