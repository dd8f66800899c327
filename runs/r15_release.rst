.. ===========================================================================
.. r15_release.rst : release 1.1 rebuilt from a fresh clone and signed off
.. ===========================================================================

==============================================================
R15: release 1.1 from a fresh clone
==============================================================

Run R15 rebuilt release 1.1's layout (run record R14) from a fresh clone
of commit f5b09a4 whose ``build/`` was a plain empty folder, ran the
whole sign-off and the own checks on it, built and checked the hand-off
views, and ran the release sign-off. Every check passed: release 1.1
is signed off.

1. Commands
===========

All ran in the clone's root, with the Makefile's thread counts: 8
threads for every stage and for sign-off (``-j 8``), 7 for the detailed
route. ``CPUS`` pinned each run to its cores.

=====================================================  ===========  ============  ==========================
Command                                                Cores        Wall time     Result
=====================================================  ===========  ============  ==========================
``make signoff CPUS=0-7``                              0 to 7       36 min        SIGNOFF PASS, 30 checks;
                                                                                  own checks pass
``make views check-views check-views-bad CPUS=8-14``   8 to 14      1 min         pass; four bad copies fail
``signoff run signoff/xtc.toml --release -j 8``        0 to 7       32 min        SIGNOFF PASS, 30 checks
=====================================================  ===========  ============  ==========================

``make signoff`` ran every stage from synthesis (13:38:54) to the GDS
(13:46:28) in 7.5 minutes, then the sign-off command, then the own checks.
The views ran while the sign-off command did, after the GDS was written.

2. The same layout
==================

Every layout DEF equals R14's (SHA-256, first 16 digits): 2_floorplan
bd03416058bca8b0, 3_place 4471025e63cb8c81, 4_cts e52409c0ef5af448,
5_1_grt 96071a0d684cb8e6, 5_route e9e232ac21e484b4, 6_final
02a2c4d63c7c3603. The views' GDS, netlist, LEF, slow Liberty and slow
SPEF equal those of R14's build byte for byte.

3. Sign-off
===========

The sign-off command of ``make signoff`` (``signoff run signoff/xtc.toml
-j 8``, from 13:46 to about 14:13) gave:

::

    SIGNOFF PASS xtc: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check comparing its figures with ``runs/signoff.csv``
(R14's, 18 of 18 within their bounds). Its check summary (seconds left
out):

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  placement    3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  corners      15 of 15 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       15 of 15 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          29 of 29 items passed
    PASS  power        3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed

Figures: setup +0.199 ns, hold +0.077 ns, power 77.934 mW, die
3,342,633 um2, core 2,567,780 um2 by sign-off's count, cell area
1,088,709 um2, wire 7.304 m, 74,969 synthesized cells, latency 1,211
clocks, 1 pixel a clock.

The release sign-off (``signoff run signoff/xtc.toml --release -j 8``,
14:18 to 14:50) ran every check again with the release bars and gave:

::

    SIGNOFF PASS xtc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report has verdict PASS with release true and no check left out. Its
figures equal those above. Its one release note: the kit's extra DRC
rules were not run, since the release has over 10,000 cells
(``[decks] extra_rules = false``, as at release 1.0).

4. Own checks
=============

Each own check of ``make signoff`` passed on R15's build:

============================  ==================================================
Check                         Result
============================  ==================================================
targets                       pass: starting utilization 56.00%, halos and
                              channels, 87 pins on their edges, 8 chains of 654
                              and 655 flops, layers
clock report                  pass: every macro inside its window at the slow
                              and fast corners; window columns +0.017 ns slow
hold share                    pass: 1.342% (under 2%)
TopMetal2                     pass: no shape
via current                   pass: worst 0.0226 mA a cut of 0.4 (VSS Via1 to
                              Via4), 0.0298 of 1.4 (VDD TopVia1); by the area
                              reading 20 stacks over (information)
via current, bad inputs       fail as they must: currents x100 (5,547 vias
                              over), a short line
equivalence                   EQUIVALENT, synthesized and final netlists with
                              the RTL (scan_en held 0)
scan flush                    8 of 8 chains
four-state reset              RTL and synthesized netlist pass
views check                   pass: every port within 1% of the flow's timing at
                              every corner, largest 0.0069 ns
views check, bad inputs       fail as they must: four corrupted copies
============================  ==================================================
