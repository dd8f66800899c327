.. ===========================================================================
.. commands.rst : make targets of the block, the build folder and threads
.. ===========================================================================

======================================
Rochefort-XTC build and check commands
======================================

This document lists the make targets of the block and what each does. It
gives no results: the run records and the document on the status of the
releases give them. The commands need the machine's sign-off command
``signoff``, the machine's synthesis, layout, simulation and equivalence
tools (``tools/README.rst`` names them and their versions) and the IHP
SG13G2 kit in ``$PDK_ROOT``.

1. Make targets
===============

The following table gives the make targets of everyday use and of the
documents, in the order of the releases: release 1.1, release 1.2 (ECO 1),
release 1.3's spare base and release 1.3's ECO 2. A stage target builds
one stage and what it needs. A stage is redone only when the content of
its inputs changes.

==================================  ====================================================================================
Command                             What it does
==================================  ====================================================================================
``make test``                       the CI test (``.ci/run`` calls it, from an empty build folder). First the locked
                                    files, both patched copies and ECO 2's synthesis; then three lanes side by side,
                                    each pinned (``TEST_CPUS_BENCH``, ``TEST_CPUS_RELEASES``, ``TEST_CPUS_REVB``:
                                    12-14, 0-6 and 7-14; revision B shares the bench's cores), whose steps run in order, the first
                                    failure stopping the lane and the test. Bench lane: ``make bench``, ``make
                                    eco1-bench``, ``make eco2-bench``, sign-off's bench on revision B's configuration. Releases lane: release 1.1's synthesis, floorplan
                                    and placement; the budget script on two bad boundary tables; the early sign-off
                                    check; the targets check and its bad copy; the route watcher's and the route gate's
                                    checks; the stages to GDS, the flow's status (the router violations of the routed
                                    repair's last round, and slack) and its bad input (``flow-status-bad``, one violation
                                    marker added to a copy of that round's report); the clock, hold-buffer and
                                    TopMetal2 checks; equivalence; the formal proof of the hold register's full-flag
                                    reset and its bad copies; the scan flush and the four-state reset; release 1.2's
                                    stages, record, bad record and equivalence; the spare base's stages, record, bad
                                    record and the spare rule's bad copies; ECO 2's stages, record, bad record,
                                    equivalence, and the GDS XOR with its bad copy. Revision B lane: floorplan and
                                    placement; its early sign-off check beside the stages through detailed routing; the
                                    equivalence of the routed netlist with the twice-patched RTL. Its last line, "test: 3 of 3 lanes passed", is reached only when
                                    every lane passed
``make signoff``                    every stage of release 1.1, of release 1.2 (ECO 1), of the spare base, of ECO 2 and
                                    of revision B; then, for each in turn, the whole sign-off run of its configuration
                                    and the own checks on it. After synthesis and both patched copies, two lanes run
                                    side by side, each pinned to cores of its own (``SIGNOFF_CPUS_RELEASES``,
                                    ``SIGNOFF_CPUS_REVB``: 0-7 and 8-14): releases 1.1 to 1.3 with their four sign-offs
                                    one after another, and revision B's layout; revision B's sign-off follows when both
                                    end, so one whole sign-off runs at a time. Release 1.1 (``signoff/xtc.toml``): targets, clock report,
                                    hold share, TopMetal2, via current and its bad inputs, equivalence, scan flush,
                                    four-state reset. Release 1.2 (``signoff/xtc_eco1.toml``): ``eco1-checks``,
                                    ``eco1-check-via-em``, ``eco1-record``, ``eco1-record-bad``. Spare base
                                    (``signoff/xtc_spare.toml``): ``spare-checks``, ``spare-check-via-em``, ``spare-
                                    record``, ``spare-record-bad``, ``spare-check-targets-bad``, ``spare-scan-flush-
                                    bad``, ``spare-hold-share-bad``. ECO 2 (``signoff/xtc_eco2.toml``): ``eco2-checks``,
                                    ``eco2-equiv-layout``, ``eco2-check-via-em``, ``eco2-record``, ``eco2-record-bad``,
                                    ``eco2-gds-xor``, ``eco2-gds-xor-bad``, and the spare rule's bad copies on ECO 2.
                                    Revision B (``signoff/xtc_b.toml``, run into ``build/signoff/xtc_revb``):
                                    ``revb-checks``, ``revb-check-via-em``, ``revb-
                                    spare-record``, the spare rule's bad copies on revision B, release 1.3's views
                                    with ``eco2-check-views``, ``eco2-check-views-bad``, ``eco2-view-drivers`` and
                                    ``eco2-view-drivers-bad``, revision B's views and their check, and the drop-in comparisons ``revb-lef-
                                    compare``, ``revb-lef-compare-bad``, ``revb-lib-windows``, ``revb-lib-windows-bad``
                                    (``REVB_RUN`` names the run in the generated table)
``make synth``                      synthesis of the RTL (``build/xtc/synth.v``)
``make floorplan``                  the floorplan stage
``make place``                      the placement stage
``make cts``                        the clock-tree stage
``make grt``                        the global-route stage: global route, repair on the global routes, the route gate,
                                    antenna diodes
``make route``                      the detailed-route stage
``make eco``                        the repair stage on the routed block
``make final``                      release 1.1's final stage: database, DEF, netlist and GDS in ``build/xtc/``
``make check-targets-bad``          the targets check on a copy of the placed design whose narrowed halo no longer
                                    closes its channel (``checks/targets_bad.tcl``), which it must fail
``make check-via-em``               after ``make signoff``: each power-grid via's current from sign-off's power
                                    analysis against the technology LEF's limit for its cuts
``make check-via-em-bad``           the same check on two bad inputs, which it must fail
``make check-route-watch``          the route watcher, which stops a detailed route whose violations stop falling,
                                    on two logs of recorded pass counts: R13a's stall must be stopped, R8's passes
                                    must run out
``make check-route-gate``           the route gate's reading of the router's overflow figures on three recorded
                                    texts: R13o's must pass, R13g's 75 edges short of tracks must stop it, a text
                                    without the figure must be an error
``make eco1``                       release 1.2: ``eco1-src`` to ``eco1-repair`` and the ECO's final stage on release
                                    1.1's final database, to ``build/xtc_eco1/6_final.*``
``make eco1-src``                   the patch ``eco/eco1.patch`` applied to a copy
``make eco1-synth``                 the synthesis of the patched copy
``make eco1-plan``                  the plan derived from release 1.1's final netlist and the ECO's synthesis
``make eco1-place``                 the ECO's patch and placement on release 1.1's final database
``make eco1-route``                 the ECO's detailed route of the changed nets, antennas, fill, extracted timing
``make eco1-repair``                the ECO's repair, which moves no start cell
``make eco1-bench``                 sign-off's function checks on the ECO's configuration, then the own bench runs
                                    on the patched copy with the bound checkers and on its broken copies
``make eco1-checks``                the own checks on the ECO's database: targets, clock report, hold share,
                                    TopMetal2, equivalence, scan flush, four-state reset
``make eco1-equiv``                 equivalence of the ECO's synthesized and final netlists with the patched RTL
``make eco1-check-via-em``          via current on the ECO's database (after the ECO's sign-off)
``make eco1-record``                the record of the change against release 1.1's final DEF
``make eco1-record-bad``            the record on its bad input, which it must fail
``make eco1-loop``                  the residue loop's slack before and after the ECO
``make eco1-views``                 release 1.2's hand-off views in ``build/views_eco1``
``make eco1-check-views``           the own check of release 1.2's views
``make eco1-check-views-bad``       the same check on corrupted copies, which it must fail
``make eco1-integration-tables``    with ``ECO1_PORTS_RUN=Rn``: release 1.2's integration tables
                                    (``doc/integration_*_eco1.rst``, generated)
``make spare``                      release 1.3, step 1: the spare base's stages on release 1.2's final database, to
                                    ``build/xtc_spare/6_final.*`` (database, DEF, netlist, merged GDS)
``make spare-usage``                release 1.2's routing usage tile by tile, on 14.4 um tiles, from its final DEF
                                    (``flow/lib/route_usage.py``), to ``build/xtc_spare/usage.tsv``; the spare plan
                                    keeps groups out of nearly full routing
``make spare-place``                spare groups into free sites of release 1.2's final database, fill, and global
                                    routes of the tie nets (``flow/xtc/spare.tcl``), to
                                    ``build/xtc_spare/6_1_spare.odb``
``make spare-route``                detailed route of the tie nets, antennas, fill, extracted timing
                                    (``flow/lib/eco_route.tcl``), at ``ROUTE_THREADS``
``make spare-checks``               the own checks on the spare base's final database: targets, clock report, hold
                                    share, TopMetal2, equivalence of its final netlist with release 1.2's patched RTL
                                    (scan_en at 0, scan_out off both sides), scan flush with the spare flops of tied
                                    clock counted apart; each also alone (``spare-check-targets``,
                                    ``spare-check-clock``, ``spare-check-hold``, ``spare-check-tm2``,
                                    ``spare-equiv-layout``, ``spare-scan-flush``)
``make spare-check-via-em``         after the spare base's sign-off: ``check-via-em`` and ``check-via-em-bad`` on its
                                    database and its sign-off power analysis
``make spare-record``               the record of the spare base against release 1.2's final DEF
                                    (``flow/lib/eco_record.py``: cells moved, resized, removed and added, fill; it
                                    fails on a moved start cell), and the spares by type and region with each logic
                                    cell's distance to its nearest group (``flow/lib/spare_record.py``), release
                                    1.2's cells that drive nothing listed as spares
``make spare-record-bad``           the record on a copy of the spare base's DEF with one start cell moved
                                    (``checks/def_move_cell.py``), which it must fail
``make spare-check-targets-bad``    the targets check on the spare base's database, which must pass and report its
                                    spare flops, and on two bad copies (``checks/spare_bad.tcl``): a flop with a tied
                                    clock and no spare prefix, and a flop with the prefix whose clock is not tied;
                                    each copy must fail with the MISS line that names the flop (design review M-2).
                                    ``SPARE_BAD_DB`` and its neighbours name another database with spares
``make spare-scan-flush-bad``       the scan flush on the spare base's layout netlist, which must pass and report its
                                    spare flops, and on the netlists of the same two bad copies, each of which must
                                    fail on the flop count and name the flop
``make spare-hold-share-bad``       the hold-share check on the spare base's database and on a copy in which a spare
                                    delay cell drives a net; the copy must count one hold cell more and one spare
                                    delay cell fewer. The copy stays under the limit, so the target reads the counts,
                                    not the verdict
``make spare-views``                the spare base's hand-off views in ``build/views_spare``
``make spare-check-views``          the own check of the spare base's views
``make eco2``                       release 1.3, ECO 2: ``eco2-src`` to ``eco2-route`` and ECO 2's final stage on the
                                    spare base's final database, to ``build/xtc_eco2/6_final.*``
``make eco2-src``                   ``eco/eco1.patch`` and then ``eco/eco2.patch`` applied to a copy of ``rtl/``,
                                    ``model/``, ``tb/`` and ``tests/`` in ``build/xtc_eco2/src``, made afresh when a
                                    patch or a source changes
``make eco2-synth``                 the synthesis of the twice-patched RTL with release 1.1's script and settings
``make eco2-plan``                  the metal-only plan: ``flow/lib/eco_diff.py`` compares release 1.2's final
                                    netlist with ECO 2's synthesis; ``flow/lib/spare_map.py`` maps the cones onto the
                                    spare types, synthesized for speed against the spare base's arrival and required
                                    times, and onto the nearest free spares, with a spare buffer beside a gate whose
                                    net spans over 120 um
``make eco2-place``                 the metal-only patch on the spare base's final database (``flow/xtc/eco2.tcl``)
``make eco2-route``                 detailed route of the changed nets with no cell added
                                    (``flow/lib/eco_route_metal.tcl``), at ``ROUTE_THREADS``
``make eco2-bench``                 sign-off's lock, design, bench, mutants and coverage checks on
                                    ``signoff/xtc_eco2.toml`` (``ECO2_FUNCTION_CONFIG`` names another), then
                                    ``eco2-bench-checks`` and ``eco2-bench-broken``; gate simulation is not among them
``make eco2-bench-checks``          every run of ECO 2's bench entries (``eco/design_eco2.json``) again, with the
                                    patched copy's checkers of interface rows C1, C4 and C17 bound into the patched
                                    RTL
``make eco2-bench-broken``          the bench on broken copies of the patched RTL (release 1.1's cases, ECO 1's and
                                    those that break the held CTRL), each of which must fail its scenario with the
                                    check's message
``make eco2-bench-taps``            every scenario of the patched copy at TAPS 6 and 5, against case files that the
                                    patched model writes at that value
``make eco2-checks``                the own checks on ECO 2's final database: targets, clock report, hold share,
                                    TopMetal2, equivalence of its final netlist with the twice-patched RTL, scan
                                    flush; and ``eco2-equiv-synth`` and ``eco2-reset-x``
``make eco2-equiv``                 ``eco2-equiv-synth`` and ``eco2-equiv-layout``
``make eco2-equiv-synth``           equivalence of ECO 2's synthesized netlist with the twice-patched RTL
``make eco2-equiv-layout``          equivalence of ECO 2's final netlist with the twice-patched RTL, scan_en at 0 and
                                    scan_out off both sides
``make eco2-reset-x``               the four-state reset run on the twice-patched RTL and on ECO 2's synthesized
                                    netlist
``make eco2-check-via-em``          after ECO 2's sign-off: ``check-via-em`` and ``check-via-em-bad`` on its
                                    database and its sign-off power analysis
``make eco2-record``                the record of ECO 2 against the spare base's final DEF (``flow/lib/eco_record.py``),
                                    which fails on a moved start cell and on any cell added, fill aside; and the
                                    masks that changed (``flow/lib/eco_layers.py``)
``make eco2-record-bad``            the record on a copy of ECO 2's DEF with one spare moved, which it must fail
``make eco2-gds-xor``               the front-end layers and the contact layer of ECO 2's GDS against the spare
                                    base's (``checks/gds_xor.py``)
``make eco2-gds-xor-bad``           the same on a copy with one active square added, which it must fail
``make eco2-views``                 ECO 2's hand-off views in ``build/views_eco2``
``make eco2-check-views``           the own check of ECO 2's views
``make eco2-check-views-bad``       the same check on corrupted copies, which it must fail
``make eco2-view-drivers``          ECO 2's timing models written again with every port undriven
                                    (``VIEWS_DRIVERS=none``) into ``build/views_eco2_drivers``, each corner's equal
                                    byte for byte to the hand-off model (``checks/views/drivers.sh``)
``make eco2-view-drivers-bad``      the same comparison on a copy of the slow model with one value changed,
                                    which it must fail
``make eco2-paths``                 ECO 2's new paths (setup at the slow corner, hold at the fast one) and
                                    its spare flops' clock arrival, with the flow's extraction
                                    (``checks/eco_paths.tcl``)
``make eco2-integration-tables``    with ``ECO2_PORTS_RUN=Rn``: release 1.3's port and keep-out tables
                                    (``doc/integration_*_eco2.rst``, generated) from ECO 2's views and
                                    sign-off run
``make spare-picture``              the picture of the spare base with its groups marked
                                    (``doc/images/spare_base.png``)
``make views``                      the hand-off views in ``build/views``: the timing views and SPEF on sign-off's views
                                    and parasitics of the layout's whole sign-off run (``VIEWS_SIGNOFF``, default
                                    ``build/signoff/xtc``), the models with the stated margin (``VIEWS_MARGIN``)
``make check-views``                the own check of the views against the final netlist and, in OpenROAD, against
                                    sign-off's timing of every port (held equal to every port path of sign-off's timing
                                    tables): no view figure may be looser
``make check-views-bad``            the same check on corrupted copies, which it must fail; one of them is 0.002 ns
                                    looser than sign-off at one port, from the figures of ``make check-views``
``make signoff-ports``              with ``SIGNOFF_PORTS_RUN=Rn``: sign-off's port figures of a run
                                    (``checks/views/signoff_ports_rn.tsv``, generated) from the timing tables of its
                                    whole sign-off run in ``build/signoff/xtc``
``make integration-tables``         with ``INTEGRATION_RUN=Rn INTEGRATION_SIGNOFF=checks/views/signoff_ports_rn.tsv``:
                                    the port tables and the keep-out table of the integration notes
                                    (``doc/integration_ports.rst``, ``doc/integration_keepout.rst``, generated), from
                                    ``build/views``, the own view check's figures (the views against sign-off's
                                    timing), the mean clock arrival of sign-off's port figures and
                                    ``build/xtc/6_final.def``; ``make views`` and ``make check-views`` first, and the
                                    run's row in ``runs/runs.rst``
``make bench``                      sign-off's lock, design, bench, mutants and coverage checks, then
                                    ``make bench-checks`` and ``make bench-broken``
``make bench-checks``               every bench entry of ``design.json`` again, with the assertions of
                                    ``tb/xtc_checks.sv`` bound into the design
``make bench-broken``               the bench on five broken RTL copies, each of which its check must catch
``make hold-full``                  the formal proof that ``xtc_pktdec`` gives the same outputs out of reset with and
                                    without the reset of ``hold_full_q``
``make hold-full-bad``              the same check on two copies that do change an output, which it must find
``make check-budget-bad``           the budget script on two bad boundary tables (a misspelled region, a 1 um mouth),
                                    each of which it must fail
``make bench-taps``                 every scenario at TAPS 6 and 5
``make plan-tables``                with ``BUILD=... PLAN_R8=... PLAN_R9F=... PLAN_RUN=Rn``: the generated tables of
                                    the floorplan document, section 7 (``doc/plan_*.rst``), from a build of the fifth
                                    attempt's R13m (commit 5c2d48f with ``runs/r13/locked_die_flow.patch`` applied,
                                    ``make route THREADS=8``) and the build folders of runs R8 and R9f
``make budget``                     region areas and nets between the data flow's regions of the synthesized
                                    netlist; with ``BUDGET_BOUNDARIES``, the routing budget of a floorplan's
                                    boundaries (floorplan document, section 6)
``make rc-fit``                     the flow's unit RC fitted to sign-off's extraction (``flow/xtc/layer_rc.tcl``,
                                    generated)
``make power-split``                with ``POWER_RUN=Rn POWER_SIGNOFF=... POWER_DEF=...`` (release 1.3's run R20 by
                                    default): sign-off's per-instance power split by kind, unit and clock tree role,
                                    master and stage (``doc/power_rn.rst``, generated, and
                                    ``build/reports/power_split_rn.rpt``); fails unless the table is the layout's and
                                    adds up to sign-off's power_mw and clock_power_mw (``flow/power.mk``)
``make power-split-bad``            the power split on four bad copies of the sign-off folder (a column cut, an
                                    instance renamed, a total raised, no table), each of which it must fail
``make power-corners``              with ``POWER_SIGNOFF=... POWER_RUN=Rn`` (``POWER_CORNERS_RELEASE=13`` for release
                                    1.3): the power of the sign-off run's final database at the slow, typical and fast
                                    corners with the kit's Liberty views, one session per corner, the typical corner
                                    first and held within 0.5% of sign-off's power_mw; writes
                                    ``doc/power_corners_<release>.rst`` (generated) when every corner passes
                                    (``checks/power_corners.mk``)
``make power-corners-bad``          the same script on sign-off's own typical views, where it must pass, and on five
                                    bad copies of the sign-off folder, each of which it must fail
``make revb``                       revision B (release 2.0): floorplan with release 1.3's outline and the spare groups,
                                    placement, clock tree, routing, routed repair with power recovery (up to five
                                    rounds, ``ECO_ROUNDS`` set in the top Makefile) and GDS, in ``build/xtc_b``
                                    (flow/revb.mk, block files in flow/xtc_b); ``revb-floorplan``, ``revb-place``,
                                    ``revb-cts``, ``revb-grt``, ``revb-route`` and ``revb-eco`` stop at a stage
``make revb-outline``               writes flow/xtc_b/outline.tcl (generated) from release 1.3's final DEF: die, core,
                                    macros with halos, pins
``make revb-usage``                 writes flow/xtc_b/route_usage.tsv (generated) from release 1.2's routes, the spare
                                    plan's routing bar
``make revb-early``                 sign-off's early check of revision B's placed DEF
``make revb-bench``                 sign-off's bench on revision B's configuration (the twice-patched copy)
``make revb-checks``                the own checks on revision B's final database: targets, clock report, hold share,
                                    TopMetal2, equivalence of the final netlist, scan flush with the spare rule
``make revb-equiv-route``           equivalence of revision B's routed netlist (before the routed repair) with the
                                    twice-patched RTL, as CI runs it
``make revb-spare-record``          revision B's spares by type and region and every logic cell's distance to its
                                    nearest group
``make revb-views``                 revision B's hand-off views in ``build/views_b``; ``revb-check-views`` and ``revb-
                                    check-views-bad`` check them
``make revb-lef-compare``           revision B's LEF against release 1.3's (size, every pin's layer and shape); ``revb-
                                    lef-compare-bad`` on copies with a moved pin and other faults, which must fail
``make revb-lib-windows``           the port windows of revision B's Liberty views against release 1.3's at each corner,
                                    with ``DROPIN_NEW_RUN`` naming the run; writes doc/integration_windows_b.rst
                                    (generated); ``revb-lib-windows-bad`` on faulty copies
``make revb-extra-drc``             the kit's extra DRC rules on revision B's final GDS (``signoff/xtc_b_extra.toml``,
                                    ``--only drc``), then the summary against the table of known marks; ``extra-drc-
                                    summary-bad`` on a bad copy
``make final-picture``              the layout picture ``build/xtc/reports/final.png``
``make final-picture-small``        ``doc/images/layout.png``, the README's picture: release 1.3's final layout (ECO 2's database), 480 pixels
``python3 model/gen_cases.py``      the bench scenarios from the reference model (``--check`` compares them with the
                                    committed files)
==================================  ====================================================================================

2. Build folder and build cache
===============================

``build/`` holds every result. On the development machine it is a link to
the build cache, so that CI reuses stages whose inputs are unchanged.
Everything rebuilds from the committed files with ``make final`` (release
1.1), ``make eco1`` (release 1.2), ``make spare`` (release 1.3's spare
base) and ``make eco2`` (release 1.3's ECO 2).

3. Thread counts
================

Layout results depend on the thread count, which is in every layout key.
The Makefile's defaults are those of release 1.1's layout: ``THREADS=8``
for every stage, ``ROUTE_THREADS=7`` for the detailed route. Another count
gives another layout, which has not been closed. CI gives the same
counts.

4. Repository folders
=====================

The following table gives each folder of the repository and what it holds.

================  ==========================================================================
Folder            Contents
================  ==========================================================================
``rtl/``          the Verilog: top ``xtc`` and one module per file
``tb/``           the self-checking testbench, its assertions and its run scripts
``tests/cases/``  the bench's scenario files (generated)
``model/``        the bit-exact reference model and the scenario generator
``constraints/``  the SDC by mode: func, capture, shift
``flow/``         the Tcl flow library: setup, floorplan, power grid, scan, placement, clock
                  tree, routing, ECO, final and hand-off views; release 1.3's spare and ECO 2
                  stages
``checks/``       the project's own checks: clock report, hold share, TopMetal2, targets, scan
                  flush, reset, views, via current, records, GDS layer XOR, and their bad
                  inputs
``eco/``          the patches of ECO 1 (release 1.2) and ECO 2 (release 1.3), each with its
                  design file for sign-off and its own bench runs
``tools/``        everything that names the machine's EDA tools
``signoff/``      the sign-off configurations of release 1.1 (``xtc.toml``), release 1.2
                  (``xtc_eco1.toml``), release 1.3's spare base (``xtc_spare.toml``) and ECO 2
                  (``xtc_eco2.toml``), the locked limits and the pending list
``doc/``          specification, interface, floorplan and clocking, integration notes,
                  reference model, design review, commands, status of the releases
``runs/``         the table of runs, a record of each run that decided something, excerpts of
                  the sign-off reports
================  ==========================================================================
