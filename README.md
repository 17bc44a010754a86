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

The picture is the released layout (final-05): estimate banks in the
north corners, covariance and factor pairs on the south edge, FFT pins on
the west, estimate pins on the north, whitened outputs on the east.

## Release 1.0

**Release 1.0 is signed off.** `make signoff` in a clean checkout of
commit e88cb41, beside the locked limits, gave SIGNOFF PASS with 29
checks passed and the lock judged (signoff-04, with `--record`), and the
project's own checks passed on the same database (CHECKS PASS). The
release run, `make signoff SIGNOFF_ARGS=--release` in a clean checkout of
commit 6d95ffa, which adds the recorded figures, applied the release bars,
compared the figures with the record and gave SIGNOFF PASS with 30
checks passed (signoff-05). The layout is pass 5 (route-05),
with the ECO stage on extracted parasitics in the chain. Its synthesis
to placement were reused from pass 3 by content stamp, since their inputs
had not changed, and the two sign-off runs reused every stage of pass 5
the same way. `signoff/pending` is empty, and the hand-off views build
with `make handoff` (see Building).

The modem's top level takes the block as a hard macro. Its integration
notes are in `doc/integration.rst`, and the abstract LEF and the SS and FF
Liberty are committed in `views/`, where every sign-off run compares them
with its rebuild.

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

Figures from signoff-04 (commit e88cb41), which the release run
signoff-05 repeated to the digit, unless the run column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the reference model | 12 of 12 bench runs pass | signoff-04, CI |
| Tones dropped, four-carrier workload | 0 | 0 | bench `+test=workload` |
| Whitening, no tone waiting | at most 10 cycles a PRB | 10.00 | bench `+test=workload` |
| Whitening while tones arrive | reported | 20.52 cycles a PRB | bench `+test=workload` |
| Operand loop | at most 10 cycles | 10 | bench `+test=pivots` |
| Covariance rate | 2.5 cycles a tone | 2.51 | bench `+test=toneburst` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | signoff-04, CI |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.7% of branches | signoff-04, CI |
| Compute clock at SS with OCV, placed | 1017.25 ps, within 51 ps | -19.0 ps (TNS -665 ps) | place-03 |
| Compute clock at SS with OCV, routed and extracted | no negative slack | +14.6 ps (shift mode +251.9 ps) | signoff-04 |
| Hold at FF | no negative slack | +4.65 ps | signoff-04 |
| APB clock | 200 MHz | no `pclk` path fails | signoff-04 |
| Cells | about 50,000 (sign-off bar 150,000 without buffers) | 133,375 without buffers and ties at synthesis; 157,516 placed | signoff-04 |
| Outline | die 1.2475 to 1.2525:1, at most 51,100 um2, 48% starting utilization | 1.2492:1, 50,952 um2, 48.7% by LEF sizes | signoff-04 goals, `make checks` |
| Scan | full scan, 8 chains | 7 chains of 3,115 flops on `clk`, 744 on `pclk`, all shift | `make checks` of signoff-04 |
| SLVT share | at most 35% of cells | 2.03% (3,197 of 157,516) | `make checks` of signoff-04 |
| Signal layers | M1 to M7, M8 and M9 free | M2 to M7 (22.5% on M5 to M7), supply pins on M7, no global-route overflow | route-05 |
| Routing | no violation | 0 markers, 0 opens, 0 shorts | signoff-04 |
| Slew and capacitance | within the limits at every corner (no fanout limit is set) | 0 pins over; worst slew 318.2 ps at SS (limit 320 ps) | signoff-04 |
| Power on the workload at SS | reported | 72.1 mW (clock tree 17.0, registers 17.1, logic 10.4, SRAM 27.7) | signoff-04 |
| Static IR drop | at most 3% a rail | 0.60% on VSS, 0.55% on VDD | signoff-04 |
| DRC, LVS | clean | pass (DRC on 110 of 546 windows) | signoff-04 |
| Hand-off views | LEF and Liberty equal to the rebuild | 3 of 3 equal | signoff-04 |
| Project checks: scan shift, four-state reset, targets | pass | all pass (scan 8 of 8 chains, four-state, targets: starting utilization 48.67%, die 1.2492:1 and 50,952 um2, SLVT 2.03%) | `make checks` of signoff-04 |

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
| `doc/` | specification, interface, unit interfaces, verification plan, design review, integration notes |
| `views/` | the committed hand-off LEF and Liberty, generated by `make handoff` |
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
| `make extract`, `make eco` | extraction of the routed database, and repairs on its parasitics with a new detailed route; finishing starts from `eco.odb` |
| `make handoff` | the views for the modem top level in `build/minicoy_ice/handoff/`: GDS, abstract LEF, Liberty at SS and FF with the block's derates, netlist, SPEF and the SDC of both modes (`views/README.rst`) |
| `make handoff-selftest` | the Liberty correction (`flow/handoff_arcs.py`) on a small model, with three bad inputs that must fail |
| `make views` | copies the built LEF and Liberty over the committed ones in `views/` |
| `make -j2 check-toplevel` | times the block in a stand-in top with the Liberty views and flat with the netlist and sign-off's SPEF, at SS and FF, and compares them port by port (integration notes, Top-level timing check); `TOPLEVEL_BUILD` and `TOPLEVEL_VIEWS` point it at another build |
| `make signoff` | every stage to GDS and the hand-off views, then `signoff run` and the project's own checks; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv` |
| `make dead-registers` | after `make synth`, lists the registers that no output port or macro input depends on |
| `make image STAGE=place IMAGE_WIDTH=640` | layout picture of a stage |
| `make release-pins` | lists the die and pins of the release 1.0 abstract in `flow/minicoy_ice/release_pins.txt`, which the floorplan places and `check-floorplan` compares |
| `make hold-count` | the hold buffers of `final.odb` by stage (against `cts.odb`, `route.odb` and `eco.odb`) and by the class of the endpoints they serve; each pass's count is kept in `runs/hold_buffers/` |
| `make excerpts` | the five worst setup paths at SS and hold paths at FF in both modes, the clock gate checks and the wiring by layer, from `final.odb` and its SPEF (`EXCERPT_SPEF_ss`, `EXCERPT_SPEF_ff`), one session per corner and mode; kept in `runs/excerpts/` |
| `make reports-selftest` | both reports on their bad inputs, which must fail |

`NUM_THREADS` (default 12) sets the threads of every OpenROAD stage and of `signoff run`. Every stage of a release is built at the default, so that a rebuild repeats it.

## Open items

Nothing fails sign-off. These weaknesses are known and listed:

- The clock stage still inserts 7,595 hold buffers (cts-05), short of the
  aim of a few thousand. By endpoint class (runs/hold-01), 2,506 serve
  scan hops across clock nets, 2,071 SRAM inputs (the write data of the
  estimate banks), 1,328 registers behind input ports, 744 functional
  inputs and 428 hops within one leaf. The flow's 15 ps hold margin is
  surplus only for the leaf hops and the SRAM pins, and the scan hops
  across clock nets caused the -0.5 ps that the ECO repaired.
- Hold at FF passes by 4.65 ps and setup at SS by 14.6 ps, and the worst
  slew at SS is 1.8 ps under its limit (signoff-04).
- The ECO stage reroutes every signal net, which costs about 36 minutes
  and 29 GB at twelve threads, and its own report after routing still
  reads the parasitics from before it. Only finishing's extraction sees
  what the reroute changed (eco-01).
- The committed Liberty views of release 1.0 are optimistic against flat
  timing at every port, by up to 40.2 ps at SS setup and 258.5 ps at FF
  hold, because `write_timing_model` leaves out the derates and the short
  output paths (toplevel-01). `make handoff` now sets every arc to the
  block's derated timing, and its views of the same database pass
  `make check-toplevel` (toplevel-02). `views/` keeps the 1.0 copies
  until the release 1.1 build, so sign-off's comparison with the rebuilt
  Liberty fails on the 1.0 database until then.
- The SRAMs are abstracts with a typical-only Liberty, so their timing,
  power and layout are estimates (doc/integration.rst, Estimates).
- Two mutants survive (2 and 91), each argued unobservable in the
  verification plan. Mutant 22 survived in release 1.0 and went with the
  unread register it changed (synth-06).
- `duplicates` lists nine lines of extraction that `flow/extract.tcl` and
  `flow/finish.tcl` share, not merged.
