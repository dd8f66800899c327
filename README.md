# Rochefort-XTC

Rochefort-XTC is the inter-view crosstalk compensator of an autostereoscopic
panel driver. Each of the four instances on the chip filters one 960-column
strip of a 3840x2160, 60 Hz lenticular panel at one pixel per clock. It
multiplies every subpixel's eleven-tap window by coefficients chosen by the
lens phase, rounds, adds the diffused residue of its neighbours and clamps.
This repository takes the block from Verilog to a flat layout in IHP SG13G2
at 162 MHz, with twelve SRAM macros.

![Layout of the routed block](doc/images/layout.png)

The block is **not signed off**. The whole sign-off run on the routed layout
ends `SIGNOFF OPEN`; every open item is in `signoff/pending` and in the
table of section 2.

## 1. Targets and results

The following table sets the requirements' targets against the measured
results. RUN_NOTE

TARGET_TABLE

## 2. Closed and open

STATUS_TABLE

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
