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
  (`make final`), and its sign-off passes on it in R18 as in R15.
- Release 1.2 (ECO 1, diffusion enable) is signed off: run R18, commit
  3dce22f. `make signoff` from a fresh clone gave SIGNOFF PASS for both
  configurations, and its release sign-off gave SIGNOFF PASS. It adds 40
  cells to release 1.1's final database and moves none.
- Release 1.3 (spare base and ECO 2): see its run records R19 and R20.

## Targets and results

Release 1.2, run R18 (`runs/r18_release12.rst`), commit 3dce22f. The full
table with each figure's source is in `doc/status.rst`, section 2.

| Target | Limit | Measured | State |
|---|---|---|---|
| Function against the reference model | every word | 12 of 12 bench runs; gate simulation 24 of 24 | met |
| Throughput | 1 pixel per clock | 1.0 | met |
| Latency, pixel in to pixel out | at most 1,216 clocks | 1,211 clocks | met |
| Setup, slow corner, 5% OCV | slack at least 0 at 6.172 ns | +0.196 ns (func mode) | met |
| Hold, fast corner | slack at least 0 | +0.078 ns | met |
| Scan shift at 50 MHz | slack at least 0 | met in shift and capture modes | met |
| Clock uncertainty | 185 ps setup, 50 ps hold | as limited | met |
| Port budgets | input 4.0 ns, ready 4.0 ns, output 2.5 ns, scan 45% | as limited | met |
| Full scan and clock gating | every flop scanned | 5,238 scan flops in 8 chains; 56 clock gates | met |
| Outline | 3:2 rectangle | 2,238.72 x 1,493.10 um (1.4994) | met |
| Die area (locked goal) | at most 3,350,000 um2 | 3,342,633 um2 | met |
| Starting utilization | 56% | 56.00% (release 1.1's netlist) | met |
| Pins | input west, output east, scan south | as planned | met |
| Routing layers | Metal1 to TopMetal1 | no TopMetal2 shape | met |
| Static IR drop | at most 3% per rail | 0.209% VSS, 0.139% VDD | met |
| Via current of the power grid | the LEF's limit a cut | worst 0.0226 mA of 0.4 mA | met per cut; 22 stacks over by the area reading |
| Hold buffers | under 2% of cell area | 1.342% | met |
| Macro clock advance | inside each macro's window | every macro, slow and fast | met |
| DRC, LVS | no marker, no mismatch | 0 markers, LVS clean | met; extra rules not run |
| Size | about 100,000 cells | 74,936 synthesized cells | below the estimate |
| Electrical | Liberty and SDC limits | met | met |
| Power | (figure of merit) | 78.06 mW, typical corner | -- |
| ECO 1: cells added | at most twice the plan's 35 | 40 | met |
| ECO 1: cells of release 1.1 moved | 0 | 0 | met |

## Everyday commands

| Command | What it does |
|---|---|
| `make test` | the CI test (`.ci/run` calls it): benches, every release's stages, records and equivalence checks |
| `make signoff` | every stage of all four databases, then each sign-off configuration and its own checks |
| `make final` | release 1.1's layout to `build/xtc/6_final.*` |
| `make eco1` | release 1.2: ECO 1 on release 1.1's final database, to `build/xtc_eco1/` |
| `make spare` | release 1.3's spare base on release 1.2's final database, to `build/xtc_spare/` |
| `make eco2` | release 1.3's ECO 2 in metal only on the spare base, to `build/xtc_eco2/` |
| `make bench` | sign-off's function checks on the RTL, then the own runs with assertions and broken copies |
| `make eco1-bench` | the same on ECO 1's patched copy |
| `make eco2-bench` | the same on ECO 2's twice-patched copy |
| `make views` | release 1.1's hand-off views in `build/views` |

`doc/commands.rst` lists the other targets, the build cache, the threads and the folders.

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
