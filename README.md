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

The picture is the placement of run place-02 (the frozen RTL): estimate
banks in the north corners, covariance and factor pairs on the south edge,
FFT pins on the west, estimate pins on the north, whitened outputs on the
east.

**The block is not signed off.** The RTL passes its bench bit-exact and is
frozen. Placed on its floorplan it misses the compute clock by 43.8 ps at
SS (place-02). The first full pass, on the RTL before the last timing
changes, is routed with 8 violations left and streamed to GDS (route-01); its
whole sign-off run is still open. Every open check is listed in
`signoff/pending`.

## RTL freeze

The RTL is frozen at commit 789cabe. After freeze an RTL change needs a
reason from a report, a review or a failing test. At freeze the synthesis
gives 143,484 cells (131,410 without buffers and ties), 22,123 flops and
23,460 um2 with the six macros (17,842 um2 of standard cells). At 48%
starting utilization and 1.25:1 the core is 248.400 x 198.720 um and the
die 252.720 x 203.040 um (place-02). Coverage is part of CI from freeze on.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the reference model | 12 of 12 bench runs pass | sign-off `--only bench`, CI |
| Tones dropped, four-carrier workload | 0 | 0 | bench `+test=workload` |
| Whitening, no tone waiting | at most 10 cycles a PRB | 10.00 | bench `+test=workload` |
| Whitening while tones arrive | reported | 20.52 cycles a PRB | bench `+test=workload` |
| Operand loop | at most 10 cycles | 10 | bench `+test=pivots` |
| Covariance rate | 2.5 cycles a tone | 2.51 | bench `+test=toneburst` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | sign-off `--only bench,mutants` with case `mixed`, CI |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.7% of branches | sign-off `--only coverage`, CI |
| Compute clock at SS with OCV, placed | 1017.25 ps, within 51 ps | -43.8 ps, 211 endpoints | place-02 |
| Compute clock at SS with OCV, routed and extracted | no negative slack | -142.9 ps in the flow's report | route-01 (commit f45e842) |
| Hold at FF | no negative slack | -1.5 ps in the flow's report after extraction | route-01 |
| APB clock | 200 MHz | no `pclk` path fails in the placement and clock-tree reports | cts-01 |
| Cells | about 50,000 (sign-off bar 150,000 without buffers) | 131,410 without buffers and ties at synthesis | place-02 |
| Outline | 1.25:1 at 48% starting utilization | 1.25:1 at 47.8% | place-02 |
| Scan | full scan, 8 chains | 7 chains of 3,056 or 3,057 flops on `clk`, 728 on `pclk` | place-02 |
| SLVT share | at most 35% of cells | 0.8% after placement, 2.8% after the clock tree | place-02, cts-01 |
| Signal layers | M1 to M7, M8 and M9 free | M2 to M7, supply pins on M7, no global-route overflow | route-01 |
| Routing | no violation | 8 left by the router (2 pin spacing, 6 rect-only on the clock trunk) | route-01 |
| IR drop, power, DRC, LVS | sign-off | not run yet | |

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
| `make handoff` | the views for the modem top level: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and the SDC of both modes |
| `make signoff` | every stage to GDS and the hand-off views, then `signoff run` and the project's own checks |
| `make image STAGE=place IMAGE_WIDTH=640` | layout picture of a stage |

`NUM_THREADS` (default 8) sets the threads of every OpenROAD stage.

## Open items

- Setup at placement is 43.8 ps short of the period (place-02), in the
  reciprocal square root's input stage and the factor program's accept
  into the factor registers. A reworked sequencer cleared every path in
  the unloaded-wire model but took synthesis over the sign-off cell bar,
  so it was not taken (place-02).
- The full pass runs commit f45e842, the RTL before the close pipeline,
  FIFO, lane and reciprocal square root changes. Its clock tree leaves
  245 ps of skew between gated and free branches and clocks the
  north-west estimate bank late, which costs 14,988 hold buffers and
  leaves -47.8 ps of hold (cts-01). Routing took 2.6 hours and left 8
  violations (route-01), and extraction reads -142.9 ps. The whole sign-off run, power,
  IR drop and the project's scan shift and targets checks on the final
  netlist are still open.
- The hand-off views have been built only from a copy of a placed
  database with estimated parasitics.
- Three mutants survive (2, 22 and 91), each argued unobservable in the
  verification plan. Mutant 28 is caught since case `mixed` runs 4x1 and
  2x2 occasions side by side on carriers 0 and 2 and on 1 and 3.
