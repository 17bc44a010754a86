# Minicoy-ICE

Minicoy-ICE is the CSI-IM interference covariance engine of an NR handset
modem. It takes the zero-power CSI-IM tones of up to four 100 MHz carriers
from the FFT, accumulates the 4x4 interference covariance of every 16-PRB
subband, averages and shrinks it, factors it into an inverse Cholesky
factor, and whitens the channel estimates with that factor for the PMI and
CQI search. It is one flat ASAP7 block, `minicoy_ice`, with a compute
clock of 983.04 MHz, an APB clock of 200 MHz, four complex multiply-
accumulate lanes and six SRAM macros.

![Placement of minicoy_ice](doc/images/place.png)

The picture is the global placement of run gpl-01: estimate banks in the
north corners, covariance and factor pairs on the south edge, FFT pins on
the west, whitened outputs on the east.

**The block is not signed off.** It has been synthesized and placed at full
size; clock tree, routing, GDS and the sign-off run are still open.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the reference model | 12 of 12 bench runs pass | signoff `--only bench` at 9902c31 |
| Tones dropped, four-carrier workload | 0 | 0 | bench `+test=workload` |
| Whitening, no tone waiting | at most 10 cycles a PRB | 10.00 | bench `+test=workload` |
| Whitening while tones arrive | reported | 20.72 cycles a PRB | bench `+test=workload` |
| Operand loop | at most 10 cycles | 10 | bench `+test=pivots` |
| Covariance rate | 2.5 cycles a tone | 2.51 | bench `+test=toneburst` |
| Mutants | 26 of 30, 14 of 20 in control | pass, 8 survivors listed | signoff `--only mutants` |
| Compute clock at SS, OCV | 1017.25 ps, setup WNS 0 | see runs/runs.csv | place-01 |
| Cells | about 50,000 | 133,887 at synthesis | synth-02 |
| Outline | 1.25:1 at 48% starting utilization | 1.25:1 at 47.5% | gpl-01 |
| Signal layers | M1 to M7 | M2 to M7 set in the flow | gpl-01 |
| SLVT share | at most 35% of cells | 0% before repair | gpl-01 |
| Hold at FF, clock tree, routing, IR drop, DRC, LVS | sign-off | not run yet | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and simulation models of the kit cells |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | test inputs written by the project |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts, with the block's settings in `flow/minicoy_ice/` |
| `scripts/` | the project's own checks of what the sign-off command does not measure |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, unit interfaces, verification plan, design review |
| `runs/` | run table and run records |

## Tools

The project needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`). Sign-off is the machine's `signoff`
command; only its SIGNOFF PASS counts as signed off.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, mutants), then the flow through global placement with the floorplan check and the early sign-off |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make bench` | builds and runs the twelve bench runs in Verilator |
| `make synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `route`, `final` | one flow stage each, database under `build/minicoy_ice/` |
| `make signoff` | every stage to GDS, then `signoff run` and the project's own checks |
| `make image STAGE=place` | layout picture of a stage |

`NUM_THREADS` (default 8) sets the threads of every OpenROAD stage.

## Open items

The items that fail are listed with their figures in `signoff/pending`.
