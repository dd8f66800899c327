# Rochefort-XTC

Rochefort-XTC is the inter-view crosstalk compensator of an autostereoscopic
panel driver. Each of the four instances on the chip filters one 960-column
strip of a 3840x2160, 60 Hz lenticular panel at one pixel per clock. It
multiplies every subpixel's eleven-tap window by coefficients chosen by the
lens phase, rounds, adds the diffused residue of its neighbours and clamps.
This repository takes the block from Verilog to a flat layout in IHP SG13G2
at 162 MHz, with twelve SRAM macros.

![Layout of the routed block, run R14](doc/images/layout.png)

## Releases

- Release 1.0 (R8's layout, commit 8b60aa0) is not signed off: its die was
  over the locked goal.
- Release 1.1 is signed off: run R15, commit f5b09a4. It stays buildable
  (`make final`); R21 rebuilt it byte for byte.
- Release 1.2 (ECO 1, diffusion enable) is signed off: run R18, commit
  3dce22f. It adds 40 cells to release 1.1's final database and moves none;
  R21 rebuilt it byte for byte.
- Release 1.3 (spare cells in the base, and ECO 2, a CTRL held through an
  active frame, in metal only) is signed off by its release sign-off from a fresh clone (run R21, commit 0b9ae63, layout inputs of 08e67fb). The spare base (`make spare`,
  2,359 spare cells, none of release 1.2's cells moved) gave SIGNOFF PASS
  in R19 and again from a fresh clone in R21; ECO 2 (`make eco2`, 80
  spares joined by metal, no cell added or moved) gave SIGNOFF PASS in R20
  and its release sign-off (`--release`) gave SIGNOFF PASS in R21; all four databases rebuilt byte for byte there. Issue 27 (release 2.0) states that a
  fresh-clone `make signoff` of commit ec67bf4 gave SIGNOFF PASS on all four
  configurations in 73 minutes; this repository holds no run record of it
  (`doc/status.rst`, section 4.2).
- Release 2.0 (revision B: release 1.3's function laid out afresh on release
  1.3's die and pins, spare cells planned in, clock-tree power recovered) is
  not signed off. `make revb` builds its final database and GDS (commit
  560d06d); its whole sign-off with `signoff/xtc_b.toml` (run R25b) gives
  SIGNOFF OPEN: every check of the specification's limits passes, and three
  goals miss, listed in `signoff/pending`: power 77.91 mW against at most
  74.5, clock arrival 2.004 ns slow and 1.277 ns typical against at most
  1.848 and 1.234. With goals open, `--release` cannot pass.
  `runs/r25_revb_closure.rst` states the attempts and what limits them.

## Targets and results

Release 1.3 (ECO 2's database), runs R20 and R21 (`runs/r20_eco2.rst`,
`runs/r21_release13.rst`), layout inputs of commit 08e67fb. Rows that
read as release 1.2's (run R18, commit 3dce22f) say so. The full tables
with each figure's source are in `doc/status.rst`, sections 2 and 4.

| Target | Limit | Measured | State |
|---|---|---|---|
| Function against the reference model | every word | 12 of 12 bench runs on the twice-patched RTL; gate simulation 24 of 24 | met |
| Throughput | 1 pixel per clock | 1.0 | met |
| Latency, pixel in to pixel out | at most 1,216 clocks | 1,211 clocks | met |
| Setup, slow corner, 5% OCV | slack at least 0 at 6.172 ns | +0.195 ns (func mode) | met |
| Hold, fast corner | slack at least 0 | +0.080 ns | met |
| Scan shift at 50 MHz | slack at least 0 | met in shift and capture modes | met |
| Clock uncertainty | 185 ps setup, 50 ps hold | as limited | met |
| Port budgets | input 4.0 ns, ready 4.0 ns, output 2.5 ns, scan 45% | as limited; port skew 0.248 ns of 0.6 in capture and shift | met |
| Full scan and clock gating | every flop scanned | 5,242 scan flops in 8 chains; 105 spare flops with tied clocks; 56 clock gates | met |
| Outline | 3:2 rectangle | 2,238.72 x 1,493.10 um (1.4994), as release 1.2 | met |
| Die area (locked goal) | at most 3,350,000 um2 | 3,342,633 um2 | met |
| Starting utilization | 56% | 56.00% (release 1.1's netlist) | met |
| Pins | input west, output east, scan south | as release 1.2; LEF equal byte for byte | met |
| Routing layers | Metal1 to TopMetal1 | no TopMetal2 shape | met |
| Static IR drop | at most 3% per rail | 0.209% VSS, 0.139% VDD | met |
| Via current of the power grid | the LEF's limit a cut | 0 over the per-cut reading; 22 stacks over by the area reading, as release 1.2 | met per cut |
| Hold buffers | under 2% of cell area | 1.307%, spare delay cells set apart | met |
| DRC, LVS | no marker, no mismatch | 0 markers, LVS clean; the kit's extra rules 0 markers (run R24) | met; density not checked |
| Size | about 100,000 cells | 75,073 synthesized cells | below the estimate |
| Power | (figure of merit) | 78.19 mW, typical corner | -- |
| Spare base: cells added, cells moved | at most twice the plan's 2,359; 0 | 2,234 (sign-off's count, diodes aside); 0 | met |
| Spare base: every logic cell near a group | about 100 um | 98.3% within 100 um; worst 151.9 um | partly |
| ECO 2: cells added, moved | 0, 0 | 0, 0 | met |
| ECO 2: front-end layers and contact | unchanged | equal (own XOR) | met |
| ECO 2: masks changed | as few as needed | 11: Metal1 to TopMetal1, Via1 to TopVia1 | listed |

![Spare base with its 125 spare groups marked, run R19](doc/images/spare_base.png)

### Revision B (release 2.0), open

Run R25b (`runs/r25_revb_closure.rst`): the whole sign-off of
`signoff/xtc_b.toml` on the final database that `make revb` built at commit
560d06d. Excerpts: `runs/r25/`.

| Target | Limit | Revision B | State |
|---|---|---|---|
| Die, core, macros, pins | release 1.3's | release 1.3's; LEF equal in size and every pin (own comparison) | met |
| Starting utilization | 56% | 55.93% function cells; 57.68% with 2,584 spare cells | met |
| Setup, slow corner | slack at least 0 | +0.130 ns (func mode) | met |
| Hold, fast corner | slack at least 0 | +0.065 ns | met |
| Slew, capacitance, fanout | the libraries' limits | 28 of 28 items | met |
| DRC, LVS, antennas | no marker, no mismatch | pass; the kit's extra rules: 0 markers of 862 (run R25c) | met; density not checked |
| Static IR drop | at most 3% per rail | 0.194% | met |
| Hold buffers | under 2% of cell area | 1.475% | met |
| Equivalence of the final netlist | equal to the RTL | EQUIV PASS (own check); sign-off's equiv passes | met |
| Power (goal) | at most 74.5 mW | 77.91 mW; clock tree 9.91 mW against 11.79 | open |
| Clock arrival, func (goals) | within 0.1 ns of 1.748, 1.134, 0.779 ns | 2.004, 1.277, 0.859 ns | open at slow and typical |
| Spare groups | every logic cell within about 100 um | 99th percentile 105.7 um, worst 139.2 um | open |
| CI time | near 30 minutes | 33 minutes (R26) | stated |

![Revision B's final layout with its 136 spare groups marked, run R25b](doc/images/revb.png)

## Everyday commands

| Command | What it does |
|---|---|
| `make test` | the CI test (`.ci/run` calls it, from an empty build folder): three lanes side by side, the benches, releases 1.1 to 1.3, and revision B through detailed routing |
| `make signoff` | every stage of all five databases, then each sign-off configuration and its own checks |
| `make final` | release 1.1's layout to `build/xtc/6_final.*` |
| `make eco1` | release 1.2: ECO 1 on release 1.1's final database, to `build/xtc_eco1/` |
| `make spare` | release 1.3's spare base on release 1.2's final database, to `build/xtc_spare/` |
| `make eco2` | release 1.3's ECO 2 in metal only on the spare base, to `build/xtc_eco2/` |
| `make revb` | release 2.0, revision B, laid out afresh, to `build/xtc_b/` |
| `make bench` | sign-off's function checks on the RTL, then the own runs with assertions and broken copies |
| `make eco1-bench` | the same on ECO 1's patched copy |
| `make eco2-bench` | the same on ECO 2's twice-patched copy |
| `make views` | release 1.1's hand-off views in `build/views` |

`doc/commands.rst` lists the other targets, the build cache, the threads and the folders.

## CI

`.ci/run` runs `make test` from an empty build folder and never links the
machine's build cache. Its rehearsal from a fresh clone of commit 41015e3
(run R26, `env -i` with the machine's PATH, PDK_ROOT, FLOW_HOME and
PYTHON_EXE, HOME at /nonexistent, 15 cores) passed in 1,984 s (33 minutes):
3 of 3 lanes, revision B's lane last. It rebuilt release 1.1's final DEF and
netlist and revision B's tree, global-route and routed DEFs equal byte for
byte to the development build's. The earlier rehearsal R23 (commit 31bceb0)
took 2,430 s (40.5 minutes). The kit's extra DRC rules (run R25c) ran on
cores 12 and 13 beside R26.

## Tools

The machine's sign-off command `signoff` is a tool the project needs, with the
machine's synthesis, layout, simulation and equivalence tools and the IHP
SG13G2 kit in `$PDK_ROOT`. `tools/README.rst` names the tools and versions.

## Where to read more

- `doc/`: *Rochefort-XTC status of the releases* (`doc/status.rst`),
  *Rochefort-XTC build and check commands* (`doc/commands.rst`), the
  *Rochefort-XTC block specification*, *interface*, *floorplan and clocking*
  and *integration notes*, the reference model, *Design review results*.
- `runs/`: a record of each run that decided something and excerpts of the
  sign-off reports; `runs/runs.rst` is the run table.
- `tools/`: everything that names the machine's EDA tools.
