# Minicoy-ICE

Minicoy-ICE is the CSI-IM interference covariance engine of an NR handset
modem. It takes the zero-power CSI-IM tones of up to four 100 MHz carriers
from the FFT, accumulates the 4x4 interference covariance of every 16-PRB
subband, averages and shrinks it, factors it into an inverse Cholesky
factor, and whitens the channel estimates with that factor for the PMI and
CQI search. It is one flat ASAP7 block, `minicoy_ice`, with a compute
clock of 983.04 MHz, an APB clock of 200 MHz, four complex multiply-
accumulate lanes and six SRAM macros.

![Routed minicoy_ice](doc/images/final.png)

The picture is the finished layout of pass 3 (route-03): estimate banks
in the north corners, covariance and factor pairs on the south edge, FFT
pins on the west, estimate pins on the north, whitened outputs on the
east.

**The block is not signed off.** Pass 3 took the RTL from a clean
checkout to GDS by `make signoff` at commit cbcf016, and its sign-off run
(signoff-02) passes 25 checks. Setup (+24.9 ps at SS) and hold (+0.98 ps
at FF) pass in both modes at every corner, and so do the RTL check, DRC,
LVS, power, IR drop, the clock checks and the outline goals. Two checks
are open, each in `signoff/pending`: 5 pins break the slew limit at SS,
and the router left 12 rect-only markers on the M5 clock trunk. The run
itself ended in SIGNOFF FAIL only because the slack row was still
pending, and that row is gone. The project's own checks (scan shift,
four-state reset, targets) all pass on the same database. The ECO stage on extracted parasitics
exists as `make eco` but is not in the chain yet.

## RTL freeze

The RTL was frozen at commit 789cabe. After freeze an RTL change needs a
reason from a report, a review or a failing test. Commit 654a474 gives the
factor read slot and the covariance tags a register for each consumer
group, for the worst setup paths of signoff-01 (runs/synth-04). Synthesis
keeps every register under its RTL name and gives 145,342 cells, 22,549
flops and 23,740 um2 with the six macros. The die is the 1.25:1 rectangle
of the outline goals, 252.288 x 201.960 um (50,952 um2), and the core
247.968 x 197.640 um, which starts at 48.7% by the cells' LEF sizes and
48.5% by the synthesis report's area (pass 3). Coverage is part of CI
from freeze on.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the reference model | 12 of 12 bench runs pass | signoff-02, CI |
| Tones dropped, four-carrier workload | 0 | 0 | bench `+test=workload` |
| Whitening, no tone waiting | at most 10 cycles a PRB | 10.00 | bench `+test=workload` |
| Whitening while tones arrive | reported | 20.52 cycles a PRB | bench `+test=workload` |
| Operand loop | at most 10 cycles | 10 | bench `+test=pivots` |
| Covariance rate | 2.5 cycles a tone | 2.51 | bench `+test=toneburst` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | signoff-02, CI |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.7% of branches | signoff-02, CI |
| Compute clock at SS with OCV, placed | 1017.25 ps, within 51 ps | -19.0 ps (TNS -665 ps) | place-03 |
| Compute clock at SS with OCV, routed and extracted | no negative slack | +24.9 ps | signoff-02 |
| Hold at FF | no negative slack | +0.98 ps | signoff-02 |
| APB clock | 200 MHz | no `pclk` path fails | signoff-02 |
| Cells | about 50,000 (sign-off bar 150,000 without buffers) | 133,375 without buffers and ties at synthesis | signoff-02 |
| Outline | die 1.2475 to 1.2525:1, at most 51,100 um2, 48% starting utilization | 1.2492:1, 50,952 um2, 48.7% by LEF sizes | signoff-02 goals, `make checks` |
| Scan | full scan, 8 chains | 7 chains of 3,115 flops on `clk`, 744 on `pclk`, all shift | `make checks` of pass 3 |
| SLVT share | at most 35% of cells | 2.0% after extraction | final-03 |
| Signal layers | M1 to M7, M8 and M9 free | M2 to M7 (22% on M5 to M7), supply pins on M7, no global-route overflow | route-03 |
| Routing | no violation | 12 M5 rect-only markers on the clock trunk | signoff-02 |
| Power on the workload at SS | reported | 72.1 mW | signoff-02 |
| Static IR drop | at most 3% a rail | 0.60% | signoff-02 |
| DRC, LVS | clean | pass | signoff-02 |
| Slew at SS | at most 320 ps | 5 pins over, worst 360.5 ps | signoff-02 |
| Project checks: scan shift, four-state reset, targets | pass | all pass (scan 8 of 8 chains, four-state, targets: starting utilization 48.67%, die 1.2492:1 and 50,952 um2, SLVT 2.03%) | `make checks` of pass 3 |

The cell count is about three times the plan's estimate with `LANES` at 4,
the only setting that keeps one lane for each port column. The runs are
recorded in `runs/`.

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
| `make ci` | the test command: sign-off of the sources (lock, design, bench, mutants, coverage), then the flow through global placement with the floorplan check and the early sign-off |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make bench` | builds and runs the twelve bench runs in Verilator |
| `make synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `route`, `final` | one flow stage each, database under `build/minicoy_ice/` |
| `make extract`, `make eco` | extraction of the routed database, and repairs on its parasitics with a new detailed route (not yet in the chain to `final.odb`) |
| `make handoff` | the views for the modem top level: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and the SDC of both modes |
| `make signoff` | every stage to GDS and the hand-off views, then `signoff run` and the project's own checks; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make image STAGE=place IMAGE_WIDTH=640` | layout picture of a stage |

`NUM_THREADS` (default 8) sets the threads of every OpenROAD stage.

## Open items

- Slew at SS breaks the 320 ps limit on 5 pins, by at most 40.5 ps
  (signoff-02). TT and FF pass. The ECO stage (`make extract eco`) repairs
  them on extracted parasitics in its own view, but its detailed route
  reroutes the whole block, has not finished on this design and is not in
  the chain to `final.odb`.
- The router leaves 12 rect-only markers on M5 of the `clk` trunk, where
  the trunk rule's double-width M5 meets a via (route-03). The next step is
  a trunk rule without the M5 width, as M4 already has.
- Hold at FF passes by only 0.98 ps (signoff-02), and the flow still needs
  7,595 hold buffers at the clock stage (cts-03), short of a few thousand.
  Most of the rest sit on the 3,319 scan hops that still cross clock nets
  and on the SRAM inputs.
- `runs/signoff.csv` holds the figures of signoff-02, a run that was not
  signed off. The next pass that changes the layout must be made with
  `make signoff SIGNOFF_ARGS=--record`.
- Three mutants survive (2, 22 and 91), each argued unobservable in the
  verification plan.
