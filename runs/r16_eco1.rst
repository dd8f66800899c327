.. ===========================================================================
.. r16_eco1.rst : ECO 1 (diffusion enable) on release 1.1's routed database
.. ===========================================================================

==============================================================
R16, R17: ECO 1 on release 1.1's routed database
==============================================================

Runs R16 and R17 carried out ECO 1, the diffusion enable of release 1.2,
on release 1.1's final database (run R15's layout), and judged it with
the whole sign-off of its own configuration (``signoff/xtc_eco1.toml``).
R16 failed on the clock tree's port skew; R17, after two fixes named from
R16's reports, passed. This record gives the cause, the method, the
change, the figures before and after, and what was not run.

1. Cause and function
=====================

Panel calibration measures leakage on static patterns, where the diffused
residue of clamped subpixels spreads into the measured pixels. ECO 1 lets
the upstream turn diffusion off between frames: packet type 5, CTRL, one
payload word whose bit 0 is ``diffuse`` (block specification, sections
3 and 5.2). With ``diffuse`` at 0 the
residues are still formed and stored, and their uses are cleared, so that
``out = clamp(v, 0, 1023)``.

The RTL change is in ``eco/eco1.patch`` with the model, bench and case
changes; make applies it to a copy in ``build/xtc_eco1/src``. Release
1.1's ``rtl/``, ``tb/``, ``tests/cases/``, layout scripts and constraints
are unchanged. The RTL adds three registers: ``u_pktdec.apply_ctrl_q``
and ``u_pktdec.diffuse_q`` (reset to 1, on the free-running clock with a
load enable), and ``u_cdiff.s5_clear_left``, the left term's clear select
``(s4_valid & s4_sol) | ~diffuse``, a register of its own because
``s5_sol`` also marks the output's first pixel. The above terms' clear is
the existing top-line flag ``u_mac.s4_flags[2]``, whose input becomes
``s3_flags[2] | ~diffuse``. No gate enters the single-cycle residue loop
(design review E-2).

2. Method
=========

========================  ==============================================  ===========================
Stage (make target)       What it does                                    Script
========================  ==============================================  ===========================
``eco1-src``              the patch applied to a copy of rtl/, model/,    flow/eco1.mk
                          tb/ and tests/
``eco1-synth``            synthesis of the patched RTL with release       tools/synth.tcl
                          1.1's script: the ECO's ``files.synth``
``eco1-plan``             the change, derived from that synthesis         flow/lib/eco_diff.py,
                          against release 1.1's final netlist             eco_netlist.py
``6_1_eco1``              the plan carried out on release 1.1's           flow/xtc/eco1.tcl,
                          ``6_final.odb``: cells into free sites, pins    flow/lib/eco_patch.tcl
                          moved, clock and scan-enable leaves, scan
                          chains, incremental global route
``6_2_eco1_route``        detailed route of the changed nets, antenna     flow/lib/eco_route.tcl
                          check, fill, extraction
``6_3_eco1_repair``       repair at the slow and fast corners with        flow/lib/eco_repair.tcl
                          every cell and net of release 1.1 dont_touch
``eco1`` (6_final)        fill check, final DEF, netlist and GDS          flow/lib/eco_final.tcl
========================  ==============================================  ===========================

The derivation (``eco_diff.py``) simulates both netlists on 4,096 random
patterns, with each register output and port drawn from a hash of its
name, so that a net of either netlist that computes the same function of
the registers and ports gets the same signature. scan_en is held at 0, as
the equivalence checks hold it; test_mode stays free. It finds:

- the registers that the synthesis adds (3) and lacks (0);
- copies: a new register whose next state, with the new registers at
  their reset values, equals an existing register's. ``s5_clear_left``
  is a copy of ``s5_sol``. Each load of ``s5_sol`` and of its buffered
  copies moves to ``s5_clear_left`` where everything that it reaches in
  release 1.1 is reached from ``s5_clear_left`` alone in the synthesis;
  a load behind one of ``s5_sol``'s buffers gets a copy of that buffer
  at its place. Three loads moved, one behind a copied ``sg13g2_buf_8``;
- cones: every register whose next state still differs gets the
  synthesis's logic cone of its input, cut wherever a net of release 1.1
  computes the same function. Of equal nets it takes the one with the
  fewest buffers from its source, and one with fewer than 8 loads;
- a check: release 1.1's netlist with the plan applied is simulated
  again, and every register's next state, reset and every output equal
  the synthesis's. The proof is the equivalence checks (section 6).

The plan's estimate is 35 cells: 3 registers, 31 gates from the
synthesis and 1 buffer copied beside the moved loads. Ten cells of
release 1.1's replaced cones drive nothing any more; they stay in place,
since no cell of release 1.1 may move or go.

Cones copied (the derivation's report, ``eco1_diff.rpt``; cones share
gates):

=======================================  =====  ==========================================
Register                                 Gates  Why
=======================================  =====  ==========================================
u_cdiff.s5_clear_left (new)              1      (s4_valid & s4_sol) | ~diffuse
u_pktdec.apply_ctrl_q (new)              7      last payload word of a CTRL packet
u_pktdec.diffuse_q (new)                 2      load enable on the staged word's bit 0
u_mac.s4_flags[2]                        1      s3_flags[2] | ~diffuse
u_pktdec.packet_active_q                 21     type 5 opens a packet; CTRL ends after one word
u_pktdec.packet_type_q[0]                12     type 5 gives packet type 3
u_pktdec.packet_type_q[1]                11     type 5 gives packet type 3
=======================================  =====  ==========================================

3. The change
=============

What the ECO changed, from release 1.1's final DEF and R17's (``make
eco1-record``, ``flow/lib/eco_record.py``; it fails on a copy of the DEF
with one start cell moved by a site, ``make eco1-record-bad``):

================================  ======  ===================================================
Item                              Count   Detail
================================  ======  ===================================================
cells of release 1.1, fill aside  83,362  every one kept in place: 0 moved, resized, removed
cells added                       42      35 of the plan, 3 clock leaf buffers, 2 antenna
                                          diodes (router), 2 buffers (repair)
fill cells removed                137     where the ECO's cells and diodes went
fill cells added                  113     in the gaps that remained
nets added                        40
nets of release 1.1 routed anew   230     by the flow's DEF comparison; sign-off's frozen
                                          check counts NETS_REROUTED (section 5)
pins moved                        10      3 loop clear selects, 4 register inputs, 3 scan
                                          inputs of the chains' followers
================================  ======  ===================================================

New sinks of the clock tree and the scan-enable tree (the ECO stage's
report, ``6_1_eco1.rpt``):

=============================  ======================================  =======================  ===============
Flop                           Clock                                   Scan enable              Scan chain
=============================  ======================================  =======================  ===============
u_cdiff.s5_clear_left          own leaf ``eco1_clock_leaf_0``          net28811 (50 um)         6, now 655
                               (sg13g2_buf_8) beside it
u_pktdec.apply_ctrl_q          own leaf ``eco1_clock_leaf_2``          net22938 (51 um)         3, now 655
                               (sg13g2_buf_8) beside it
u_pktdec.diffuse_q             own leaf ``eco1_clock_leaf_4``          net28780 (35 um)         4, now 655
                               (sg13g2_buf_4) beside it
=============================  ======================================  =======================  ===============

Each leaf buffer is driven by the net above the nearest leaves that had
room (fewer than 8 loads), with the nearest leaf buffer's size. Chain
lengths after the ECO: 654, 654 and six of 655 (spread 1).

4. The residue loop (design review E-2)
=======================================

No gate entered the loop. Its worst setup slack from the clear select into
``left_half_q``, at the slow corner:

==================================  ==========================  =========================
Reading                             Release 1.1 (from s5_sol)   ECO (from s5_clear_left)
==================================  ==========================  =========================
placed ECO, global-route estimates  +0.580 ns                   +0.483 ns
(6_1_eco1.rpt, one session)
routed, flow extraction             +1.226 ns                   +1.138 ns
(``make eco1-loop``)
sign-off (each run's sta.tsv, the   +1.338 ns (R15,             +1.405 ns (R17,
endpoint's worst path)              left_half_q[15])            left_half_q[9])
==================================  ==========================  =========================

The loop keeps its slack within 0.1 ns either way. The flow's readings
move with the new flop's clock arrival: its own leaf buffer sits one level
below the net that feeds the neighbouring leaves, and ``s5_sol``'s leaf
came after two delay buffers of the tree.

5. Sign-off runs
================

R16 ran the whole sign-off of the ECO at commit a6b6662, on 8 cores
(``signoff run signoff/xtc_eco1.toml -j 8``). It failed two checks:

- clocks, port skew in capture and shift modes at the slow corner:
  0.758 ns against 0.6 ns, ``u_pktdec.apply_ctrl_q`` clocked at 0.991 ns
  against a mean of 1.749 ns. The ECO had hung the new flops on the
  nearest leaf with room, and that leaf drove a clock gate, which the tree
  clocks early.
- record: ``runs/signoff.csv`` had no row for xtc_eco1.

Two fixes followed, each judged by a partial run (``--only
clocks,slack,electrical,frozen``):

==========================================  ===============================================
Fix                                         Before, after
==========================================  ===============================================
leaves that drive scan flops only           port skew 0.758 ns -> pass; but the nearest
                                            such leaves with room lay 438 and 486 um away,
                                            and diffuse_q's clock slew was 157.1 ps at the
                                            typical corner against 150 ps
own leaf buffer beside the flop, where no   clock slew and port skew pass; clocks 15 of 15
leaf within 100 um has room
==========================================  ===============================================

R17 is the whole sign-off of the ECO of commit 13722cd (the same layout
at commit 3dce22f, which adds this record and the sign-off figures),
``signoff run signoff/xtc_eco1.toml -j 8 --record`` on cores 0 to 7, 18:15
to 18:46:

::

    SIGNOFF PASS xtc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The record check wrote the ECO's 16 figures into ``runs/signoff.csv``
(xtc_eco1 rows) and compared none; later runs compare them. Frozen check:
placement, ports, pins, pin order and outline unchanged (5 of 5);
cells_added 40 (the check counts neither fill nor the router's two
diodes), cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted
264. Goals 5 of 5: cells_added 40 against at most 70, cells_moved 0, die
area, throughput and latency as release 1.1's.

Worst slacks by mode and corner, setup / hold, in ns (R17's figures):

=======  ===================  ===================  ===================
Mode     slow_1p08V_125C      typ_1p20V_25C        fast_1p32V_m40C
=======  ===================  ===================  ===================
func     +0.196 / +0.263      +0.969 / +0.159      +1.311 / +0.078
capture  +5.612 / +0.263      +7.787 / +0.159      +8.943 / +0.078
shift    +5.612 / +0.263      +7.787 / +0.159      +8.943 / +0.078
=======  ===================  ===================  ===================

Release 1.1 (R15) beside the ECO (R17):

==========================  ==============  ==============
Figure                      R15             R17
==========================  ==============  ==============
setup slack, func, slow     +0.199 ns       +0.196 ns
hold slack, func, fast      +0.077 ns       +0.078 ns
power, workload, typical    77.93 mW        78.06 mW
IR drop VSS / VDD           0.209 / 0.133%  0.209 / 0.139%
standard-cell area          1,088,709 um2   1,089,279 um2
wire length                 7.304 m         7.316 m
synthesized cells           74,969          74,936
clock skew, latency         --              0.330 ns, 1.749 ns
==========================  ==============  ==============

6. Own checks on the ECO
========================

On R17's build (``make eco1-checks eco1-loop eco1-check-via-em
eco1-record eco1-record-bad``, ``make eco1-bench``):

============================  ===============================================================
Check                         Result
============================  ===============================================================
targets                       pass: pins, layers, 8 chains traced through repair's buffers,
                              inverters and delay cells (654, 654, six of 655; spread 1),
                              starting utilization 56.00% by the ECO's synthesis
clock report                  pass: every macro's clock advance inside its window, slow and fast
hold share                    pass: 1.342% (under 2%)
TopMetal2                     pass: no shape
equivalence                   EQUIVALENT: the ECO's synthesis and its final netlist (scan_en
                              at 0) against the patched RTL
scan flush                    pass: 8 chains, 5,238 scan flops
four-state reset              pass: patched RTL and the ECO's synthesis
via current                   pass by the per-cut reading: worst 0.0226 mA a cut of 0.4 mA;
                              by the LEF reference's area reading 22 stacks near feed points
                              would be over (88 via levels), as 20 were in release 1.1
record of the change          pass (section 3); fails on a moved start cell
bench, own runs               12 of 12 with the bound checkers; 14 of 14 broken copies caught
============================  ===============================================================

7. Not run, and weaknesses
==========================

- The kit's extra DRC rules and density were not run, as for release 1.1.
- Ten cells of release 1.1's replaced packet-parser cones drive nothing;
  they stay in place. The equivalence checks let them off (cells that
  only load a net); sign-off's structure check passes with them.
- Each new flop has a clock leaf buffer of its own, one level below its
  neighbours' leaves; the tree's skew (0.330 ns) and port skew (0.245 ns)
  stay within their limits, and no leaf was rebalanced.
- The derivation's check is a simulation of 4,096 random patterns; the
  proofs are the equivalence checks of section 6 and sign-off's equiv and
  rtl checks.
- The cones of packet_active_q and packet_type_q were copied whole from
  the synthesis (31 gates) where a hand patch would have needed about a
  dozen: the new synthesis shares no internal net with release 1.1's
  parser.
- The design review's row E-4 counted the earliest change of
  ``diffuse`` after a flush at f+5; the bench measures f+4 (block
  specification, section 5.2), still after the frame's last output at f+3.
