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

The picture is the finished layout of the second full pass (route-02, the
frozen RTL): estimate banks in the north corners, covariance and factor
pairs on the south edge, FFT pins on the west, estimate pins on the north,
whitened outputs on the east.

**The block is not signed off.** The frozen RTL has been taken from a
clean checkout to GDS by `make signoff`, and its sign-off run
(signoff-01) passes 18 checks, DRC, LVS, power, IR drop, hold and the
clock checks among them. Setup at SS misses by 56.8 ps on 94 endpoints,
788 pins break the slew limit at SS, the routing rules fail at the clock
pins (8 markers), the RTL check cannot match 4,931 registers, and no
record row is written yet. Every open check is listed in
`signoff/pending`. The figures of cts-02, route-02 and signoff-01 come
from commit df98a8a; the flow changes of commit 959ccdf (tie fanout,
repair margins) have not been through a pass yet.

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
| Function | bit-exact against the reference model | 12 of 12 bench runs pass | signoff-01, CI |
| Tones dropped, four-carrier workload | 0 | 0 | bench `+test=workload` |
| Whitening, no tone waiting | at most 10 cycles a PRB | 10.00 | bench `+test=workload` |
| Whitening while tones arrive | reported | 20.52 cycles a PRB | bench `+test=workload` |
| Operand loop | at most 10 cycles | 10 | bench `+test=pivots` |
| Covariance rate | 2.5 cycles a tone | 2.51 | bench `+test=toneburst` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | signoff-01, CI |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.7% of branches | signoff-01, CI |
| Compute clock at SS with OCV, placed | 1017.25 ps, within 51 ps | -43.8 ps, 211 endpoints | place-02 |
| Compute clock at SS with OCV, routed and extracted | no negative slack | -56.8 ps, 94 endpoints | signoff-01 |
| Hold at FF | no negative slack | +2.35 ps | signoff-01 |
| APB clock | 200 MHz | no `pclk` path fails | signoff-01 |
| Cells | about 50,000 (sign-off bar 150,000 without buffers) | 131,410 without buffers and ties at synthesis | place-02 |
| Outline | 1.25:1 at 48% starting utilization | 1.2447:1 at 47.76% | `make checks`, signoff-01 |
| Scan | full scan, 8 chains | 7 chains of 3,056 or 3,057 flops on `clk`, 728 on `pclk` | place-02 |
| SLVT share | at most 35% of cells | 1.6% after extraction | route-02 |
| Signal layers | M1 to M7, M8 and M9 free | M2 to M7, supply pins on M7, no global-route overflow | route-02 |
| Routing | no violation | 2 M5 spacing and 6 M5 rect-only markers at the clock pins | signoff-01 |
| Power on the workload at SS | reported | 71.7 mW | signoff-01 |
| Static IR drop | at most 3% a rail | 0.56% | signoff-01 |
| DRC, LVS | clean | pass | signoff-01 |
| Project checks: scan shift, four-state reset, targets | pass | all pass, 8 of 8 chains shift | `make checks`, signoff-01 |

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

- Setup at SS misses by 56.8 ps on 94 endpoints. The worst path fans a
  register out through a ten-buffer repair tree into the lane operands
  (signoff-01).
- Slew at SS breaks the 320 ps limit on 788 pins, most by less than
  80 ps, the worst on a tie cell shared by 34 gates (signoff-01). The flow
  now splits tie fanout and repairs with 20% margins (commit 959ccdf),
  which no pass has run yet.
- The clock and reset pins sit on neighbouring M5 tracks at the south
  edge, which leaves 8 routing markers (signoff-01).
- The RTL check proves the next states of 17,330 of 22,261 registers
  against the RTL. The final netlist is equivalent to the synthesized
  one, and the cause in synthesis has not been read (signoff-01).
- The clock tree clocks gated registers up to 260 ps after free ones, and
  hold repair needs 13,391 buffers at the tree and 9,553 more at global
  routing (cts-02, route-02).
- `runs/signoff.csv` is not written, so the record check fails.
- Three mutants survive (2, 22 and 91), each argued unobservable in the
  verification plan.
