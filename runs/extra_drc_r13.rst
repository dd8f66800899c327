.. ===========================================================================
.. extra_drc_r13.rst : the kit's extra DRC rules on release 1.3's final GDS
.. ===========================================================================

===============================================================
The kit's extra DRC rules on release 1.3 (trial for revision B)
===============================================================

This run is the trial of the tape-out check of revision B (plan of
record section 15): the kit's extra DRC rules, which sign-off leaves out
of a release of over 10,000 cells, run once on a whole final GDS. It ran
on release 1.3's GDS, so that the run on revision B's is one command
with a known time. It ended at 07:56 UTC: sign-off's drc check passed,
with 0 markers of the 862 rules, 272 of them the extra deck's. Revision B
has no final GDS yet (run record R22, section 6), so the run on it has
not been made.

1. What ran
===========

=========================  ===================================================================
Item                       Value
=========================  ===================================================================
command                    ``taskset -c 9-10 signoff run signoff/xtc_r13_extra.toml --only drc
                           -j 2 --out build/signoff/xtc_r13_extra``
configuration              ``signoff/xtc_r13_extra.toml``: ``signoff/xtc_extra_drc.toml``
                           (locked limits, power sources, ECO 2's design file, the kit's
                           LEF, both SRAM macros, ``[decks] extra_rules = true``), release
                           1.3's ``synth.v``, ``6_final.def`` and ``6_final.gds``,
                           ``patience = 4``
layout                     release 1.3 (ECO 2 on the spare base, run R20), die 2,238.72 x
                           1,493.10 um, 166,974 placed instances with fill, 12 SRAMs
tools                      signoff 1.6d, KLayout 0.30.8, the kit's ``ihp-sg13g2.drc`` and
                           ``rule_decks/sg13g2_maximal.drc`` (the extra deck)
cores                      2 (cores 9 and 10)
start                      2026-12-27 05:15:40 UTC
=========================  ===================================================================

Sign-off's drc check first holds the GDS to the database (same cells,
places, wires and vias), then writes the layout that the decks read
(``drc/checked.gds``: the SRAMs as black boxes that keep their outer
metal and well shapes near the rest of the layout). The die is over
1 mm2, so the main deck runs in three jobs (wells, front and back, the
last two on tiles of 200 um). With ``extra_rules = true`` and no
``--release`` a fourth job runs the extra deck. With two cores sign-off
runs the extra deck whole, as one job on one core, in flat mode; with
more cores it cuts it into six jobs.

2. Time and memory
==================

Times are from the jobs' logs and files; memory is the summed resident
size of the run's processes, sampled every 15 s from 05:31 on (the
samples before 05:31 counted each thread as a process and are not used).

=============================  =============  ==========  ==========================
Job                            Start (UTC)    Time        Largest process
=============================  =============  ==========  ==========================
database and GDS comparison    05:15:40       8.5 min     about 3 GB (sign-off)
main deck, wells (1 thread)    05:24:14       477 s       1.5 GB
main deck, front (2 threads)   05:32:18       748 s       3.4 GB
main deck, back (2 threads)    05:44:54       924 s       1.6 GB
extra deck (1 thread)          05:24:11       9,099 s     6.4 GB at its end (3.1 GB
                                              (152 min)   at 05:31, 5.1 GB at 06:00,
                                                          6.3 GB at 06:58)
=============================  =============  ==========  ==========================

The largest summed sample was 10.4 GB (05:38: the extra job, the front
job and sign-off's own process). The extra job's time-out is 180
minutes times the patience, 12 hours here.

3. What it marked
=================

Main deck: 0 markers, as in release 1.3's sign-off (wells 9 rules,
front 41, back 540 declared). Extra deck: 0 markers of its 272 rules
("Number of DRC errors for maximum rule set: 0"). Sign-off's drc check:
pass in 9,620 s; its notes: the SRAMs are black boxes, not checked
inside (the kit's), and density was not checked. The summary
(``make extra-drc-summary EXTRA_DRC_OUT=... EXTRA_DRC_DB=build/xtc_eco2``)
reads: 862 rules declared, 0 markers, 0 unclassified.

An early look, not sign-off: the kit's extra deck was run directly in
KLayout, with the switches of sign-off's extra job (flat, one thread,
recommended rules on), on four windows cut from sign-off's
``drc/checked.gds``. A window cuts shapes at its edges, so markers within
1 um of a window's edge are cut artifacts and were set aside.

======  ==========================  ===============================  ======  =========  =========
Window  Box (um)                    Content                          Time    Markers    Within
                                                                             in all     the edge
======  ==========================  ===============================  ======  =========  =========
A       1450,1150 to 1750,1450      SRAM corner, logic, grid         118 s   1,581      0
B       0,600 to 300,900            west pins, logic, grid           140 s   255        0
C       1000,600 to 1300,900        logic of the die's centre        281 s   1,474      0
D       1900,0 to 2238.72,300       south-east corner, SRAM edge     148 s   (all at    0
                                                                             the edge)
======  ==========================  ===============================  ======  =========  =========

Every marker of the four windows lies on a window's edge (Act.c, Gat.c,
NW.c, NW.e, pSD.c, pSD.i, M1.c1 to M5.d and the like, where a cut leaves
a shape too small or too narrow). The windows cover 0.37 mm2 of 3.34 mm2
(11%); they show no mark of the kit's cells, the router's wires and vias,
the grid or the SRAM outlines in those places. They say nothing of the
rest of the die, nor of the latch-up rules over distances longer than a
window.

4. Classification
=================

The table of known marks (``checks/extra_drc_known.tsv``) has no row:
the whole run marked nothing, so nothing needed a class.
``make extra-drc-summary`` writes the table by rule and fails on each
marker that no row classifies.

The summary was seen failing on a bad copy: ``make extra-drc-summary-bad``
adds one marker of a rule that no row names (``Bad.x``) to a copy of a
run's marker databases and report, and the summary exits 1 with "1
markers match no row". That was shown on a copy of release 1.3's whole
sign-off run R20 (main deck only, with its back-end marker database
copied as the extra one and the note on the extra rules taken out),
since this run's extra job had not ended. On the same copy without the
added marker the summary passed (0 markers).

5. For revision B
=================

- ``make revb-extra-drc`` runs ``signoff/xtc_b_extra.toml`` on
  ``build/xtc_b/6_final.gds`` with 2 cores and writes
  ``build/signoff/xtc_b_extra/`` (sign-off's folder),
  ``build/signoff/xtc_b_extra.log``, ``.time`` and ``.summary.rpt``.
- Its time is about release 1.3's: 2 h 40 min for the drc check on 2
  cores, 152 minutes of it in the extra deck. The patience of 4 (12 hours
  for the extra job) leaves that room four times over.
- Memory: up to 10.4 GB summed while a main job and the extra job run
  side by side; the extra job alone had grown to 6.5 GB after 111
  minutes.
