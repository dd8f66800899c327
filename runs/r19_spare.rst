.. ===========================================================================
.. r19_spare.rst : release 1.3, step 1: the spare base
.. ===========================================================================

==================================================================
R19: the spare base (release 1.3, step 1)
==================================================================

Run R19 put spare groups into free sites of release 1.2's final database
(run R18's, which the build cache holds byte for byte), routed their tie
nets, and ran the whole sign-off of the spare base's configuration,
``signoff/xtc_spare.toml``, with ``--record``, and the own checks. The
design review's finding M-2 sets the work; the floorplan and clocking document, section 8, derives the group,
the pitch and the count.

1. Method
=========

==============================  ==============================================================
Step                            What it does
==============================  ==============================================================
``make spare-usage``            routing usage of release 1.2's final DEF in tiles of 14.4 um
                                (``flow/lib/route_usage.py``)
``make spare-place``            ``flow/xtc/spare.tcl`` with ``flow/lib/spare_place.tcl``: fill
                                out of the rows; keep-outs found by query (macro halos,
                                blockages, signal pins); a coarse grid of 150 um and a dense one
                                of 75 um over the packet decoder; each group's cells into the
                                nearest free stretches, widest first, every input tied to a
                                tielo of its group; a coverage pass for logic cells over 100 um
                                from a group; every spare FIRM and dont_touch; fill back; global
                                routes of the tie nets; chain report
``make spare-route``            ``flow/lib/eco_route.tcl``: detailed route, antenna check (no
                                diode was needed), fill, extracted timing
``make spare``                  ``flow/lib/eco_final.tcl``: fill check, DEF, netlist, GDS
==============================  ==============================================================

Every stage ran at 8 threads (7 for the detailed route), pinned to cores
0 to 13; the stages together took under 2 minutes.

2. The spare base
=================

The following table gives the stage's figures (``6_1_spare.rpt``) and the
record of the change (``make spare-record``: ``flow/lib/eco_record.py``
against release 1.2's final DEF, ``flow/lib/spare_record.py``).

=================================================  ===================================
Figure                                             Value
=================================================  ===================================
groups (coarse grid, dense grid, coverage whole,   125 (73, 27, 9, 16)
coverage without the flop)
points dropped (in macro keep-outs, no free        122
sites for the whole group, core edge, coverage
tries passed over)
spare cells, tie cells included                    2,359 (500 tielo)
spare flops                                        109
farthest spare cell from its group's place         39.9 um
cells of release 1.2 kept in place                 83,404 of 83,404 (0 moved, 0 resized,
                                                   0 removed)
cells added, fill aside                            2,359
fill cells removed, added                          4,362, 1,800
nets added                                         500 (tie nets)
nets of release 1.2 routed anew                    1,360
router violations after the detailed route         0; antenna check 0 nets over the rule
logic cells' distance to the nearest group         median 54.0 um, 99th percentile 103.9
(straight line)                                    um, worst 151.9 um; 1.68% over 100 um
release 1.2's cells that drive nothing, listed     10 (``_111427_``, ``_111428_``,
as spares                                          ``_126920_``, ``_134037_``,
                                                   ``_134038_``, ``_138261_`` to
                                                   ``_138265_``)
=================================================  ===================================

Spares by type: 250 each of NAND2, NOR2 and inverters; 125 each of a21oi,
o21ai, a22oi, mux2, xor2, buf_8, dlygate4sd3_1 and antennanp; 109 scan
flops; 500 tie cells. Groups by region (the region of most logic cells
within 50 um): window select 42, front end 14, lane B 11, lane R 10, lane
G 7, register-file slices 26, line-buffer interface 5, clamp-and-diffuse
3, coefficient staging 1 (``spare_distance.rpt``).

The picture ``doc/images/spare_base.png`` (``flow/lib/spare_picture.py``)
marks every group in red over the placement.

The nets routed anew are the tie nets' neighbours: the router's passes
mend what they disturb nearby. The frozen check keeps placement only, so
their wires may change.

3. Trials before R19
====================

======  =========================================  ==========================================
Trial   What ran                                   What it showed, and the change
======  =========================================  ==========================================
R19-    first 100-group base, whole sign-off of    structure failed: 100 spare flop clock
        ``signoff/xtc_spare.toml`` (stopped after  pins undriven; constrained failed: 100
        the timing checks)                         register clock pins with no clock. The
                                                   tie proc took only SIGNAL pins; the flop's
                                                   CLK pin has use CLOCK. Fix: CLOCK pins
                                                   are tied too
R19a    100-group base with tied clocks, whole     30 checks passed (constrained and
        sign-off                                   structure among them); record failed: no
                                                   row in ``runs/signoff.csv``. The own
                                                   record then showed 16.7% of the logic
                                                   cells over 100 um from a group (worst
                                                   356 um): the lane bands are full, so the
                                                   grid's points there found no free sites.
                                                   Fix: the coverage pass (25 groups)
R19     125-group base, whole sign-off with        see section 4
        ``--record``
======  =========================================  ==========================================

4. Sign-off
===========

``signoff run signoff/xtc_spare.toml --record -j 8 --out
build/signoff/xtc_spare`` on the build of commit 08e67fb (the spare
stages' inputs are unchanged since commit 6bfd7b7), cores 0 to 7, from
00:52 UTC, 34 minutes: **SIGNOFF PASS xtc_spare**, 30 checks
passed; rebuilt, levels and faults not applicable; record not compared
(``--record`` wrote the run's 16 figures into ``runs/signoff.csv``, which
later runs compare). Excerpts are in ``runs/r19/``: the check summary,
the worst setup and hold paths, and the slack table below.

======================================  ===============================================
Check                                   R19
======================================  ===============================================
frozen (placement, ports, pins,         5 of 5: 0 changes each
pin_order, outline)
goals                                   cells_added 2,234 (at most 4,718), cells_moved
                                        0; die 3,342,633 um2; 1.0 pixel per clock;
                                        1,211 clocks
structure, constrained                  6 of 6, 26 of 26: the spare flops' tied clocks
                                        pass as constants
equiv, rtl                              6 of 6 each, against release 1.2's synthesis
                                        and patched RTL
bench, gatesim, mutants, coverage       15 of 15, 24 of 24, 2 of 2, 3 of 3 (release
                                        1.2's function)
slack                                   63 of 63: setup +0.196 ns, hold +0.079 ns
electrical, corners, clocks, sdc        28 of 28, 15 of 15, 15 of 15, 29 of 29
routing, antenna, drc, lvs              6 of 6, 1 of 1, 3 of 3, 11 of 11
ir, power                               0.139% VDD, 0.209% VSS; 78.08 mW
======================================  ===============================================

Sign-off counts 2,234 cells added; the stage's record counts 2,359. The
difference is the 125 antenna diodes, which sign-off's frozen check sets
aside with fill.

The following table (``checks/slack_table.py``, ``runs/r19/
slack_modes_corners.txt``) gives setup and hold per mode and corner
against release 1.2's sign-off report of run R17, whose layout R18
rebuilt byte for byte. No figure moved by more than 0.005 ns.

.. include:: r19/slack_modes_corners.txt
   :literal:

5. Own checks
=============

Run on the same build, cores 8 to 14.

================================================  ==================================================
Command                                           Result
================================================  ==================================================
``make spare-checks``                             targets pass (109 spare flops, clock tied, outside
                                                  the chains; 5,238 of 5,238 scan flops in the
                                                  chains); clock report pass (spare flops set
                                                  apart); hold share 1.307% (spare delay cells
                                                  apart), pass; no TopMetal2 shape; eqcheck of the
                                                  final netlist against release 1.2's patched RTL
                                                  EQUIVALENT; scan flush 8 of 8 chains (654, 654 and
                                                  six of 655), 109 spare flops set apart
``make spare-check-via-em``                       0 vias over their limit (the per-cut reading); by
                                                  the LEF reference's area reading 22 stacks (88
                                                  vias) would be over, as in release 1.2; the two
                                                  bad inputs fail
``make spare-record``, ``spare-record-bad``       the record of section 2; a copy with one start
                                                  cell moved by a site fails
``make spare-check-targets-bad``,                 a copy with one spare flop renamed without the
``spare-scan-flush-bad``,                         prefix, and one with a spare flop clocked from a
``spare-hold-share-bad``                          leaf, each fail both checks with the flop's name;
                                                  a spare delay cell joined to logic counts as a
                                                  hold cell (design review M-2)
================================================  ==================================================

Run R21 rebuilt the spare base from a fresh clone (its DEF equal to
R19's) and signed it off again: SIGNOFF PASS, 31 checks, the record
compared with R19's figures (run record R21).

6. Weaknesses
=============

- 1.68% of the logic cells (the lane bands and beside the line buffer's
  macros) are over 100 um from a group, the worst 151.9 um: the rows
  there are full, and no group fits within 40 um.
- The spare logic cells are 2.23% of release 1.2's cells (1,859); with
  the tie cells 2.83%. The coverage pass added
  25 groups to the grid's 100.
- The routing usage bar (0.85) dropped no grid point: the placement's
  free sites, not the routing, decided where groups stand.
- The frozen check does not count fill; the fill removed and put back is
  the stage's own record's figure.
- The kit's extra DRC rules and density were not run, as at every release
  of this block.
