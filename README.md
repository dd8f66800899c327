# Rochefort-XTC

Rochefort-XTC is the inter-view crosstalk compensator of an autostereoscopic
panel driver. Each of the four instances on the chip filters one 960-column
strip of a 3840x2160, 60 Hz lenticular panel at one pixel per clock. It
multiplies every subpixel's eleven-tap window by coefficients chosen by the
lens phase, rounds, adds the diffused residue of its neighbours and clamps.
This repository takes the block from Verilog to a flat layout in IHP SG13G2
at 162 MHz, with twelve SRAM macros.

![Layout of the routed block](doc/images/layout.png)

The block is **not signed off**. The whole sign-off run on the routed
layout (run R4, built from the scripts of commit 4857d1c) passed every check but slack
and electrical. Setup misses by 0.273 ns in the window read trees, one
scan-stitch path misses hold by 0.058 ns, and 22 input ports have no
buffer. Every open item stands in `signoff/pending` with its figure and
cause, and in section 2. The run records are in `runs/`.

## 1. Targets and results

The following table sets the requirements' targets against the measured
results. Figures come from the whole sign-off run R4 (`runs/r04_whole_signoff.rst`,
`runs/signoff.csv`) and from the project's own checks on the same layout,
run by `make test` on the same build, unless the row says otherwise.

| Target (requirements) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Function: output matches the reference model bit for bit | every word | 12 of 12 bench runs pass on the RTL; gate simulation passes on the synthesized and final netlists | sign-off bench, gatesim | met |
| Throughput | 1 pixel per clock | 1.0 | bench `workload` and `tapmap` | met |
| Latency, pixel in to pixel out | at most 1,216 clocks | 1,211 clocks, every pixel | bench | met |
| Clock at the slow corner (1.08 V, 125 C) with 5% OCV | 6.172 ns, setup slack at least 0 | -0.273 ns, 54 endpoints, TNS -4.53 ns | sign-off slack | missed |
| Hold at the fast corner | slack at least 0 | -0.058 ns at one scan-stitch path; removal -0.033 ns on `rst_n` in test modes | sign-off slack | missed |
| Scan shift at 50 MHz | slack at least 0 | setup met; the hold and removal misses above | sign-off slack, shift mode | missed |
| Clock uncertainty 185 ps setup, 50 ps hold | in the SDC | as limited | sign-off sdc | met |
| Port budgets: input 4.0 ns, ready 4.0 ns, output 2.5 ns, scan 45% | in the SDC, from the mean clock arrival | as limited; port skew within the limits | sign-off sdc, clocks | met |
| Full scan and clock gating | every flop scanned | 5,235 scan flops in 8 chains of 654 and 655; 56 clock gates; flush passes | own scan flush | met |
| Outline | 3:2 rectangle | 2,285.76 x 1,527.12 um (1.497) | floorplan report | met |
| Starting utilization | 56% | 51.7% (53.8% placed) | floorplan report | missed, listed |
| Pins | input west, output east, scan south | as planned | own targets check | met |
| Routing layers | Metal1 to TopMetal1, nothing on TopMetal2 | Metal2 to TopMetal1 signals; no TopMetal2 shape | sign-off routing, own TopMetal2 check | met |
| Static IR drop | at most 3% per rail | VDD 0.10%, VSS 0.08% (78.1 mW, typical corner) | sign-off ir, feed points at the chip grid's crossings | met |
| Hold buffers | under 2% of cell area | 1.934% | own hold-share check | met |
| DRC, LVS | no marker, no mismatch | 0 markers (kit's main rules), LVS clean | sign-off drc, lvs | met, extra rules not run |
| Size | about 100,000 cells | 75,132 synthesized cells (65,054 logic), TAPS = 11, the top of its range | synthesis report | below the estimate |
| Electrical | Liberty and SDC limits, a buffer at every port | limits met; 22 input ports without a buffer | sign-off electrical | missed |

## 2. Closed and open

The following table lists what is closed and what is open.

| Item | State | Evidence or cause |
|---|---|---|
| Specification, interface, floorplan and clocking, review table | closed | `doc/` |
| Reference model and 8 scenarios | closed | `model/`, `tests/cases/` |
| Bench: 12 runs, mutants 30 of 30 and 20 of 20, coverage 99.6% of lines, 98.8% of branches | closed | R4 |
| Equivalence of the synthesized and final netlists with the RTL | closed | own check (EQUIVALENT, scan held off) and sign-off equiv and rtl |
| Placement, grid, antenna, macros, routing, DRC, LVS, IR drop, power | closed | R4 |
| Crossings, structure, constraints, exceptions, clocks | closed | R4 |
| Setup in func at the slow corner | open | window read trees: each window flop drives up to 33 ports through a chain of `buf_1` cells; a planned fan-out tree is the next work |
| Hold and removal at the fast corner | open | one scan-stitch path; `rst_n` into the synchronizer in test modes needs a delay cell |
| Input port buffers | open | 22 `pix_in_data` ports feed the ready logic directly |
| Starting utilization | open | the fallback arrangement's least width gives 51.7% (`doc/floorplan.rst`, section 1) |
| Macro clock advance | open | four macros outside 0.300 +- 0.100 ns after routing (own clock report) |
| Kit's extra DRC rules and density | not run | left out as at a release over 10,000 cells; a trial had not finished them in 40 minutes |

The RTL freeze candidate is commit 3fec38d (`rtl/` has not changed since).
After freeze an RTL change needs a reason from a report, a review or a
failing test.

## 3. Build and test

The machine's sign-off command `signoff` is a tool the project needs, with
the machine's synthesis, layout, simulation and equivalence tools
(`tools/README.rst` names them and their versions) and the IHP SG13G2 kit in
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | the CI test (`.ci/run` calls it): locked files, the bench on the RTL with mutants and coverage, synthesis, floorplan and placement, the early sign-off check on the placed DEF, the floorplan and scan targets, clock tree, routing, ECO and GDS, the flow's status, the clock, hold-buffer and TopMetal2 checks, equivalence of the synthesized and final netlists with the RTL, the scan-chain flush and the four-state reset run |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | one stage and what it needs; a stage is redone only when the content of its inputs changes |
| `make signoff` | every stage, then the whole sign-off run and the own checks |
| `make final-picture` | the layout picture `build/xtc/reports/final.png`; `doc/images/layout.png` is that picture of run R4 scaled to 720 pixels |
| `python3 model/gen_cases.py` | the bench scenarios from the reference model (`--check` compares them with the committed files) |

`build/` holds every result. On the development machine it is a link to
`/var/cache/xtc-build`, so that CI reuses stages whose inputs are unchanged.
Everything rebuilds from the committed files with `make final`.

## 4. Repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog: top `xtc` and one module per file |
| `tb/`, `tests/cases/` | the self-checking testbench and its scenario files (generated) |
| `model/` | the bit-exact reference model and the scenario generator |
| `constraints/` | the SDC by mode: func, capture, shift |
| `flow/` | the Tcl flow library: setup, floorplan, power grid, scan, placement, clock tree, routing, ECO, final views |
| `checks/` | the project's own checks: clock report, hold share, TopMetal2, targets, scan flush, reset |
| `tools/` | everything that names the machine's EDA tools |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan and clocking, reference model, design review |
| `runs/` | the table of runs and a record of each run that decided something |
