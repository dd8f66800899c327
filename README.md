# Rochefort-XTC

Rochefort-XTC is the inter-view crosstalk compensator of an autostereoscopic
panel driver. Each of the four instances on the chip filters one 960-column
strip of a 3840x2160, 60 Hz lenticular panel at one pixel per clock. It
multiplies every subpixel's eleven-tap window by coefficients chosen by the
lens phase, rounds, adds the diffused residue of its neighbours and clamps.
This repository takes the block from Verilog to a flat layout in IHP SG13G2
at 162 MHz, with twelve SRAM macros.

![Layout of the routed block, run R14](doc/images/layout.png)

The block is **signed off** in two releases.

- **Release 1.2 (ECO 1, diffusion enable) is signed off** at commit
  3dce22f, run R18: a fresh clone of that commit with a plain empty
  `build/` ran `make signoff` (8 threads, 7 for the detailed routes, 87 minutes), which rebuilt release 1.1 from
  synthesis and the ECO on its routed database, and gave SIGNOFF PASS
  for both configurations (`signoff/xtc.toml`, 30 checks;
  `signoff/xtc_eco1.toml`, 31 checks), with every own check passing on
  each; the release sign-off of the ECO (`signoff run
  signoff/xtc_eco1.toml --release`) gave SIGNOFF PASS. Release 1.2 adds
  the CTRL packet (type 5), whose payload bit 0 turns diffusion off
  between frames (block specification, sections 3 and 5.2). It is an ECO
  on release 1.1's final database: 40 cells added, none of release 1.1's
  83,362 cells moved, resized or removed; outline, pins and LEF
  unchanged (run record R16/R17).
- **Release 1.1 stays signed off and buildable**: `make` builds its
  database from the same committed files, and its own sign-off
  (`signoff/xtc.toml`) passes on it in R18 as in R15 (commit f5b09a4);
  every layout DEF of release 1.1 in R18 equals R15's byte for byte.
  Release 1.0 (R8's layout, commit 8b60aa0) is not signed off: its die
  was over the locked goal.

The layout picture is release 1.1's (run R14); the ECO's 40 cells do not
show at this scale. Commits after 3dce22f change documents and add the
excerpt script `checks/signoff_excerpt.py` only; the layout stages' inputs
are those of 3dce22f. A CI rehearsal of commit 3dce22f (fresh clone, empty
HOME, `.ci/run`, cores 8 to 14) passed: test 16 of 16, 852 s, every layout
stage reused from the build cache. The run records are in `runs/`.

## 1. Targets and results

The following table sets the requirements' targets against the measured
results of release 1.2. Figures come from run R18 (`runs/r18_release12.rst`):
`make signoff` from a fresh clone of commit 3dce22f with a plain empty
`build/`, the ECO's sign-off (`signoff/xtc_eco1.toml`) and its own checks
on the same build, unless the row says otherwise. They equal run R17's
(run record R16/R17; `runs/signoff.csv` holds them, written by the
sign-off command). Against release 1.1's figures (R15,
`runs/r15_release.rst`, equal in R18) release 1.2 has 0.003 ns less setup
slack, 0.001 ns more hold slack and 0.13 mW more power.

| Target (requirements) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Function: output matches the reference model bit for bit | every word | 12 of 12 bench runs pass on the ECO's RTL, release 1.1's ten scenarios and four of CTRL among them, one in capture mode; gate simulation passes on the ECO's synthesized and final netlists (24 of 24) | sign-off bench, gatesim | met |
| Throughput | 1 pixel per clock | 1.0 | sign-off bench `workload` and `tapmap` | met |
| Latency, pixel in to pixel out | at most 1,216 clocks | 1,211 clocks, every pixel | sign-off bench | met |
| Clock at the slow corner (1.08 V, 125 C) with 5% OCV | 6.172 ns, setup slack at least 0 | +0.196 ns worst setup slack (func mode) | sign-off slack | met |
| Hold at the fast corner | slack at least 0 | +0.078 ns worst hold slack; removal and recovery met in every mode | sign-off slack | met |
| Scan shift at 50 MHz | slack at least 0 | met in shift and capture modes | sign-off slack | met |
| Clock uncertainty 185 ps setup, 50 ps hold | in the SDC | as limited | sign-off sdc | met |
| Port budgets: input 4.0 ns, ready 4.0 ns, output 2.5 ns, scan 45% | in the SDC, from the mean clock arrival | as limited; port skew within the limits | sign-off sdc, clocks | met |
| Full scan and clock gating | every flop scanned | 5,238 scan flops in 8 chains (654, 654 and six of 655); 56 clock gates; flush passes | own scan flush | met |
| Outline | 3:2 rectangle | 2,238.72 x 1,493.10 um (1.4994) | floorplan report | met |
| Die area (locked goal) | at most 3,350,000 um2 | 3,342,633 um2 | sign-off goals | met |
| Starting utilization | 56% | 56.00% for release 1.1's netlist (57.86% placed); 55.71% for the ECO's synthesis, 60.77% in the final database | own targets check | met |
| Pins | input west, output east, scan south | as planned | own targets check | met |
| Routing layers | Metal1 to TopMetal1, nothing on TopMetal2 | Metal2 to TopMetal1 signals; no TopMetal2 shape | sign-off routing, own TopMetal2 check | met |
| Static IR drop | at most 3% per rail | 0.209% on VSS (2.51 mV), 0.139% on VDD (1.67 mV), 78.06 mW, typical corner | sign-off ir, feed points at the chip grid's crossings | met |
| Via current of the power grid | the technology LEF's limit a cut | worst 0.0226 mA a cut of 0.4 mA (5.6%) | own via current check | met by the per-cut reading; 22 stacks over by the LEF reference's area reading (20 in release 1.1; floorplan document, section 3.1) |
| Hold buffers | under 2% of cell area | 1.342% | own hold-share check | met |
| Macro clock advance | each macro inside the window its paths leave | every macro inside at slow and fast | own clock report | met |
| DRC, LVS | no marker, no mismatch | 0 markers (kit's main rules), LVS clean | sign-off drc, lvs | met, extra rules not run |
| Size | about 100,000 cells | 74,936 synthesized cells of the ECO's RTL (65,076 logic; release 1.1: 74,969), TAPS = 11, the top of its range | synthesis report | below the estimate |
| Electrical | Liberty and SDC limits, a buffer at every port | met | sign-off electrical | met |
| Power | (figure of merit) | 78.06 mW on the bench workload, typical corner | sign-off power | -- |
| ECO: cells added | at most twice the plan's 35 | 40 (sign-off's count; the own record counts 42 with the router's two diodes) | sign-off frozen and goals | met |
| ECO: cells of release 1.1 moved | 0 | 0 moved, 0 resized, 0 removed | sign-off frozen and goals, own record | met |

## 2. Closed and open

The following table lists what is closed and what is open.

| Item | State | Evidence or cause |
|---|---|---|
| Specification, interface, floorplan and clocking, integration notes, review tables | closed | `doc/` |
| Reference model and 10 scenarios | closed | `model/`, `tests/cases/` |
| Bench: 12 runs, resets at the 4-clock minimum from a random start, a run in capture mode (test_mode at 1, 20 ns clock), resets 0 to 3 clocks after a COEF write with each row read back (interface row C16); mutants 30 of 30 and 20 of 20, coverage 99.8% of lines, 99.6% of branches | closed | sign-off bench, mutants, coverage, gatesim (every run also on the synthesized and final netlists) |
| Assertions of interface rows C1 and C4 | closed | the project's own runs of every bench entry with the assertions bound in (`make bench-checks`); each seen to fail on a broken RTL copy (`make bench-broken`); sign-off's bench refuses binds, so its runs do not carry them (`tb/README.rst`, sections 3 and 4) |
| Equivalence of the synthesized and final netlists with the RTL | closed | own check (EQUIVALENT, scan held off) and sign-off equiv and rtl |
| Timing: setup, hold, recovery, removal in func, capture and shift | closed | sign-off slack, 63 of 63 items |
| Port buffers and electrical limits | closed | sign-off electrical, 28 of 28 items |
| Placement, grid, antenna, macros, routing, DRC, LVS, IR drop, power | closed | sign-off |
| Crossings, structure, constraints, exceptions, clocks | closed | sign-off |
| Die area and starting utilization at 56% | closed | run R14 (`runs/r14_locked_die_routed.rst`): the fifth attempt's layout R13o, R8's arrangement with 16.48 um channels between the edge rows' macros, routed in detail to 0 violations, closed by the ECO; 3,342,633 um2 at 56.00% |
| Via current of the power grid | closed by the per-cut reading | own check `make check-via-em` (fails on two bad inputs, `make check-via-em-bad`); the LEF's cut values read in mA per cut, as the kit's process specification gives them; by the LEF reference's area reading 20 of about 5,200 stacks would be over (floorplan document, section 3.1) |
| Hand-off views: GDS, netlists, LEF, Liberty and SPEF at three corners, SDC | closed | `make views` in R15; own view check passes (all ports within 1% of the flow's timing at every corner, largest difference 0.0069 ns); it fails on four corrupted copies (`make check-views-bad`) |
| Integration notes' port and keep-out tables from the views | closed | `make integration-tables INTEGRATION_RUN=R14` (views of R14's layout; integration notes, sections 3 and 9) |
| Hold register's full-flag reset | closed | `make hold-full`: sby proves that `xtc_pktdec` gives the same outputs out of reset with and without it; `make hold-full-bad` finds two bad copies (review row HF-1) |
| Kit's extra DRC rules and density | not run | left out as at a release over 10,000 cells; a trial had not finished them in 40 minutes |
| ECO 1 function: CTRL packet, `diffuse` register, model, 4 CTRL scenarios in 12 bench runs | closed | `eco/eco1.patch`; sign-off's bench, mutants (30 of 30, 20 of 20), coverage (99.8% of lines, 99.6% of branches) and gatesim on the ECO's configuration; own runs with the bound checkers (12 of 12) and 14 broken copies caught (`make eco1-bench`); design review rows E-1 to E-4 (section 9) |
| ECO 1 on release 1.1's routed database | closed | run record R16/R17: derived from the ECO's synthesis (`flow/lib/eco_diff.py`), 40 cells added in free sites, none of release 1.1's moved; sign-off frozen 5 of 5, goals 5 of 5; equivalence of the ECO's final netlist with the patched RTL (own eqcheck and sign-off equiv, rtl); scan flush, four-state reset, hold share, clock report, via current, TopMetal2 and targets on the ECO's database; views and their check |
| Release 1.2 | signed off | run R18 (`runs/r18_release12.rst`): fresh clone of commit 3dce22f, plain empty `build/`, `make signoff` SIGNOFF PASS for `signoff/xtc.toml` and `signoff/xtc_eco1.toml`, own checks pass on both; views built and checked; `signoff run signoff/xtc_eco1.toml --release` SIGNOFF PASS; the kit's extra DRC rules were not run |
| Release 1.1 | signed off | run R15 (`runs/r15_release.rst`): fresh clone of commit f5b09a4, plain empty `build/`, `make signoff` SIGNOFF PASS (30 checks), own checks pass, views built and checked; `signoff run signoff/xtc.toml --release` SIGNOFF PASS (30 checks, report verdict PASS with release true); the kit's extra DRC rules were not run, as sign-off's release note says for a release over 10,000 cells |
| Release 1.0 | not signed off | R8's layout; run R11 ended SIGNOFF OPEN on the die-area goal. It stays buildable: commit 8b60aa0, `make signoff THREADS=10` from a fresh clone with an empty `build/` (run R12, `runs/r12_rebuild.rst`) |

The RTL freeze is commit 3fec38d (`rtl/` has not changed since). After
freeze an RTL change needs a reason from a report, a review or a failing
test. The fourth 56% attempt built the register file as ten kept bit
slices for a floorplan reason; it was not adopted, and its RTL stands as a
patch in `runs/r09/` (run record R9).

Design review rows still open (design review document, section 8): PR-7
(fences for every region not built), PR-10 (the macros' backs not
narrowed), PR-12 (the west channel's rows partly free after the fence
ends). None bears on a check.

## 3. Build and test

The machine's sign-off command `signoff` is a tool the project needs, with
the machine's synthesis, layout, simulation and equivalence tools
(`tools/README.rst` names them and their versions) and the IHP SG13G2 kit in
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | the CI test (`.ci/run` calls it): locked files, the bench on the RTL with mutants and coverage, the bench's assertions in runs of every bench entry and on broken RTL copies, synthesis, floorplan and placement, the budget script on two bad boundary tables, the early sign-off check on the placed DEF, the floorplan and scan targets, the route watcher's and the route gate's checks, clock tree, global and detailed routing, ECO and GDS, the flow's status, the clock, hold-buffer and TopMetal2 checks, equivalence of the synthesized and final netlists with the RTL, the formal proof of the hold register's full-flag reset and its two bad copies, the scan-chain flush and the four-state reset run; then release 1.2: the ECO's stages, its record and the record's bad input, the ECO's bench (sign-off's function checks on its configuration and the own runs) and the equivalence of its synthesized and final netlists with the patched RTL |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | one stage and what it needs; a stage is redone only when the content of its inputs changes |
| `make check-via-em`, `make check-via-em-bad` | after `make signoff`: each power-grid via's current from sign-off's power analysis against the technology LEF's limit for its cuts; the same check on two bad inputs, which it must fail |
| `make check-route-watch` | the route watcher, which stops a detailed route whose violations stop falling, on two logs of recorded pass counts: R13a's stall must be stopped, R8's passes must run out |
| `make check-route-gate` | the route gate's reading of the router's overflow figures on three recorded texts: R13o's must pass, R13g's 75 edges short of tracks must stop it, a text without the figure must be an error |
| `make signoff` | every stage of release 1.1 and of the ECO, then the whole sign-off run of each configuration (`signoff/xtc.toml`, `signoff/xtc_eco1.toml`) and the own checks on each |
| `make eco1`, `eco1-src`, `eco1-synth`, `eco1-plan`, `eco1-place`, `eco1-route`, `eco1-repair` | release 1.2: the patch applied to a copy, its synthesis, the derived plan, and the ECO's stages on release 1.1's final database to `build/xtc_eco1/6_final.*` |
| `make eco1-bench` | sign-off's function checks on the ECO's configuration, then the own bench runs on the patched copy with the bound checkers and on its broken copies |
| `make eco1-checks`, `eco1-check-via-em`, `eco1-record`, `eco1-record-bad`, `eco1-loop` | the own checks on the ECO's database: targets, clock report, hold share, TopMetal2, equivalence, scan flush, four-state reset; via current (after the ECO's sign-off); the record of the change and its bad input; the residue loop's slack before and after |
| `make eco1-views`, `eco1-check-views`, `eco1-check-views-bad`, `make eco1-integration-tables ECO1_PORTS_RUN=Rn` | release 1.2's hand-off views in `build/views_eco1` and their check; its integration tables (`doc/integration_*_eco1.rst`, generated) |
| `make views`, `make check-views`, `make check-views-bad` | the hand-off views in `build/views`; the own check of the views against the final netlist and the block's timing; the same check on corrupted copies, which it must fail |
| `make signoff-ports SIGNOFF_PORTS_RUN=Rn` | sign-off's port figures of a run (`checks/views/signoff_ports_rn.tsv`, generated) from the timing tables of its whole sign-off run in `build/signoff/xtc` |
| `make integration-tables INTEGRATION_RUN=Rn INTEGRATION_SIGNOFF=checks/views/signoff_ports_rn.tsv` | the port tables and the keep-out table of the integration notes (`doc/integration_ports.rst`, `doc/integration_keepout.rst`, generated), from `build/views`, the own view check's figures, sign-off's port figures and `build/xtc/6_final.def`; `make views` and `make check-views` first, and the run's row in `runs/runs.rst` |
| `make bench` | sign-off's lock, design, bench, mutants and coverage checks, then `make bench-checks` and `make bench-broken` |
| `make bench-checks` | every bench entry of `design.json` again, with the assertions of `tb/xtc_checks.sv` bound into the design |
| `make bench-broken` | the bench on five broken RTL copies, each of which its check must catch |
| `make hold-full`, `make hold-full-bad` | the formal proof that `xtc_pktdec` gives the same outputs out of reset with and without the reset of `hold_full_q`; the same check on two copies that do change an output, which it must find |
| `make check-budget-bad` | the budget script on two bad boundary tables (a misspelled region, a 1 um mouth), each of which it must fail |
| `make bench-taps` | every scenario at TAPS 6 and 5 |
| `make plan-tables BUILD=... PLAN_R8=... PLAN_R9F=... PLAN_RUN=Rn` | the generated tables of the floorplan document, section 7 (`doc/plan_*.rst`), from a build of the fifth attempt's R13m (commit 5c2d48f with `runs/r13/locked_die_flow.patch` applied, `make route THREADS=8`) and the build folders of runs R8 and R9f |
| `make budget` | region areas and nets between the data flow's regions of the synthesized netlist; with `BUDGET_BOUNDARIES`, the routing budget of a floorplan's boundaries (floorplan document, section 6) |
| `make rc-fit` | the flow's unit RC fitted to sign-off's extraction (`flow/xtc/layer_rc.tcl`, generated) |
| `make final-picture`, `make final-picture-small` | the layout picture `build/xtc/reports/final.png`, and `doc/images/layout.png` at 720 pixels (run R14) |
| `python3 model/gen_cases.py` | the bench scenarios from the reference model (`--check` compares them with the committed files) |

`build/` holds every result. On the development machine it is a link to
the build cache, so that CI reuses stages whose inputs are unchanged.
Everything rebuilds from the committed files with `make final` (release 1.1) and `make eco1` (release 1.2).

Layout results depend on the thread count, which is in every layout key.
The Makefile's defaults are those of release 1.1's layout: `THREADS=8`
for every stage, `ROUTE_THREADS=7` for the detailed route. Another count
gives another layout, which has not been closed. CI gives the same
counts.

## 4. Repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog: top `xtc` and one module per file |
| `tb/`, `tests/cases/` | the self-checking testbench and its scenario files (generated) |
| `model/` | the bit-exact reference model and the scenario generator |
| `constraints/` | the SDC by mode: func, capture, shift |
| `flow/` | the Tcl flow library: setup, floorplan, power grid, scan, placement, clock tree, routing, ECO, final and hand-off views |
| `checks/` | the project's own checks: clock report, hold share, TopMetal2, targets, scan flush, reset, views |
| `eco/` | release 1.2's patch (RTL, model, bench and cases of ECO 1), its design file for sign-off, its own bench runs |
| `tools/` | everything that names the machine's EDA tools |
| `signoff/` | the sign-off configurations of release 1.1 (`xtc.toml`) and 1.2 (`xtc_eco1.toml`), the locked limits and the pending list |
| `doc/` | specification, interface, floorplan and clocking, integration notes, reference model, design review |
| `runs/` | the table of runs, a record of each run that decided something, excerpts of the sign-off reports |
