.. ===========================================================================
.. r18_release12.rst : release 1.2 (ECO 1) from a fresh clone, signed off
.. ===========================================================================

==============================================================
R18: release 1.2 (ECO 1) from a fresh clone
==============================================================

Run R18 rebuilt release 1.1's layout and ECO 1 on it from a fresh clone
of commit 3dce22f whose ``build/`` was a plain empty folder, ran the whole
sign-off of both configurations and the own checks on each, built and
checked the hand-off views of both releases, and ran the release
sign-off of the ECO. Every check passed: release 1.2 is signed off, and
release 1.1 stays signed off.

1. Commands
===========

All ran in the clone's root, with the Makefile's thread counts: 8
threads for every stage and for sign-off (``-j 8``), 7 for the detailed
routes. ``CPUS`` pinned each run to its cores.

==============================================================  ===========  ============  ===========================
Command                                                         Cores        Wall time     Result
==============================================================  ===========  ============  ===========================
``make signoff CPUS=0-7``                                       0 to 7       87 min        SIGNOFF PASS for xtc (30
                                                                                           checks) and xtc_eco1 (31
                                                                                           checks); own checks pass
``make views check-views check-views-bad CPUS=8-14``            8 to 14      1.5 min       pass; four bad copies fail
``make eco1-views eco1-check-views CPUS=8-14``,                 8 to 14      2 min         pass; four bad copies fail
``make eco1-check-views-bad CPUS=8-14``
``signoff run signoff/xtc_eco1.toml --release -j 8``            0 to 7       33 min        SIGNOFF PASS, 31 checks
==============================================================  ===========  ============  ===========================

``make signoff`` ran release 1.1's stages from synthesis (18:46:38) to its
GDS (18:56:47), the ECO's stages to its GDS (18:59:31), then release
1.1's sign-off and own checks, then the ECO's sign-off and own checks.
The views ran while release 1.1's sign-off did, after both GDS were
written.

2. The same layouts
===================

Every layout DEF of release 1.1 equals R15's (SHA-256, first 16 digits):
2_floorplan bd03416058bca8b0, 3_place 4471025e63cb8c81, 4_cts
e52409c0ef5af448, 5_1_grt 96071a0d684cb8e6, 5_route e9e232ac21e484b4,
6_final 02a2c4d63c7c3603. Every DEF of the ECO equals R17's: 6_1_eco1
ecaff1108b6f956f, 6_2_eco1_route 37e94f4bc5ddcd5e, 6_3_eco1_repair and
6_final b9b6b506b9598295. The ECO's views (GDS, netlist, LEF, the three
Liberty views, slow SPEF) equal those of R17's build byte for byte, and
the ECO's LEF equals release 1.1's.

3. Sign-off
===========

``make signoff`` ran release 1.1's configuration (``signoff run
signoff/xtc.toml -j 8``, 18:59 to 19:36) and then the ECO's
(``signoff run signoff/xtc_eco1.toml -j 8``, 19:37 to 20:12):

::

    SIGNOFF PASS xtc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xtc_eco1: 31 passed; not applicable: rebuilt, levels, faults

Each record check compared its figures with ``runs/signoff.csv`` (xtc: 18
of 18 within their bounds, R14's rows; xtc_eco1: 18 of 18, R17's rows).
The check summaries are in ``runs/r18/xtc_summary.txt`` and
``runs/r18/xtc_eco1_summary.txt``; the worst setup path (func, slow) and
hold path (func, fast) of each are excerpts of sign-off's timing reports
in ``runs/r18/`` (``checks/signoff_excerpt.py``; the ECO's from the
release run's reports of the same layout).

==========================  ===================  ===================
Figure (sign-off)           Release 1.1          Release 1.2
==========================  ===================  ===================
setup slack, func, slow     +0.199 ns            +0.196 ns
hold slack, func, fast      +0.077 ns            +0.078 ns
power, workload, typical    77.93 mW             78.06 mW
standard-cell area          1,088,709 um2        1,089,279 um2
wire length                 7.304 m              7.316 m
synthesized cells           74,969               74,936
timed endpoints             35,074               35,101
frozen: cells added, moved  --                   40, 0
==========================  ===================  ===================

4. Own checks
=============

Both releases' own checks ran in ``make signoff`` on the same build and
passed:

==================================  =================================  =================================
Check                               Release 1.1                        Release 1.2
==================================  =================================  =================================
targets                             pass (placed database)             pass (final database)
clock report (macro advance)        pass                               pass
hold share                          1.342%                             1.342%
TopMetal2                           no shape                           no shape
via current (per cut), bad inputs   pass; both bad inputs fail         pass; both bad inputs fail
equivalence with the RTL            EQUIVALENT, synthesis and final    EQUIVALENT, synthesis and final,
                                                                       with the patched RTL
scan flush                          8 chains                           8 chains, 5,238 flops
four-state reset                    RTL and synthesis                  patched RTL and synthesis
record of the change, bad input     --                                 42 added, 0 start cells moved;
                                                                       the moved copy fails
==================================  =================================  =================================

The release sign-off of the ECO (``signoff run signoff/xtc_eco1.toml
--release -j 8``, 20:13 to 20:46, after ``make signoff``) gave:

::

    SIGNOFF PASS xtc_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its report.json has verdict PASS and release true; its figures equal
``make signoff``'s (setup +0.196 ns, hold +0.078 ns, 78.06 mW). Summary:
``runs/r18/xtc_eco1_release_summary.txt``.

5. Views
========

``make views`` and ``make eco1-views`` built the hand-off views of both
releases in ``build/views`` and ``build/views_eco1``. The view check
passed on each (every port within 1% of the flow's timing at every
corner), and failed on each of its four corrupted copies. The LEF of
release 1.2 equals release 1.1's byte for byte (``cmp``).

6. Not run
==========

- The kit's extra DRC rules and density were not run in either
  configuration: ``[decks] extra_rules = false``, as sign-off's release
  note gives for a design of over 10,000 cells.
- The ECO's bench checker C17 and the other bound checkers run only in
  the own runs (``make eco1-bench``), since sign-off's bench refuses
  binds; they ran in R17's build and in CI's rehearsal, not in R18.
