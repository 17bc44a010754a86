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

The picture is pass 7 (final-07), release 1.1: estimate banks in the
north corners, covariance and factor pairs on the south edge, FFT pins on
the west, estimate pins on the north, whitened outputs on the east. Die,
pins and supply straps are those of release 1.0.

## Release 1.1

**Release 1.1 is signed off.** It has the function, ports and footprint
of release 1.0 at lower power and area. `make signoff
SIGNOFF_ARGS=--record` in a clean clone of commit 70c46a5 beside the
locked limits built pass 7 from scratch at the default twelve threads,
with no stage reused (route-07); the views it built were committed
(bcfcb32) before its sign-off run. That run failed only on the two
rows that `signoff/pending` still held for pass 6, under which nothing
failed any more (signoff-07); the rows were removed (commit 03b2f2c), and
`signoff run signoff/minicoy_ice.toml -j 12 --record` in the same clone,
moved to 03b2f2c, which changes no stage input, gave SIGNOFF PASS with 29
checks passed (the record check not applicable while recording) and the
lock judged, and wrote `runs/signoff.csv` (signoff-08). The project's checks passed on the same database (CHECKS
PASS). The release run, `signoff run signoff/minicoy_ice.toml -j 12
--release` in the same clone moved to commit 1cc4188, which adds the
record, applied the release bars, compared the figures with the record
and gave SIGNOFF PASS with 30 checks passed (signoff-09); the project's
checks, already passed on the same database, were not repeated there. The views in
`views/` are pass 7's (commit bcfcb32) and pass the top-level check
(toplevel-04).

What changed from release 1.0, each with the run that judged it:

- The SRAM macros run behind clock gates of their own, which pass the
  clock only in cycles that read or write the bank (synth-06). The
  kit's Liberty charges every macro clock edge, and the banks are enabled
  in 2 to 12% of the workload's cycles.
- The accumulator and the factor matrix register keep no Q half of a
  diagonal entry, which no reader used: 560 flops fewer (synth-06).
  Mutant 22 went with them.
- The clock tree uses leaf clusters of up to 40 flops within 50 um and
  no dummy loads (cts-06), and hangs each SRAM's clock gate ahead of the
  registers that launch into the macro (cts-09). Leaf buffers over 55 ps
  at SS go to BUFx12 (64 in pass 7), and the ECO splits the leaves whose
  slowest flop reads over 64 ps on the route extraction, in a round of
  its own that is routed and extracted before the repairs (eco-04; 3 in
  pass 7).
- Hold repair may use the kit's delay cells (cts-07) and aims 5 ps high
  at endpoints whose estimate matches extraction, 15 ps elsewhere
  (hold-01, cts-09).
- The ECO repairs setup to 20 ps by sizing and Vt swaps only, and a trim
  stage after finishing swaps the LVT cells of the worst paths to SLVT
  when setup is under 20 ps (route-06; pass 7 needed none).
- The die and pins come from the release 1.0 abstract
  (`flow/minicoy_ice/release_pins.txt`), and `check-floorplan` compares
  them. Pass 7's abstract LEF equals 1.0's.
- The hand-off Liberty carries the block's derates and the shortest
  output paths, and `make check-toplevel` compares it with flat timing
  (toplevel-02, toplevel-04).

Clock gates on the enable registers were tried and not taken: they cost
2,059 more hold cells at the clock stage and left a hold miss (cts-08).

Release 1.1 can be rebuilt as it was: `make signoff SIGNOFF_ARGS=--record`
in a clean checkout of the release commit beside the locked limits, at
the default thread count.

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

Release 1.0 stays buildable: `git worktree add ../minicoy-1.0 6d95ffa`,
then `make signoff NUM_THREADS=12` in that folder beside the locked
limits rebuilds it. Its views are the ones committed at that commit.

The modem's top level takes the block as a hard macro. Its integration
notes are in `doc/integration.rst`, and the abstract LEF and the SS and FF
Liberty are committed in `views/`, where every sign-off run compares them
with its rebuild. The committed views are pass 7's, release 1.1.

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

For release 1.1 the RTL changed twice, each change with its finding and
with the bench, mutants and coverage run on it: the SRAM wrappers gate
their macro clocks with the bank's chip enable (power report of
signoff-04), and the diagonal entries of the accumulator and of the
factor matrix register keep only their I half (the unread-register
finding, verification plan, Unread registers). Synthesis then gives
139,565 cells, 21,989 flops and 23,108 um2 with the macros (synth-06).

## Targets and results

The release 1.1 targets, with release 1.0 (signoff-04), pass 6
(signoff-06) and release 1.1 (pass 7: sign-off figures of signoff-08, the
project's checks, hold-cell count and excerpts on the same database):

| Target of 1.1 | Aim | 1.0 | Pass 6 | 1.1 (pass 7) |
|---|---|---|---|---|
| Power on the workload at SS | at most 65.0 mW | 72.1 mW | 46.4 mW | 46.5 mW (clock tree 6.3, registers 17.3, logic 9.8, SRAM 13.0) |
| Hold cells in the final netlist, all stages | at most 3,000 | 7,635 | 1,943 | 1,938 (`make hold-count`, runs/hold_buffers/final-07.txt) |
| Cell area | at most 21,800 um2 | 22,436.5 um2 | 20,558.6 um2 | 20,563.7 um2 |
| Setup at SS, extracted | at least +14.6 ps | +14.6 ps | +27.1 ps | +27.2 ps |
| Hold at FF, extracted | at least +4.65 ps | +4.65 ps | +8.01 ps | +7.20 ps |
| Worst slew at SS (limit 320 ps) | no closer than 1.0 | 318.2 ps | 282.5 ps | 283.4 ps |
| SLVT share | at most 35% | 2.03% | 2.05% | 2.03% |
| Footprint | 1.0's die, pins, layers and M7 straps | | equal | equal (`check-floorplan` release items, abstract LEF equal) |
| Sign-off | SIGNOFF PASS, then CHECKS PASS | PASS, CHECKS PASS | FAIL on clock slew at TT and the record; CHECKS PASS | PASS (signoff-08), CHECKS PASS |

The targets of the specification, release 1.0 against release 1.1:

| Target | Specification | 1.0 (signoff-04) | 1.1 (signoff-08) |
|---|---|---|---|
| Function | bit-exact against the reference model | 12 of 12 bench runs | 12 of 12 bench runs |
| Tones dropped, four-carrier workload | 0 | 0 | 0 |
| Whitening, no tone waiting | at most 10 cycles a PRB | 10.00 | 10.00 |
| Whitening while tones arrive | reported | 20.52 cycles a PRB | 20.52 cycles a PRB |
| Operand loop | at most 10 cycles | 10 | 10 |
| Covariance rate | 2.5 cycles a tone | 2.51 | 2.51 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 99.6% / 98.7% | 99.6% / 98.7% |
| Compute clock at SS with OCV, placed | 1017.25 ps, within 51 ps | -19.0 ps (place-03) | -34.0 ps (route-07) |
| Compute clock at SS with OCV, routed and extracted | no negative slack | +14.6 ps (shift +251.9 ps) | +27.2 ps (shift +343.1 ps) |
| Hold at FF | no negative slack | +4.65 ps | +7.20 ps |
| APB clock | 200 MHz | no `pclk` path fails | no `pclk` path fails |
| Cells | about 50,000 (sign-off bar 150,000 without buffers) | 133,375 at synthesis, 157,516 placed | 128,263 at synthesis, 140,931 placed |
| Outline | 1.2475 to 1.2525:1, at most 51,100 um2, 48% starting utilization at most | 1.2492:1, 50,952 um2, 48.7% | 1.2492:1, 50,952 um2, 47.4% |
| Scan | full scan, 8 chains | 7 x 3,115 on `clk`, 744 on `pclk` | 7 x 3,035 on `clk`, 744 on `pclk`, all shift |
| Routing | no violation | 0 markers | 0 markers |
| Slew and capacitance | within the limits | 0 pins over, worst slew 318.2 ps at SS | 0 pins over, worst slew 283.4 ps at SS |
| Clock slew at TT | at most 60 ps | 43.4 ps | 52.3 ps |
| Static IR drop | at most 3% a rail | 0.60% | 0.84% |
| DRC, LVS | clean | pass | pass |
| Hand-off views | equal to the rebuild | 3 of 3 | 3 of 3 |
| Top-level check of the views | model within +2 / -10 ps of flat | fails (toplevel-01) | passes (toplevel-04) |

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

These are known and listed; none of them keeps release 1.1 from being
signed off, and `signoff/pending` is empty.

- The ECO stage reroutes every signal net, once more when it splits
  clock leaves: 3,203 s and 29.4 GB at twelve threads in pass 7. The
  repairs time the nets they create without parasitics; in pass 7 the
  extraction after the reroute read +27.19 ps of setup and +7.20 ps of
  hold against the ECO's aims of 20 and 8 ps (route-07).
- The clock leaf split acts only on the route extraction. The placement
  and global-route estimates do not show the slew that the detailed
  route gives a leaf (eco-04), so a leaf can only be judged once routed.
  The trial of the split on pass 6 (eco-04) was stopped before its last
  reroute, so the split was judged on pass 7 alone.
- The SRAMs are abstracts with a typical-only Liberty, so their timing,
  power and layout are estimates (doc/integration.rst, Estimates). The
  SRAM power of pass 7 is 2.0 mW from that Liberty plus the
  specification's constant 11.0 mW.
- Two mutants survive (2 and 91), each argued unobservable in the
  verification plan. Mutant 22 survived in release 1.0 and went with the
  unread register it changed (synth-06).
- The clock gates on the enable registers that synth-05 tried are not in
  the design (cts-08). A gating that keeps whole pipelines on one gate
  would save more power but needs the RTL reworked group by group.
- `duplicates` lists nine lines of extraction that `flow/extract.tcl` and
  `flow/finish.tcl` share, and a Liberty table shift of the same shape in
  `flow/handoff_arcs.py` and `scripts/toplevel/edit_model.py`, not merged.
