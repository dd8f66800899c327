.. ===========================================================================
.. status.rst : state of each release, its targets and what is open
.. ===========================================================================

====================================
Rochefort-XTC status of the releases
====================================

This document gives the state of each release, the targets table of
release 1.2 and the list of what is closed and what is open. The README
gives a short form of it. The run records are in ``runs/``, and
``runs/runs.rst`` is the table of runs.

1. Releases
===========

The block is signed off in releases 1.1, 1.2 and 1.3. Section 4 gives
release 1.3: its release sign-off passed from a fresh clone (run R21).
Run R27 ran the one command of sign-off, ``make signoff`` from a fresh
clone of commit 6879f79 with a plain empty ``build/``: it rebuilt all
five databases equal byte for byte to runs R21 and R25, gave SIGNOFF
PASS for the four configurations of releases 1.1 to 1.3 and SIGNOFF OPEN
for revision B on its three goals alone, and every own check passed
(section 4.3). Run R34 rebuilt all five databases equal again on a new
machine. Runs R35a to R35d ran each configuration's whole sign-off again
on them, with the same verdicts and figures, and wrote the hand-off
views on those runs (run record R35). Release 2.0 (revision B, the next full mask set) is not
signed off: section 5 gives its state and what stops it.

1.1 Release 1.2 (ECO 1, diffusion enable): signed off
------------------------------------------------------

Release 1.2 is signed off at commit 3dce22f, run R18. A fresh clone of that
commit with a plain empty ``build/`` ran ``make signoff`` (8 threads, 7
for the detailed routes, 87 minutes). It rebuilt release 1.1 from
synthesis and the ECO on its routed database. It gave SIGNOFF PASS for
both configurations (``signoff/xtc.toml``, 30 checks;
``signoff/xtc_eco1.toml``, 31 checks), with every own check passing on
each. The release sign-off of the ECO (``signoff run
signoff/xtc_eco1.toml --release``) gave SIGNOFF PASS.

Release 1.2 adds the CTRL packet (type 5), whose payload bit 0 turns
diffusion off between frames (block specification, sections 3 and 5.2).
It is an ECO on release 1.1's final database: 40 cells added, none of
release 1.1's 83,362 cells moved, resized or removed; outline, pins and
LEF unchanged (run record R16/R17).

1.2 Release 1.1: signed off
---------------------------

Release 1.1 stays signed off and buildable. ``make final`` builds its
database from the same committed files. Its own sign-off
(``signoff/xtc.toml``) passes on it in R18 as in R15 (commit f5b09a4).
Every layout DEF of release 1.1 in R18 equals R15's byte for byte.

1.3 Release 1.0: not signed off
-------------------------------

Release 1.0 (R8's layout, commit 8b60aa0) is not signed off: its die was
over the locked goal.

1.4 Picture, later commits and CI
---------------------------------

The README's layout picture is release 1.3's final layout (ECO 2's
database, run R21's build), drawn by ``make final-picture-small``. The
spare base's picture (``doc/images/spare_base.png``, run R19) marks its
125 groups.

The commits from 3dce22f to ac24ae1 change documents and add the excerpt
script ``checks/signoff_excerpt.py`` and sign-off's port figures of run
R17 (``checks/views/signoff_ports_r17.tsv``, generated). The layout
stages' inputs at ac24ae1 are those of 3dce22f. The commits after ac24ae1
add release 1.3's flow, checks and documents. Run R21 rebuilt releases 1.1
and 1.2 from a fresh clone of 5057abb: every final DEF and netlist equals
R18's, so those commits leave both layouts unchanged.

A CI rehearsal of commit a173179 (fresh clone, ``env -i`` with HOME at
/nonexistent, ``.ci/run``, cores 8 to 14) passed: test 21 of 21 steps,
27 minutes, the layout stages reused from the build cache. The commits
after a173179 change documents and run records only. The earlier
rehearsal of 3dce22f printed "16 of 16" for 15 steps; the count is now
the steps' own.

2. Targets and results of release 1.2 (run R18)
===============================================

The following table sets the requirements' targets against the measured
results of release 1.2. Figures come from run R18
(``runs/r18_release12.rst``): ``make signoff`` from a fresh clone of
commit 3dce22f with a plain empty ``build/``, the ECO's sign-off
(``signoff/xtc_eco1.toml``) and its own checks on the same build, unless
the row says otherwise. They equal run R17's (run record R16/R17;
``runs/signoff.csv`` holds them, written by the sign-off command). Against
release 1.1's figures (R15, ``runs/r15_release.rst``, equal in R18)
release 1.2 has 0.003 ns less setup slack, 0.001 ns more hold slack and
0.13 mW more power.

===  ============================  ======================  ============================================  ======================  ====================
No.  Target (requirements)         Limit                   Measured                                      Source                  State
===  ============================  ======================  ============================================  ======================  ====================
1    Function: output matches the  every word              12 of 12 bench runs pass on the ECO's RTL,    sign-off bench,         met
     reference model bit for bit                           release 1.1's ten scenarios and four of CTRL  gatesim
                                                           among them, one in capture mode; gate
                                                           simulation passes on the ECO's synthesized
                                                           and final netlists (24 of 24)
2    Throughput                    1 pixel per clock       1.0                                           sign-off bench          met
                                                                                                         ``workload`` and
                                                                                                         ``tapmap``
3    Latency, pixel in to pixel    at most 1,216 clocks    1,211 clocks, every pixel                     sign-off bench          met
     out
4    Clock at the slow corner      6.172 ns, setup slack   +0.196 ns worst setup slack (func mode)       sign-off slack          met
     (1.08 V, 125 C) with 5% OCV   at least 0
5    Hold at the fast corner       slack at least 0        +0.078 ns worst hold slack; removal and       sign-off slack          met
                                                           recovery met in every mode
6    Scan shift at 50 MHz          slack at least 0        met in shift and capture modes                sign-off slack          met
7    Clock uncertainty 185 ps      in the SDC              as limited                                    sign-off sdc            met
     setup, 50 ps hold
8    Port budgets: input 4.0 ns,   in the SDC, from the    as limited; port skew within the limits       sign-off sdc, clocks    met
     ready 4.0 ns, output 2.5 ns,  mean clock arrival
     scan 45%
9    Full scan and clock gating    every flop scanned      5,238 scan flops in 8 chains (654, 654 and    own scan flush          met
                                                           six of 655); 56 clock gates; flush passes
10   Outline                       3:2 rectangle           2,238.72 x 1,493.10 um (1.4994)               floorplan report        met
11   Die area (locked goal)        at most 3,350,000 um2   3,342,633 um2                                 sign-off goals          met
12   Starting utilization          56%                     56.00% for release 1.1's netlist (57.86%      own targets check       met
                                                           placed); 55.71% for the ECO's synthesis,
                                                           60.77% in the final database
13   Pins                          input west, output      as planned                                    own targets check       met
                                   east, scan south
14   Routing layers                Metal1 to TopMetal1,    Metal2 to TopMetal1 signals; no TopMetal2     sign-off routing, own   met
                                   nothing on TopMetal2    shape                                         TopMetal2 check
15   Static IR drop                at most 3% per rail     0.209% on VSS (2.51 mV), 0.139% on VDD (1.67  sign-off ir, feed       met
                                                           mV), 78.06 mW, typical corner                 points at the chip
                                                                                                         grid's crossings
16   Via current of the power      the technology LEF's    worst 0.0226 mA a cut of 0.4 mA (5.6%)        own via current check   met by the per-cut
     grid                          limit a cut                                                                                   reading; 22 stacks
                                                                                                                                 over by the LEF
                                                                                                                                 reference's area
                                                                                                                                 reading (20 in
                                                                                                                                 release 1.1;
                                                                                                                                 floorplan document,
                                                                                                                                 section 3.1)
17   Hold buffers                  under 2% of cell area   1.342%                                        own hold-share check    met
18   Macro clock advance           each macro inside the   every macro inside at slow and fast           own clock report        met
                                   window its paths leave
19   DRC, LVS                      no marker, no mismatch  0 markers (kit's main rules), LVS clean       sign-off drc, lvs       met, extra rules not
                                                                                                                                 run
20   Size                          about 100,000 cells     74,936 synthesized cells of the ECO's RTL     synthesis report        below the estimate
                                                           (65,076 logic; release 1.1: 74,969), TAPS =
                                                           11, the top of its range
21   Electrical                    Liberty and SDC         met                                           sign-off electrical     met
                                   limits, a buffer at
                                   every port
22   Power                         (figure of merit)       78.06 mW on the bench workload, typical       sign-off power          --
                                                           corner
23   ECO: cells added              at most twice the       40 (sign-off's count; the own record counts   sign-off frozen and     met
                                   plan's 35               42 with the router's two diodes)              goals
24   ECO: cells of release 1.1     0                       0 moved, 0 resized, 0 removed                 sign-off frozen and     met
     moved                                                                                               goals, own record
===  ============================  ======================  ============================================  ======================  ====================

3. Closed and open
==================

The following table lists what is closed and what is open.

===  ========================================  ==============  ======================================================================
No.  Item                                      State           Evidence or cause
===  ========================================  ==============  ======================================================================
1    Specification, interface, floorplan and   closed          ``doc/``
     clocking, integration notes, review
     tables
2    Reference model and 10 scenarios          closed          ``model/``, ``tests/cases/``
3    Bench: 12 runs, resets at the 4-clock     closed          sign-off bench, mutants, coverage, gatesim (every run also on the
     minimum from a random start, a run in                     synthesized and final netlists)
     capture mode (test_mode at 1, 20 ns
     clock), resets 0 to 3 clocks after a
     COEF write with each row read back
     (interface row C16); mutants 30 of 30
     and 20 of 20, coverage 99.8% of lines,
     99.6% of branches
4    Assertions of interface rows C1 and C4    closed          the project's own runs of every bench entry with the assertions bound
                                                               in (``make bench-checks``); each seen to fail on a broken RTL copy
                                                               (``make bench-broken``); sign-off's bench refuses binds, so its runs
                                                               do not carry them (``tb/README.rst``, sections 3 and 4)
5    Equivalence of the synthesized and final  closed          own check (EQUIVALENT, scan held off) and sign-off equiv and rtl
     netlists with the RTL
6    Timing: setup, hold, recovery, removal    closed          sign-off slack, 63 of 63 items
     in func, capture and shift
7    Port buffers and electrical limits        closed          sign-off electrical, 28 of 28 items
8    Placement, grid, antenna, macros,         closed          sign-off
     routing, DRC, LVS, IR drop, power
9    Crossings, structure, constraints,        closed          sign-off
     exceptions, clocks
10   Die area and starting utilization at 56%  closed          run R14 (``runs/r14_locked_die_routed.rst``): the fifth attempt's
                                                               layout R13o, R8's arrangement with 16.48 um channels between the edge
                                                               rows' macros, routed in detail to 0 violations, closed by the ECO;
                                                               3,342,633 um2 at 56.00%
11   Via current of the power grid             closed by the   own check ``make check-via-em`` (fails on two bad inputs,
                                               per-cut         ``make check-via-em-bad``); the LEF's cut values read in mA per cut,
                                               reading         as the kit's process specification gives them; by the LEF reference's
                                                               area reading 20 of about 5,200 stacks would be over (floorplan
                                                               document, section 3.1)
12   Hand-off views: GDS, netlists, LEF,       closed          ``make views`` in R35c, on release 1.1's whole sign-off run: SPEF and
     Liberty and SPEF at three corners, SDC                    timing views on sign-off's views and parasitics, models 0.010 ns
                                                               stricter; own view check passes (no figure looser than sign-off's
                                                               timing, which it holds equal to every port path of sign-off's tables);
                                                               it fails on six corrupted copies (``make check-views-bad``)
13   Integration notes' port and keep-out      closed          ``make integration-tables INTEGRATION_RUN=R35c`` (views of R35c;
     tables from the views                                     integration notes, sections 3.1 and 8.2)
14   Hold register's full-flag reset           closed          ``make hold-full``: sby proves that ``xtc_pktdec`` gives the same
                                                               outputs out of reset with and without it; ``make hold-full-bad`` finds
                                                               two bad copies (review row HF-1)
15   Kit's extra DRC rules and density         not run         left out as at a release over 10,000 cells; a trial had not finished
                                                               them in 40 minutes
16   ECO 1 function: CTRL packet, ``diffuse``  closed          ``eco/eco1.patch``; sign-off's bench, mutants (30 of 30, 20 of 20),
     register, model, 4 CTRL scenarios in 12                   coverage (99.8% of lines, 99.6% of branches) and gatesim on the ECO's
     bench runs                                                configuration; own runs with the bound checkers (12 of 12) and 14
                                                               broken copies caught (``make eco1-bench``); design review rows E-1 to
                                                               E-4 (section 9)
17   ECO 1 on release 1.1's routed database    closed          run record R16/R17: derived from the ECO's synthesis
                                                               (``flow/lib/eco_diff.py``), 40 cells added in free sites, none of
                                                               release 1.1's moved; sign-off frozen 5 of 5, goals 5 of 5; equivalence
                                                               of the ECO's final netlist with the patched RTL (own eqcheck and
                                                               sign-off equiv, rtl); scan flush, four-state reset, hold share, clock
                                                               report, via current, TopMetal2 and targets on the ECO's database;
                                                               views and their check
18   Release 1.2                               signed off      run R18 (``runs/r18_release12.rst``): fresh clone of commit 3dce22f,
                                                               plain empty ``build/``, ``make signoff`` SIGNOFF PASS for
                                                               ``signoff/xtc.toml`` and ``signoff/xtc_eco1.toml``, own checks pass on
                                                               both; views built and checked;
                                                               ``signoff run signoff/xtc_eco1.toml --release`` SIGNOFF PASS; the
                                                               kit's extra DRC rules were not run
19   Release 1.1                               signed off      run R15 (``runs/r15_release.rst``): fresh clone of commit f5b09a4,
                                                               plain empty ``build/``, ``make signoff`` SIGNOFF PASS (30 checks), own
                                                               checks pass, views built and checked;
                                                               ``signoff run signoff/xtc.toml --release`` SIGNOFF PASS (30 checks,
                                                               report verdict PASS with release true); the kit's extra DRC rules were
                                                               not run, as sign-off's release note says for a release over 10,000
                                                               cells
20   Release 1.0                               not signed off  R8's layout; run R11 ended SIGNOFF OPEN on the die-area goal. It stays
                                                               buildable: commit 8b60aa0, ``make signoff THREADS=10`` from a fresh
                                                               clone with an empty ``build/`` (run R12, ``runs/r12_rebuild.rst``)
===  ========================================  ==============  ======================================================================

The RTL freeze is commit 3fec38d (``rtl/`` has not changed since). After
freeze an RTL change needs a reason from a report, a review or a failing
test. The fourth 56% attempt built the register file as ten kept bit
slices for a floorplan reason; it was not adopted, and its RTL stands as a
patch in ``runs/r09/`` (run record R9).

Design review rows still open (design review document, section 8): PR-7
(fences for every region not built), PR-10 (the macros' backs not
narrowed), PR-12 (the west channel's rows partly free after the fence
ends). None bears on a check.

4. Release 1.3
==============

Release 1.3 is release 1.2 with spare cells in its base and functional
ECO 2 (a CTRL held through an active frame) carried out on that base in
metal and vias alone. Its two steps are databases of their own, each with
its configuration:

=====================================  ============================  ==================================
Step                                   Configuration                 State
=====================================  ============================  ==================================
spare base: 125 spare groups, 2,359    ``signoff/xtc_spare.toml``    SIGNOFF PASS, 30 checks, run R19
cells, in free sites of release 1.2's                                (``runs/r19_spare.rst``)
final database, none of its cells
moved
ECO 2 on the spare base: 80 spares     ``signoff/xtc_eco2.toml``     SIGNOFF PASS, 30 checks, run R20
joined by metal, no cell added,                                      (``runs/r20_eco2.rst``)
moved, removed or resized
=====================================  ============================  ==================================

Run R21 (``runs/r21_release13.rst``) rebuilt all four databases from a
fresh clone with a plain empty ``build/`` (every final DEF and netlist
equal to runs R18, R19 and R20), signed off the spare base again (SIGNOFF
PASS, 31 checks, the record compared) and ran ECO 2's release sign-off
(``signoff run signoff/xtc_eco2.toml --release``): SIGNOFF PASS, 31
checks, report verdict PASS with release true. Release 1.3 is signed off
by that release sign-off. Section 4.2 lists what stays open, and section
4.3 gives run R27, the one-command sign-off of all five databases.

.. image:: images/spare_base.png
   :alt: Spare base with its 125 spare groups marked, run R19

4.1 Targets and results of release 1.3
--------------------------------------

The following table gives the figures of release 1.3 (ECO 2's database,
run R20) that differ from release 1.2's table in section 2; every other
row reads as there.

======================================  ====================  ===========================================
Target                                  Limit                 Release 1.3 (run R20)
======================================  ====================  ===========================================
Function against the reference model    every word            12 of 12 bench runs on the twice-patched
                                                              RTL, six held-CTRL scenarios among them;
                                                              gate simulation 24 of 24
Setup, slow corner                      slack at least 0      +0.195 ns (func mode)
Hold, fast corner                       slack at least 0      +0.080 ns
Full scan                               every flop scanned    5,242 scan flops in 8 chains (655, 655,
                                                              656, 656, four of 655); 105 spare flops
                                                              with tied clocks outside them
Static IR drop                          at most 3% per rail   0.209% VSS, 0.139% VDD
Power                                   (figure of merit)     78.19 mW, typical corner
Hold buffers                            under 2% of area      1.307% (own check; 125 spare delay cells
                                                              with tied inputs set apart)
Spare base: cells added                 at most twice the     2,234 by sign-off's count (2,359 with the
                                        plan's 2,359          125 diodes)
Spare base and ECO 2: cells of the      0                     0 moved, resized or removed
start moved
ECO 2: cells added                      0                     0
ECO 2: front-end layers and contact     equal                 equal (own layer XOR)
ECO 2: masks changed                    (record)              Metal1 to Metal5, TopMetal1, Via1 to
                                                              Via4, TopVia1
======================================  ====================  ===========================================

4.2 Open items of release 1.3
-----------------------------

- 1.68% of the logic cells are over 100 um from a spare group (worst
  151.9 um), against about 100 um (floorplan and clocking document,
  section 8.3).
- ECO 2 changed eleven masks, Metal5 and TopMetal1 among them: nets that
  lost a pin were routed again whole (run record R20, section 7).
- The kit's extra DRC rules ran once on release 1.3's final GDS (run R24,
  ``runs/extra_drc_r13.rst``): 0 markers of 862 rules, 2 h 40 min on two
  cores. Density was not checked; it is left to the chip.
- Power at the slow and fast corners: the own measurement (``make
  power-corners`` on run R20's sign-off folder) fails, a listed miss. With
  the kit's views 1,378 pins lose the bench's activity and the typical
  reading is 0.567% over sign-off's 78.191 mW, against 0.5% allowed
  (integration notes, section 12.3).

4.3 One ``make signoff`` from a fresh clone (run R27)
-----------------------------------------------------

Run R27 (its run record) cloned commit 6879f79 into a new
folder with a plain empty ``build/`` and ran ``make signoff`` once, with
the Makefile's thread counts (8, and 7 for detailed routes), from 16:04
to 19:14 UTC on 2026-12-27, exit 0.

==========================  ==========================  ==============  ==========
Configuration               Database                    Verdict         Checks
==========================  ==========================  ==============  ==========
``signoff/xtc.toml``        release 1.1                 SIGNOFF PASS    30 passed
``signoff/xtc_eco1.toml``   release 1.2                 SIGNOFF PASS    31 passed
``signoff/xtc_spare.toml``  release 1.3's spare base    SIGNOFF PASS    31 passed
``signoff/xtc_eco2.toml``   release 1.3 (ECO 2)         SIGNOFF PASS    31 passed
``signoff/xtc_b.toml``      revision B                  SIGNOFF OPEN    29 passed;
                                                                        goals open
==========================  ==========================  ==============  ==========

Every own check that ``make signoff`` runs passed, and each bad input
failed. Every final DEF, netlist and GDS equals runs R21's and R25's
(SHA-256). Release 1.3's views were written in the clone and checked
there (``make eco2-check-views eco2-check-views-bad``): pass, and every
view file equals R21's.

After R27, ``make signoff`` gained release 1.3's view checks and the
check that its timing models count no input driver (``make
eco2-view-drivers`` and its bad input, run R32). The views are now
written on each configuration's whole sign-off run (run record R35).
Runs R35a and R35b ran the whole sign-off of release 1.3 and revision B
again on R34's databases, equal to R27's, and then these steps on the
development build: every check passes and every bad input fails. No
whole ``make signoff`` has run with them.

5. Release 2.0: revision B
==========================

Revision B lays out release 1.3's function afresh on release 1.3's die,
core, macros and pins (run record R22): ``make revb``,
``build/xtc_b``, ``signoff/xtc_b.toml``. Its run records are R22
(``runs/r22_revb.rst``: floorplan, spares, tree, route) and R25
(``runs/r25_revb_closure.rst``: routed repair, final database, sign-off,
own checks, extra DRC); the CI rehearsals of its lane are runs R23 and R26.

=====================================  ============================  ==========================================
Item                                   Configuration                 State
=====================================  ============================  ==========================================
revision B: release 1.3's function     ``signoff/xtc_b.toml``        SIGNOFF OPEN (run R25, commit 560d06d):
on release 1.3's outline, 136 spare                                  every check of the specification's limits
groups placed with the floorplan,                                    passes; three goals miss and stand in
tree leaves of buf_4                                                 ``signoff/pending`` (power, clock arrival
                                                                     at the slow and typical corners)
releases 1.1 to 1.3                    their four configurations     unchanged: run R27 rebuilt all four
                                                                     databases equal to R21's from an empty
                                                                     build folder and signed each off again
=====================================  ============================  ==========================================

=====================================  ====================  ============================================
Target                                 Limit                 Revision B (run R25, final database)
=====================================  ====================  ============================================
die, core, macros, pins                release 1.3's         release 1.3's (``flow/xtc_b/outline.tcl``,
                                                             generated from its final DEF); LEF equal in
                                                             size and every pin (own comparison)
starting utilization                   56%                   55.93% function cells, 57.68% with spares
setup, slow corner                     slack at least 0      +0.130 ns (func mode)
hold, fast corner                      slack at least 0      +0.065 ns
slew, capacitance, fanout              the libraries'        28 of 28 items pass
DRC, LVS, antennas, IR drop            as release 1.3        pass; IR drop 0.194% (2.33 mV)
hold-buffer share                      under 2%              1.475% (own check)
power (goal)                           at most 74.5 mW       77.910 mW (clock tree 9.910 mW)
clock arrival, func (goals)            slow 1.648 to 1.848,  2.004, 1.277 and 0.859 ns
                                       typ 1.034 to 1.234,
                                       fast 0.679 to 0.879
clock slew at registers, typical       at most 150 ps        148.0 ps
spare groups: distance from a logic    about 100 um          99th percentile 105.7 um, worst 139.2 um
cell to the nearest group
equivalence, final netlist             equal to the RTL      EQUIV PASS (own check) and sign-off's equiv
kit's extra DRC rules                  no marker             0 markers of 862 rules (run R25c); density
                                                             not checked
CI time                                near 30 minutes       33 minutes (R26); 40.5 minutes (R23)
=====================================  ====================  ============================================


.. image:: images/revb.png
   :alt: Revision B's final layout with its 136 spare groups marked, run R25

5.1 Open items of release 2.0
-----------------------------

- Goals missed, listed in ``signoff/pending`` with R25's figures: power
  77.910 mW (at most 74.5), clock arrival 2.004 ns slow and 1.277 ns
  typical (at most 1.848 and 1.234). Attempts: leaves forced to buf_4 at
  the builder (R22a, R22b: trees 0.1 to 0.4 ns later), leaves made buf_4
  after the build (R22c: the tree 1.9 mW less), a trunk of buf_4 and
  buf_8 (probe B: 0.3 ns later), copies of the clock gates (probes W, Y,
  Z: met the arrival at the tree stage for about 2 mW), five power
  recoveries after the routed repair, each taken back (run records R22,
  sections 3 and 4, and R25, section 7).
- With goals open, ``signoff run signoff/xtc_b.toml --release`` cannot
  pass, so release 2.0 is not signed off.
- Spare groups: 99th percentile 105.7 um and worst 139.2 um from a logic
  cell to its nearest group, against 100 um (design review R-2).
  Spare logic is 2.44% of the logic cells.
- CI took 1,776 s in run R30 and 1,781 s in run R31, under the
  requirements' aim of 30 minutes, once revision B's lane had the bench
  lane's cores too. With the same lanes, run R33 took 1,917 s, every lane
  later than in R31. R29 took 1,953 s and R28 2,020 s. On the machine of
  runs R34 to R36, run R36 took 1,447 s (run record R34). The aim is not
  met reliably on the earlier machine, so the item stays open. Revision
  B's detailed route is most of the time (run record R29 to R31 and R33).
- Power at the slow and fast corners: sign-off's power check runs at the
  typical corner only, and the own measurement (``make power-corners``)
  fails on revision B as on release 1.3: with the kit's views 1,378 pins
  lose the bench's activity and the typical reading is 0.533% over
  sign-off's 77.910 mW, against 0.5% allowed. Its readings (66.050,
  78.325 and 97.442 mW) are given as a failed check's (integration
  notes, section 12.3).
- The three goals stay open after the attempts of run record R25,
  section 7, with R25's figures the best of each; run R27 read the same
  figures from a fresh clone. What limits the arrival: the tree
  builder's branches behind clock gates whose registers spread over the
  block. What limits the power: the trunk's buf_16 stages, which the
  arrival needs, and about 1.3 mW more in buffers and logic than release
  1.3's. A faster trunk or copied clock gates cost the power that the
  power goal lacks.

