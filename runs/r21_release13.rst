.. ===========================================================================
.. r21_release13.rst : release 1.3 from a fresh clone
.. ===========================================================================

==============================================================
R21: release 1.3 from a fresh clone
==============================================================

Run R21 rebuilt all four databases (release 1.1, release 1.2, the spare
base and ECO 2) from a fresh clone of commit 5057abb whose ``build/`` was
a plain empty folder, compared every final DEF and netlist with the
builds of runs R18 (releases 1.1 and 1.2), R19 and R20, ran the own
checks of both new databases and the views of ECO 2 in the clone, the
whole sign-off of the spare base, and the release sign-off of ECO 2.
The clone was brought to commit 0b9ae63 (run records and the figures
that R20 recorded in ``runs/signoff.csv``; no input of a stage changed)
before its sign-off runs.

1. Commands
===========

Every command ran in the clone's root with the Makefile's thread counts:
8 threads for every stage and for sign-off (``-j 8``), 7 for the
detailed routes; ``CPUS`` or ``taskset`` pinned each run to its cores.

=============================================  ========  ==========  ===================================
Command                                        Cores     Wall time   Result
=============================================  ========  ==========  ===================================
``make final eco1 spare eco2 CPUS=8-14``       8 to 14   17 min      the four databases to GDS
own checks of both new databases (below)       8 to 14   15 min      pass; every bad copy fails
``signoff run signoff/xtc_spare.toml``         0 to 7    36 min      SIGNOFF PASS xtc_spare, 31 checks
                                                                     (record compared with R19's 16
                                                                     figures)
``signoff run ... --release``                  0 to 7    38 min      ECO 2's configuration
                                                                     (``signoff/xtc_eco2.toml``):
                                                                     SIGNOFF PASS xtc_eco2, 31 checks,
                                                                     release bars; report verdict PASS
                                                                     with release true
=============================================  ========  ==========  ===================================

Every sign-off ran with ``-j 8``; the release run wrote to
``build/signoff/xtc_eco2_release``. The own checks were ``make
spare-checks spare-record spare-record-bad spare-check-targets-bad
spare-scan-flush-bad spare-hold-share-bad eco2-checks eco2-paths
eco2-record eco2-record-bad eco2-gds-xor eco2-gds-xor-bad eco2-views
eco2-check-views eco2-check-views-bad``, each passing (their figures equal
those of run records R19 and R20). Summaries of both sign-off runs are in
``runs/r21/``.

The build started at 01:27 UTC; the spare base's sign-off at 02:03; the
release sign-off at 02:40. The CI rehearsal of commit a173179 (its own
fresh clone on the build cache, cores 8 to 14, 02:17 to 02:44) ran beside
the sign-off runs and slowed them.

2. Rebuilt databases
====================

Every final DEF and netlist of the clone equals the build that runs R18,
R19 and R20 signed off, byte for byte (``cmp``):

==================================  ==========================  ==========
Database                            Files                       Equal
==================================  ==========================  ==========
release 1.1 (``build/xtc``)         ``6_final.def``, ``.v``     yes
release 1.2 (``build/xtc_eco1``)    ``6_final.def``, ``.v``     yes
spare base (``build/xtc_spare``)    ``6_final.def``, ``.v``     yes
ECO 2 (``build/xtc_eco2``)          ``6_final.def``, ``.v``     yes
==================================  ==========================  ==========

The ECO 2 LEF of the clone's views equals release 1.2's byte for byte.

3. What R21 did not run
=======================

- ``make signoff`` as one command, which runs the four configurations
  one after another (about 2.5 hours with the own checks), did not fit in
  the session with the release sign-off after it. Releases 1.1's and
  1.2's configurations were not run again in the clone: their databases
  equal R18's, which signed them off. The spare base's configuration ran
  whole in the clone; ECO 2's ran whole in R20 on the same database and
  as the release sign-off here.
- The views of releases 1.1 and 1.2 were not built again.
