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

The picture is the legal global placement of run gpl-02: estimate banks in
the north corners, covariance and factor pairs on the south edge, FFT pins
on the west, estimate pins on the north, whitened outputs on the east.

**The block is not signed off.** The RTL passes its bench bit-exact and has
been synthesized and placed at full size on its floorplan. It misses the
compute clock after placement, and the clock tree, routing, GDS and the
whole sign-off run are still open. Every open check is listed in
`signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the reference model | 12 of 12 bench runs pass | sign-off `--only bench`, CI |
| Tones dropped, four-carrier workload | 0 | 0 | bench `+test=workload` |
| Whitening, no tone waiting | at most 10 cycles a PRB | 10.00 | bench `+test=workload` |
| Whitening while tones arrive | reported | 20.72 cycles a PRB | bench `+test=workload` |
| Operand loop | at most 10 cycles | 10 | bench `+test=pivots` |
| Covariance rate | 2.5 cycles a tone | 2.51 | bench `+test=toneburst` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | sign-off `--only mutants` |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.6% of branches | sign-off `--only coverage` |
| Compute clock at SS with OCV | 1017.25 ps, no negative slack | -670.3 ps after electrical repair | gpl-03 |
| APB clock | 200 MHz | constraints pass the early sign-off, not timed on a layout | gpl-02 |
| Cells | about 50,000 | 148,289 at synthesis (135,840 without buffers) | synth-02 |
| Outline | 1.25:1 at 48% starting utilization | 1.249:1 at 47.3% | gpl-02 |
| Scan | full scan, 8 chains | 7 chains of 2,948 or 2,949 on `clk`, 728 on `pclk` | gpl-02 |
| SLVT share | at most 35% of cells | 0% before repair | gpl-02 |
| Signal layers | M1 to M7, M8 and M9 free | M2 to M7, supply pins on M7 | gpl-02 |
| Hold at FF, clock tree, routing, IR drop, DRC, LVS | sign-off | not run | |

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
| `make ci` | the test command: sign-off of the sources (lock, design, bench, mutants), then the flow through global placement with the floorplan check and the early sign-off |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make bench` | builds and runs the twelve bench runs in Verilator |
| `make synth`, `floorplan`, `pdn`, `gpl`, `place`, `cts`, `route`, `final` | one flow stage each, database under `build/minicoy_ice/` |
| `make signoff` | every stage to GDS, then `signoff run` and the project's own checks |
| `make image STAGE=place` | layout picture of a stage |

`NUM_THREADS` (default 8) sets the threads of every OpenROAD stage.

## Open items

- Setup at SS after placement: -670.3 ps after electrical repair (gpl-03).
  Removing ABC's buffer chains at the floorplan took it from -888.7 ps
  (gpl-02), and the worst paths now fan lane sums out across the
  covariance accumulator array.
- Clock tree, routing, GDS, the whole sign-off run, and the project's scan
  shift and targets checks on the final netlist.
- Coverage passes (sign-off `--only coverage`) but joins CI only at RTL
  freeze, which has not been declared.
- Three mutants survive that the verification plan argues no input can
  expose.
