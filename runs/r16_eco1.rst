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
payload word whose bit 0 is ``diffuse`` (plan of record, section 13;
block specification, sections 3 and 5.2). With ``diffuse`` at 0 the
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
routed, flow extraction             +1.226 ns                   see section 5
(``make eco1-loop``)
sign-off                            +1.338 ns (R15,             see section 5
                                    left_half_q[15])
==================================  ==========================  =========================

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
a leaf buffer of the flop's own, beside it,  clock slew and port skew pass; clocks 15 of 15
where no leaf within 100 um has room
==========================================  ===============================================

R17 is the whole sign-off of commit 13722cd's ECO, with ``--record``.
