.. ===========================================================================
.. r27_make_signoff.rst : one make signoff of all five databases
.. ===========================================================================

==================================================================
R27: one ``make signoff`` of all five databases from a fresh clone
==================================================================

Run R27 is the one command that the requirements define as sign-off:
``make signoff`` from a clean checkout, which rebuilds every level to GDS,
ECOs included, runs the sign-off command on each configuration and the
project's own checks on each database. It ran once, from a fresh clone of
commit 6879f79 whose ``build/`` was a plain empty folder (no link to the
build cache).

1. Command
==========

==========================  ===================================================
Item                        Value
==========================  ===================================================
clone                       ``git clone`` of main at commit 6879f79 into a new
                            folder; ``mkdir build`` (empty, not a link)
command                     ``make signoff``, no variable on the command line
thread counts               the Makefile's: 8 threads for every stage and for
                            each sign-off (``-j 8``), 7 for detailed routes
cores                       releases lane 0 to 7, revision B's lane 8 to 14
                            (``SIGNOFF_CPUS_RELEASES``, ``SIGNOFF_CPUS_REVB``);
                            revision B's sign-off and its checks unpinned
start                       2026-12-27 16:04:18 UTC
end                         2026-12-27 19:13:48 UTC (3 h 9 min 30 s)
exit status                 0; last line "signoff: five configurations
                            signed off, own checks passed" (reworded after
                            the run, section 6)
==========================  ===================================================

``make signoff`` first made release 1.1's synthesis, both patched copies
and ECO 2's synthesis (16:04:18 to 16:04:41). Two lanes then ran side by
side, each on its own cores; revision B's sign-off waited for both. The
following table gives each part's times, read from the files' times in
the clone's ``build/`` and from the make log.

===========================================  ========================  ===================
Part                                         Lane                      Time (UTC)
===========================================  ========================  ===================
release 1.1, 1.2, spare base, ECO 2 to GDS   releases (cores 0 to 7)   16:04:41 to 16:18:30
sign-off of ``signoff/xtc.toml``             releases                  16:18:31 to 16:49:18
release 1.1's own checks                     releases                  16:49:18 to 16:52:06
sign-off of ``signoff/xtc_eco1.toml``        releases                  16:52:06 to 17:24:37
release 1.2's own checks                     releases                  17:24:37 to 17:27:06
sign-off of ``signoff/xtc_spare.toml``       releases                  17:27:06 to 17:57:07
spare base's own checks                      releases                  17:57:07 to 17:59:23
sign-off of ``signoff/xtc_eco2.toml``        releases                  17:59:23 to 18:33:42
ECO 2's own checks                           releases                  18:33:42 to 18:39:09
revision B: floorplan to detailed route      revision B (8 to 14)      16:04:41 to 16:33:22
revision B: routed repair (five rounds)      revision B                16:33:22 to 17:42
and final stage
sign-off of ``signoff/xtc_b.toml``           after both lanes          18:39:09 to 19:09:36
revision B's own checks, both releases'      after both lanes          19:09:36 to 19:13:48
views, drop-in comparisons
===========================================  ========================  ===================

Revision B's routed repair gave the same rounds as run R25 (run record
R25, section 3): setup -0.682, -0.170, -0.016, +0.052 and +0.052 ns; hold
0.040, 0.040, 0.041, 0.041 and 0.041 ns; slew misses 2, 1, 1, 1 and 0.

2. Sign-off
===========

Each configuration's whole sign-off ran with ``-j 8`` into its own
folder under ``build/signoff/``. The summaries are in ``runs/r27/``, cut
from the make log by ``checks/signoff_summaries.py``. Every figure that
a run printed equals the one that ``runs/signoff.csv`` holds for that
configuration, to the printed digits (the rows that the ``--record``
runs R14, R17, R19, R20 and R25 wrote).

==========================  ==========================  =============  ===================================
Configuration               Database                    Verdict        Checks
==========================  ==========================  =============  ===================================
``signoff/xtc.toml``        release 1.1                 SIGNOFF PASS   30 passed; not applicable: frozen,
                                                                       rebuilt, levels, faults
``signoff/xtc_eco1.toml``   release 1.2 (ECO 1)         SIGNOFF PASS   31 passed; not applicable: rebuilt,
                                                                       levels, faults
``signoff/xtc_spare.toml``  release 1.3's spare base    SIGNOFF PASS   31 passed; not applicable: rebuilt,
                                                                       levels, faults
``signoff/xtc_eco2.toml``   release 1.3 (ECO 2)         SIGNOFF PASS   31 passed; not applicable: rebuilt,
                                                                       levels, faults
``signoff/xtc_b.toml``      revision B (release 2.0)    SIGNOFF OPEN   29 passed; open: goals (7 of 10 items);
                                                                       not applicable: frozen, rebuilt,
                                                                       levels, faults
==========================  ==========================  =============  ===================================

==========================  ============  ===========  =========  ==============
Configuration               Setup (slow)  Hold (fast)  Power      Synthesized
==========================  ============  ===========  =========  ==============
``signoff/xtc.toml``        +0.199 ns     +0.077 ns    77.934 mW  74,969 cells
``signoff/xtc_eco1.toml``   +0.196 ns     +0.078 ns    78.057 mW  74,936 cells
``signoff/xtc_spare.toml``  +0.196 ns     +0.079 ns    78.084 mW  74,936 cells
``signoff/xtc_eco2.toml``   +0.195 ns     +0.080 ns    78.191 mW  75,073 cells
``signoff/xtc_b.toml``      +0.130 ns     +0.065 ns    77.910 mW  75,073 cells
==========================  ============  ===========  =========  ==============

3. Own checks
=============

``make signoff`` ran the project's own checks after each sign-off, each a
make target that stops the command on a failure. Every one passed, and
every bad input failed as it must. The figures are those of the make
log.

=======================================  ===================================================================
Target (database)                        Result in R27
=======================================  ===================================================================
``check-targets`` (1.1)                  targets: pass (die 2,238.72 x 1,493.10 um, 56.00%, macros, pins,
                                         chains)
``check-clock``, ``check-hold``,         clock report: pass; hold share: pass; tm2 check: pass
``check-tm2`` (1.1)
``check-via-em``, ``check-via-em-bad``   via current: pass; currents x100 fail (5,547 vias over), a short
(1.1)                                    line fails (unparsed line)
``equiv``, ``scan-flush``, ``reset-x``   EQUIV PASS (synthesis and final netlist), SCAN FLUSH PASS (8 of 8
(1.1)                                    chains), RESET X PASS
``eco1-checks``, ``eco1-check-via-em``   EQUIV PASS, RESET X PASS, targets, clock report, hold share, tm2,
(1.2)                                    via current: pass; SCAN FLUSH PASS; bad via inputs fail
``eco1-record``, ``eco1-record-bad``     record: pass; a moved start cell fails
(1.2)
``spare-checks``,                        targets, hold share, tm2, clock report, via current: pass; SCAN
``spare-check-via-em``,                  FLUSH PASS; EQUIV PASS; record: pass; a moved start cell fails
``spare-record``, ``spare-record-bad``
(spare base)
``spare-check-targets-bad``,             the renamed and the clocked spare fail the targets check and the
``spare-scan-flush-bad``,                scan flush; a delay cell joined to a flop counts as a hold cell
``spare-hold-share-bad`` (spare base)
``eco2-checks``, ``eco2-equiv-layout``,  EQUIV PASS (synthesis and final netlist), RESET X PASS, targets,
``eco2-check-via-em``, ``eco2-record``,  hold share, tm2, clock report, via current: pass; SCAN FLUSH PASS;
``eco2-record-bad`` (ECO 2)              record: pass; a moved cell fails
``eco2-gds-xor``, ``eco2-gds-xor-bad``   gds xor: pass; a copy with one polygon changed on layer 1/0 fails
(ECO 2)
spare rule's bad copies (ECO 2)          the renamed and the clocked spare fail the targets check and the
                                         scan flush
``revb-checks``, ``revb-check-via-em``   targets, clock report, hold share (1.475%), tm2: pass; EQUIV PASS;
(revision B)                             SCAN FLUSH PASS (8 of 8 chains, 136 spare flops outside them); via
                                         current: pass (0 over per cut, 44 vias over by the area reading);
                                         bad via inputs fail
``revb-spare-record`` (revision B)       136 groups, 2,584 cells; median 51.6 um, 99th percentile 105.7 um,
                                         worst 139.2 um
spare rule's bad copies (revision B)     the renamed and the clocked spare fail the targets check and the
                                         scan flush
``eco2-views``, ``revb-views``,          both releases' views written; views check of revision B: pass
``revb-check-views``
``revb-lef-compare``,                    lef compare: PASS (0 failing differences, 84 notes); a moved pin,
``revb-lef-compare-bad``                 no pins, a truncated file and an obstruction outside the outline
                                         fail; an obstruction inside passes, as it must
``revb-lib-windows``,                    the port windows written (1,408 figures a corner); a missing pin,
``revb-lib-windows-bad``                 a missing corner, a bad number and a short table row fail
=======================================  ===================================================================

4. Databases
============

Every final DEF, netlist and GDS of the clone equals the one that runs
R21 (releases 1.1 to 1.3) and R25 (revision B) signed off. The reference
list ``runs/r27/reference.sha256`` holds the SHA-256 of those files,
taken from the build that R21's clone matched byte for byte and that R25
built; ``sha256sum -c runs/r27/reference.sha256`` in the clone's
``build/`` printed OK for all 15 files. The same command on a copy of
release 1.1's final netlist with one space added printed FAILED and
exited 1.

==================  ==============  ==================  ==================  ==================
Database            Run             ``6_final.def``     ``6_final.v``       ``6_final.gds``
==================  ==============  ==================  ==================  ==================
release 1.1         R21 (R15)       02a2c4d63c7c3603    8617a91e72699390    12318e2440388f5a
release 1.2         R21 (R18)       b9b6b506b9598295    ddb62a42f002b4d3    88dbe84ac9fcece0
spare base          R21 (R19)       dc31b1deef8c038b    a198595037e0d531    fbd6dc59c8f675a0
ECO 2 (release      R21 (R20)       df502188f5efc64f    844835aabe03031f    b35a390ec1d15ad3
1.3)
revision B          R25             81cb3a778ed9e01a    ea9a1200d007e43b    a8f74fa61579dd58
==================  ==============  ==================  ==================  ==================

The table gives the first 16 hexadecimal digits; the reference list holds
all 64. Every one is equal in the clone.

Commit 6879f79 changed comments in revision B's flow scripts
(``flow/xtc_b/clock.tcl``, ``spares.tcl``, ``eco.tcl``) and in its
sign-off configuration, and the Makefile's ``signoff`` target. The three
scripts are inputs of revision B's layout stages, so R27 rebuilt those
stages with the new comments; the equal hashes show that the comments
changed no layout.

5. Release 1.3's hand-off views
===============================

``make signoff`` wrote release 1.3's views (``make eco2-views``, into
``build/views_eco2``) and revision B's. Their check ran in the clone
after it, at 19:27 UTC: ``make eco2-check-views eco2-check-views-bad``,
exit 0. The view check passed: every port within 1% of the flow's timing
at each corner, the largest difference 0.0069 ns. Its four bad copies
(a LEF pin direction, a LEF bus, a Liberty corner, a missing view) each
failed, as they must.

All 22 view files equal release 1.3's views of run R21's build:
``runs/r27/views_eco2.sha256`` holds their SHA-256, and ``sha256sum -c``
on it printed OK for each in both folders. The integration notes,
section 11.6, give them.

The clone's ``make revb-lib-windows`` wrote the integration notes' table
of revision B's port windows again. Its tables and the views' hashes in
it equal the committed file's; only the name of the run in its header
differs ("make signoff" for "run R25"), so the committed file stays.

6. Commits after 6879f79
========================

The commits after 6879f79 change no input of a layout stage, no RTL, no
constraint and no sign-off configuration: ``flow/``, ``rtl/``,
``constraints/`` and the ``signoff/*.toml`` files that sign-off reads are
as R27 ran them, except a comment in ``signoff/xtc_b_extra.toml``, the
extra DRC check's configuration, which R27 does not run. They change:

- documents and run records, the README and its picture (release 1.3's
  final layout, drawn by ``make final-picture-small`` from run R21's
  build, whose final DEF R27's equals);
- the reasons of the three rows of ``signoff/pending`` (their keys are
  unchanged);
- comments of four own checks (``checks/hold_share.tcl``,
  ``checks/scan_flush/scan_flush.tcl``, ``checks/spare_bad.tcl``,
  ``checks/targets.tcl``);
- new scripts: ``checks/power_corners.tcl`` and ``checks/power_corners.mk``
  (the power measurement at each corner, not part of ``make signoff``)
  and ``checks/signoff_summaries.py`` (the excerpts of section 2);
- the Makefile: the README picture's target, the include of the power
  measurement, and the last line of ``make signoff``, which read "five
  configurations signed off" though revision B's verdict is SIGNOFF
  OPEN; it now says that the five sign-off runs ended and points to
  their SIGNOFF lines.

7. What R27 did not run
=======================

- The release sign-offs (``signoff run ... --release``) are not part of
  ``make signoff``. Runs R15, R18 and R21 ran them for releases 1.1 to
  1.3 on databases equal to R27's. Revision B's cannot pass while its
  goals are open.
- The kit's extra DRC rules are not part of ``make signoff``. Runs R24
  (release 1.3) and R25c (revision B) ran them on final GDS files equal
  to R27's: 0 markers of 862 rules. Density was checked in neither.
- ``make signoff`` builds the views of release 1.3 and revision B only;
  the views of releases 1.1 and 1.2 were not built again.
- The power measurement at each corner (``make power-corners``) is not
  part of ``make signoff``; it fails its calibration (integration notes,
  section 12.3).

8. CI rehearsal R28
===================

Run R28 ran ``.ci/run`` from a fresh clone of commit 9cc2a77 (the later
commits change documents only), after R27 had ended and with nothing
else running: ``env -i`` with the machine's PATH, PDK_ROOT, FLOW_HOME
and PYTHON_EXE, HOME at /nonexistent. It passed in 2,020 s (34 minutes):
"test: 3 of 3 lanes passed", the lock check first (LOCK PASS, 0 of 30
locked files changed), revision B's lane last.

The landing that followed failed in CI on a full disk, since R27's and
R28's build folders were still on the machine. Run record R29 to R31 and R33
gives the cause, the free-space check that followed and CI's time since.
