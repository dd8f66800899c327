.. ===========================================================================
.. runs.rst : table of layout and sign-off runs
.. ===========================================================================

=============
Runs of xtc
=============

1. Table
========

The following table lists every run that decided something. Times are
UTC, on 2026-12-25 for R1 to R4, on 2026-12-26 for R5 to R18 and on
2026-12-27 for R19 to R33. Setup and hold are worst slacks in func mode at the slow
and fast corners, in ns. Overflow is in global-route tracks. DRC is the
router's checker count. Area is the standard-cell area in um2.

====  =====  ========  ===================  ========  =======  =======  ========  =====  =========  ===================
Run   Time   Commit    Stage reached        WNS       TNS      Hold     Overflow  DRC    Area       Record
====  =====  ========  ===================  ========  =======  =======  ========  =====  =========  ===================
R1    19:36  d0c0a63   synthesis            --        --       --       --        --     918,998    r01_synthesis
R2    20:23  d0c0a63   placement            +0.110    0        --       --        --     1,035,357  r02_floorplan
R3    20:50  d0c0a63   final (trial)        -0.349    -26.99   -0.032   0         0      1,096,594  r03_first_route
R4    22:38  4857d1c   whole sign-off       -0.273    -4.53    -0.058   0         0      1,102,900  r04_whole_signoff
R5    01:40  9e07097   global route (56%)   --        --       --       2,136     --     --         r06_floorplan_56
R6    02:35  9e07097   global route         -1.437    --       --       3,200     --     --         r07_closure
R7    03:25  30d904f   whole sign-off       +0.132    0        +0.029   0         0      1,124,886  r07_closure
R8    04:08  2dc5573   whole sign-off       +0.134    0        +0.029   0         0      1,125,300  r07_closure
R9    05:48  patches   global route (56%)   -2.230    --       -0.064   258       --     1,113,584  r09_floorplan_56_slices
R10   06:22  5e26d66   whole sign-off       +0.134    0        +0.029   0         0      1,125,300  r10_signoff
R11   07:11  7cd0dbc   release sign-off     +0.134    0        +0.029   0         0      1,125,300  r10_signoff
R12   09:04  8b60aa0   rebuild, sign-off    +0.134    0        +0.029   0         0      1,125,300  r12_rebuild
R13   10:44  patch     global route (56%)   +0.024    --       +0.027   1         --     1,096,302  r13_locked_die
R14   13:37  4775588   whole sign-off       +0.199    0        +0.077   2         0      1,088,709  r14_locked_die_routed
R15   14:15  f5b09a4   release sign-off     +0.199    0        +0.077   2         0      1,088,709  r15_release
R16   17:23  a6b6662   ECO 1 sign-off       +0.198    0        +0.076   --        0      1,089,200  r16_eco1
R17   18:15  13722cd   ECO 1 sign-off       +0.196    0        +0.078   --        0      1,089,279  r16_eco1
R18   18:46  3dce22f   release sign-off     +0.196    0        +0.078   --        0      1,089,279  r18_release12
R19   00:52  08e67fb   spare base sign-off  +0.196    0        +0.079   --        0      1,118,200  r19_spare
R20   01:26  08e67fb   ECO 2 sign-off       +0.195    0        +0.080   --        0      1,118,200  r20_eco2
R21   02:40  0b9ae63   release sign-off     +0.195    0        +0.080   --        0      1,118,200  r21_release13
R22a  05:59  3a417db   detailed route       -0.278    --       --       7         81     --         r22_revb
R22b  06:13  767fea8   routed repair        -0.369    --       --       7         0      --         r22_revb
R22c  07:11  e83f09b   routed, probe        -0.457    --       +0.072   4         0      --         r22_revb
R23   07:31  31bceb0   CI rehearsal         --        --       --       --        0      --         r22_revb
R24   05:15  56ce493   extra DRC (1.3)      --        --       --       --        0      --         extra_drc_r13
R25a  11:08  6688cfa   routed repair, hand  +0.052    0        +0.041   --        0      --         r25_revb_closure
R25b  13:42  560d06d   whole sign-off (B)   +0.130    0        +0.065   --        0      1,122,049  r25_revb_closure
R25c  12:14  6973905   extra DRC (B)        --        --       --       --        0      --         r25_revb_closure
R26   14:30  41015e3   CI rehearsal         --        --       --       --        0      --         r25_revb_closure
R27   19:14  6879f79   make signoff (all)   +0.195    0        +0.080   --        0      1,118,200  r27_make_signoff
R28   20:03  9cc2a77   CI rehearsal         --        --       --       --        0      --         r27_make_signoff
R29   21:17  3a130b4   CI rehearsal         --        --       --       --        0      --         r29_ci_time
R30   21:51  8cbfd8c   CI rehearsal         --        --       --       --        0      --         r29_ci_time
R31   22:24  f00b563   CI rehearsal         --        --       --       --        0      --         r29_ci_time
R32   22:36  c7e8417   views: drivers       --        --       --       --        --     --         r32_view_drivers
R33   23:09  aa3499d   CI rehearsal         --        --       --       --        0      --         r29_ci_time
R34   04:55  de73c88   rebuild (all five)   --        --       --       --        0      --         r34_repair_gate
R35a  04:59  de73c88   sign-off, views 1.3  +0.195    0        +0.080   --        0      1,118,200  r35_signoff_views
R35b  06:05  de73c88   sign-off, views B    +0.130    0        +0.065   --        0      1,122,049  r35_signoff_views
R35c  06:16  de73c88   sign-off, views 1.1  +0.199    0        +0.077   --        0      1,088,709  r35_signoff_views
R35d  06:37  de73c88   sign-off, views 1.2  +0.196    0        +0.078   --        0      1,089,279  r35_signoff_views
R36   07:15  d8b0ad3   CI rehearsal         --        --       --       --        0      --         r34_repair_gate
R37   09:41  c714926   make signoff (all)   +0.195    0        +0.080   --        0      1,118,200  r37_make_signoff
====  =====  ========  ===================  ========  =======  =======  ========  =====  =========  ===================

R2's slack has ideal clocks and estimated wires. R3's figures are from a
sign-off timing run (``--only timing``) on the trial layout, with extracted
parasitics. The flow's own figures for the same layout were +0.045 ns setup
and +0.059 ns hold. R4's figures are from the whole sign-off run. Its
overflow is that of detailed routing, and the R4 synthesis (75,132 cells)
is the one that the README names. ``runs/signoff.csv`` holds R4's figures,
written by the sign-off command.

R5 stands for the attempts at the 56% outline (R5a to R5j in its
record); its overflow is the best of them, in tracks over the global
router's derated capacity. R6 stands for the read-tree attempts on the
fallback arrangement (R6a to R6d); its figures are the probe that routed
globally. R7 and R8 ran ``make final`` with 10 threads and then the whole
sign-off run (``signoff run signoff/xtc.toml -j 11 --record``, 27 minutes).
R8 differs from R7 by the ECO's port buffers alone. R9 stands for the
fourth attempt at the 56% outline (R9a to R9f in its record), on the
attempt's branch commits, which the record's patches hold. Its slack and
area are R9f's at global route after repair, and its overflow is R9d's,
the best of them. R10 is the whole sign-off run on R8's layout with the
bench of commit 5e26d66. R11 is the release run, ``make signoff`` from a
fresh clone of commit 7cd0dbc whose ``build/`` was a link to the build
cache, so that no stage was rebuilt: it signed off R8's cached layout. ``runs/signoff.csv``
holds R10's figures, written by the sign-off command; they equal R8's and
R11's.
R12 is the rebuild of release 1.0: ``make signoff THREADS=10`` from a
fresh clone of commit 8b60aa0 with a plain empty ``build/``, every stage
rebuilt from the committed files (41 minutes); its final DEF equals R8's
and its figures R10's. R13 stands for the fifth attempt at the 56%
outline (R13a to R13q in its record), on this commit with the record's
patch; its figures are R13m's at global route after repair, and its
overflow is the router's count of gcell edges over the 5%-derated
capacity. Its area is the standard-cell area of R13m's global-route
database.
R14 is the detailed route and closing of the fifth attempt's layouts on
the locked die (run record R14): R13m and R13o rebuilt from committed
files with 8 threads, R13o routed with 7 threads to 0 violations and
closed by the ECO, then the whole sign-off run with ``--record`` on the
released flow's rebuild of R13o (same final DEF) at commit 4775588. Its
overflow is the router's count of gcell edges over the 5% derate, none
short of free tracks. Its area is the standard-cell area of the final
layout.
R16 and R17 are ECO 1 (release 1.2) on release 1.1's final database, each
judged by the whole sign-off of the ECO's configuration (run record
R16/R17). R16 failed on the clock tree's port skew (0.758 ns) and had no
record row; R17 passed with 30 checks and wrote the ECO's record rows. An
ECO has no global-route overflow of its own: it routes its changed nets
on release 1.1's routes. Area is sign-off's cell area; R16's was read as
1.0892e+06 um2 from its summary line only.

R18 is release 1.2's run: ``make signoff`` from a fresh clone of commit
3dce22f with a plain empty ``build/`` (8 threads, 7 for the detailed
routes; 87 minutes), which rebuilt release 1.1 and the ECO and signed off
both configurations, the views of both releases and their checks, and
``signoff run signoff/xtc_eco1.toml --release``. Its figures are release
1.2's; release 1.1's in the same run equal R15's. Every DEF equals R15's
and R17's.

R19 and R20 are release 1.3's two steps, the spare base and ECO 2, each
signed off with ``--record`` on the build cache. R21 rebuilt all four
databases from a fresh clone (every DEF equal to R18's, R19's and R20's),
signed off the spare base again with the record compared, and ran the
release sign-off of ECO 2.

R15 is release 1.1's run: ``make signoff`` from a fresh clone of commit
f5b09a4 with a plain empty ``build/`` (8 threads, 7 for the detailed
route; 36 minutes, of them 7.5 for every stage to the GDS), the views and
their check, and ``signoff run signoff/xtc.toml --release``. Every DEF
equals R14's, and its figures R14's.

R22a to R22c are revision B's layout runs (release 2.0). R22a's and
R22b's WNS are the global route's and the routed extraction's before the
repair; R22a's detailed route stopped at 81 violations. R22c's slack is
sign-off's on its routed layout before the routed repair (``--only
clocks,power,slack,goals``, a copy of ``signoff/xtc_b.toml`` naming
``build/xtc_b/5_route.def``); its routed repair did not finish. R22b ran
the flow that 767fea8 committed, R22c that of e83f09b up to the detailed
route (the CI rehearsal R23 built the same stages again at 31bceb0,
their DEFs equal), and its routed repair the later eco.tcl of the
commits after f73e9ae. R23 ran ``.ci/run`` from a
fresh clone of 31bceb0 with an empty build folder: exit 0 in 2,430 s.
R24 is sign-off's drc check with the kit's extra rules on release 1.3's
final GDS (``signoff/xtc_r13_extra.toml``, ``--only drc``): pass, 0
markers.

R25a to R25c are revision B's routed repair and sign-off (release 2.0).
R25a is rounds 2 to 5 of the routed repair by hand, from the first
round's database (rounds 2 to 4 with the script of 6688cfa, round 5 with
that of 6973905); its slacks are the flow's, on its own extraction.
R25b is the whole sign-off of ``signoff/xtc_b.toml`` with ``--record`` on
the final database that ``make revb`` built at 560d06d, equal byte for
byte to R25a's: SIGNOFF OPEN, every failure a goal in
``signoff/pending``. R25c is sign-off's drc check with the kit's extra
rules on that GDS (``--only drc``, a copy of
``signoff/xtc_b_extra.toml`` naming R25a's equal copy).
R26 ran ``.ci/run`` from a fresh clone of 41015e3 with an empty build
folder: exit 0 in 1,984 s; its DEFs of release 1.1's final stage and of
revision B's tree, global and detailed route equal the development
build's.
R27 is ``make signoff`` from a fresh clone of 6879f79 with a plain empty
``build/`` (3 h 9 min, exit 0): all five databases rebuilt, their final
DEF, netlist and GDS equal to R21's and R25's; SIGNOFF PASS for the four
configurations of releases 1.1 to 1.3, SIGNOFF OPEN for revision B with
its three goals only; every own check passed. Its row gives release 1.3's
figures (ECO 2's configuration); revision B's are R25b's.
R28 ran ``.ci/run`` from a fresh clone of 9cc2a77 with an empty build
folder and an empty environment but the machine's PATH, PDK_ROOT,
FLOW_HOME and PYTHON_EXE (HOME at /nonexistent), after R27 had ended and
with nothing else running: exit 0 in 2,020 s, 3 of 3 lanes.
R29 to R31 ran ``.ci/run`` the same way, after the landing that
followed R28 had failed in CI on a full disk. R29 (3a130b4) added the
free-space check: exit 0 in 1,953 s. R30 (8cbfd8c) gave revision B's
lane the bench lane's cores too: 1,776 s. R31 (f00b563) ran revision B's
early check beside its routing steps and its bench in the bench lane:
1,781 s. Every compared DEF equals the development build's.
R32 wrote release 1.3's timing models again with every port undriven and
found them equal to the hand-off models; a session with two corners
stops. The hand-off views, written again, equal R27's.
R33 ran ``.ci/run`` from a fresh clone of aa3499d, with R31's lanes:
exit 0 in 1,917 s, every lane later than in R31; every compared DEF
equals the development build's.
R34 rebuilt all five databases on a new machine, whose build cache was
empty, with the routed repair counting its own router violations: every
final DEF, netlist and GDS equals R27's, and each repair round left 0
violations. Its DRC column is that count.
R35a to R35d are the whole sign-off runs of release 1.3, revision B,
release 1.1 and release 1.2 on R34's databases, one at a time, and the
timing views written on each (run record R35). Their figures equal
R20's, R25b's, R14's and R17's. The commit is that of the layout scripts
that built R34's databases.
R36 ran ``.ci/run`` from a fresh clone of d8b0ad3, as R33, with nothing
else running: exit 0 in 1,447 s on the machine of R34, 3 of 3 lanes;
every compared DEF equals the development build's.
R37 is ``make signoff`` from a fresh clone of c714926 (exit 0, 8,382 s);
its row gives release 1.3's figures.

