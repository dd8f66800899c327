.. ===========================================================================
.. r12_rebuild.rst : release 1.0 rebuilt from the committed files
.. ===========================================================================

=====================================================
R12: release 1.0 rebuilt from a fresh clone
=====================================================

R11 ran ``make signoff`` in a clone whose ``build/`` was a link to the
build cache. Every stage's content key matched there, so no stage was
rebuilt from the committed files: R11 signed off the cached databases of
run R8. R12 is the rebuild that R11 was not. It is the project's record
of release 1.0 built from the committed files alone.

1. What was run
===============

- A fresh clone of commit 8b60aa0 (the release 1.0 commit with its last
  document changes), beside the locked copy, so that the lock check
  applies.
- ``build/`` a plain empty folder, not a link to the build cache.
- An empty HOME.
- ``make signoff THREADS=10``: synthesis, every layout stage, the whole
  sign-off run and the own checks.

It started at 08:23 UTC on 2026-12-26 and ended after 40 minutes 52 seconds
of wall time (597% of a core on average, 8.7 GB at most). The layout
stages took 8 minutes (synthesis done at 08:23:38, GDS at 08:31:33). The
sign-off run took 30 minutes; two layout trials of run R13 shared the
machine with it for part of that time.

2. Result
=========

The final DEF of R12 equals the one in the build cache, byte for byte
(SHA-256 cd3a57c1...5b8c for both): the flow rebuilds R8's layout from the
committed files at 10 threads. Sign-off ended:

::

    SIGNOFF OPEN xtc (not signed off): 29 passed; open: goals;
        not applicable: frozen, rebuilt, levels, faults

The lock check passed (3 of 3), since the clone stood beside the locked
copy. The open goal is the locked die area, 3,490,631 um2 against at most
3,350,000 um2, as in R10 and R11. Timing, power and IR drop are R10's:
setup +0.134 ns, hold +0.029 ns, 80.281 mW, IR drop 0.098%.

The own checks of ``make signoff`` passed on R12's build:

=====================  ==============================================
Check                  Result
=====================  ==============================================
targets                pass; starting utilization 51.98% listed
clock report           pass; every macro inside its window
hold share             1.924% (1,864 hold cells, 21,648 um2)
TopMetal2              no shape
eqcheck, synthesized   EQUIVALENT
eqcheck, final         EQUIVALENT (scan_en held at 0)
scan flush             8 of 8 chains, 5,235 scan flops
four-state reset       pass on the RTL and the synthesized netlist
=====================  ==============================================

``make views`` and ``make check-views`` were not run in R12; R11's views
came from the same layout.
