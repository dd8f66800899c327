# Rochefort-XTC

Rochefort-XTC is the inter-view crosstalk compensator of an autostereoscopic
panel driver, one of four instances on its chip. It filters one 960-column
strip of a 3840x2160, 60 Hz lenticular panel at one pixel per clock: an
eleven-tap window per subpixel, coefficients by lens phase, the diffused
residue of its neighbours, a clamp. This repository takes it from Verilog to
a signed-off flat block in IHP SG13G2 at 162 MHz, with twelve SRAM macros.

![Release 1.3, the production layout (ECO 2's final database)](doc/images/layout.png)

## Release 1.3: targets and results

Release 1.3 is the production release. Figures: runs R20 and R21 (layout
inputs of commit 08e67fb). Run R27, one `make signoff` from a fresh clone
of commit 6879f79 with an empty build folder, rebuilt all five databases
equal byte for byte to the signed-off ones: SIGNOFF PASS for the four
configurations of releases 1.1 to 1.3, every own check passing; revision
B SIGNOFF OPEN on its three goals alone. Run R34 rebuilt them equal again
on a new machine (commit de73c88), with the routed repair counting its
own router violations: 0 in every round. Runs R35a to R35d ran each whole
sign-off again on them, with the same verdicts and figures, and wrote the
hand-off views on those runs (scripts of commit 223a3e3). The timing
models are written on sign-off's own views and parasitics and made
0.010 ns stricter; the view check fails any port figure looser than
sign-off's timing.

| Target | Limit | Release 1.3 | State |
|---|---|---|---|
| Function against the reference model | every word | 12 of 12 bench runs; gate simulation 24 of 24 | met |
| Throughput, latency | 1 pixel per clock; at most 1,216 clocks | 1.0; 1,211 clocks | met |
| Setup, slow corner, 5% OCV, 6.172 ns | slack at least 0 | +0.195 ns (func) | met |
| Hold, fast corner | slack at least 0 | +0.080 ns | met |
| Scan shift at 50 MHz, full scan | slack at least 0; every flop | met; 5,242 scan flops in 8 chains | met |
| Die area (locked goal), outline | at most 3,350,000 um2; 3:2 | 3,342,633 um2; 2,238.72 x 1,493.10 um | met |
| Starting utilization | 56% | 56.00% | met |
| Routing layers | Metal1 to TopMetal1 | no TopMetal2 shape | met |
| Static IR drop | at most 3% per rail | 0.209% VSS, 0.139% VDD | met |
| Hold buffers | under 2% of cell area | 1.307% | met |
| DRC, LVS | no marker, no mismatch | 0 markers, LVS clean; the kit's extra rules 0 markers (R24) | met |
| Power (figure of merit) | -- | 78.191 mW, typical corner | -- |
| ECO 2: cells added, moved | 0, 0 | 0, 0; 80 spares joined by metal | met |
| Hand-off timing models | no port figure looser than sign-off's timing | 0.0039 ns or more stricter at every port, corner and edge (R35a) | met |

## Releases

- 1.0: not signed off; its die was over the locked goal (R11).
- 1.1: signed off (R15).
- 1.2, ECO 1, the diffusion enable: signed off (R18).
- 1.3, spare cells in the base and ECO 2 in metal only: signed off (R21).
- 2.0, revision B, release 1.3's function laid out afresh: not signed off.
  Every limit passes (R25, R27); three goals miss: power 77.910 mW (at
  most 74.5), mean clock arrival 2.004 ns slow and 1.277 ns typical (at
  most 1.848 and 1.234). Cause: the tree builder pads every branch to
  those behind clock gates whose registers spread over the block, and the
  gate copies that meet the latency draw the power that the smaller
  leaves saved.

## Open

- Revision B's three goals above, in `signoff/pending`.
- Revision B's spare distance: 99th percentile 105.7 um, worst 139.2 um, against 100 um.
- ECO 2 changed eleven masks, Metal1 to TopMetal1 and Via1 to TopVia1.
- Power-grid vias over the LEF's current limit by its area reading: 22 stacks in release 1.3, 11 stacks in revision B; 0 by the per-cut reading.
- Density is left to the chip: the extra rules' run did not check it.
- The own power measurement at the slow and fast corners fails its calibration (integration notes, section 12.3).
- Run R37, `make signoff` from a fresh clone of c714926, passed (exit 0, 8,382 s): the same five verdicts, every own check and view check passing (run record R37).
- The SDC views name the router's reference pin for the port delays, not sign-off's; in sign-off's timing the two pins' arrivals differ by 0.00015 ns at release 1.3's slow corner, and were not compared at the other corners or views (run record R35).
- CI's aim of 30 minutes is not met reliably: 1,447 s in R36, on the machine of runs R34 to R36; 1,776 s and 1,781 s in R30 and R31, 1,953 s and 1,917 s in R29 and R33, on the machine of those runs.

## Everyday commands

| Command | What it does |
|---|---|
| `make test` | the CI test, from an empty build folder: benches, releases 1.1 to 1.3, revision B through detailed routing |
| `make signoff` | every stage of all five databases, each sign-off configuration and its own checks |
| `make final`, `eco1`, `spare`, `eco2`, `revb` | one database: releases 1.1, 1.2, 1.3's two steps, revision B |
| `make bench` | sign-off's function checks on the RTL, then the own runs |

## CI

`.ci/run` runs `make test` from an empty build folder; it never links the
build cache. It first stops when `build/` has under 25 GB free (a run
writes 12.2 GB at its peak). Run R36 (fresh clone of d8b0ad3, empty
environment but the machine's PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE,
HOME at /nonexistent) passed in 1,447 s: 3 of 3 lanes, the flow status
and its new bad input included. The commits after
d8b0ad3 change documents, except c714926: each content key's rule writes a temporary file of its own (run record R37).

## Tools and documents

The project needs the machine's sign-off command `signoff`, its synthesis,
layout, simulation and equivalence tools, and the IHP SG13G2 kit in
`$PDK_ROOT`. The documents, under `doc/`: *Rochefort-XTC status of the
releases*, *build and check commands*, *block specification*, *floorplan
and clocking*, *integration notes*, *Design review results*. Run records and
the run table are under `runs/`.
