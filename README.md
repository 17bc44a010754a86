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

The picture is pass 8 (final-08), release 1.2: estimate banks in the
north corners, covariance and factor pairs on the south edge, FFT pins on
the west, estimate pins on the north, whitened outputs on the east. Die,
pins and supply straps are those of release 1.0.

## Release 1.2

**Release 1.2 is signed off.** It has the ports and footprint of
release 1.1, with the same abstract LEF and rebuilt Liberty views, and
mends two faults of its RTL:

- Factor writes of one subband reach the factor banks in the order in
  which their matrices were accepted, the identity of an all-zero subband
  included (specification, Factor banks and memory reads). In 1.1 two
  closes of one subband within the wait of a factorization could leave the
  older factor in the banks.
- No APB transfer is accepted while the logic behind it is in reset. A
  transfer whose access phase falls in an APB reset, and a `MEM_ADDR`
  write while `STATUS` bit 1 is set, complete with `apb_pslverr` high and
  change nothing (interface, APB). The error comes from registers, so it
  has no same-cycle path from the APB inputs.

Pass 8 built the release from scratch with `make handoff` in a clean
clone of commit fb8ba71 at the default twelve threads (route-08), and its
views were committed (ef18450). In that clone, `signoff run
signoff/minicoy_ice.toml -j 12 --record` gave SIGNOFF PASS with 29 checks
passed and the lock judged (signoff-10), and `make checks` (CHECKS PASS),
`make hold-count excerpts` and `make check-toplevel` ran beside it on the
same database. The top-level check failed by 0.15 ps on seven `pclk`
input hold arcs of the FF view (toplevel-05). The hand-off now measures
those arcs with a driven clock edge (cf0e0d6), the views were rebuilt in
the same clone from the same database and committed, and the sign-off
was run again on them with `--record` (signoff-11, SIGNOFF PASS, 29 checks passed) with the
top-level check beside it (toplevel-06, TOPLEVEL PASS).

Release 1.2 can be rebuilt as it was: `make signoff SIGNOFF_ARGS=--record`
in a clean checkout of commit 4eb5c3f, which records it, beside the
locked limits, at the default thread count. Its stages have the inputs
of fb8ba71 but for the hand-off of cf0e0d6.

## Earlier releases

Release 1.1 is pass 7 of commit 70c46a5 (route-07), recorded at 1cc4188
(signoff-08) and released by the run at that commit (signoff-09). Release
1.0 is pass 5 of commit e88cb41 (signoff-04), released at 6d95ffa
(signoff-05). Either rebuilds with `make signoff` in a worktree of its
release commit beside the locked limits, and its views are the ones
committed there. Both carry the two RTL faults that release 1.2 mends.

The modem's top level takes the block as a hard macro. Its integration
notes are in `doc/integration.rst`, and the abstract LEF and the SS and FF
Liberty are committed in `views/`, where every sign-off run compares them
with its rebuild. The committed views are pass 8's, release 1.2.

## RTL

The RTL was frozen at commit 789cabe. After freeze an RTL change needs a
reason from a report, a review or a failing test. Coverage is part of CI
from freeze on. Changes since, each with its bench, mutant and coverage
run:

| Commit | Change | Reason |
|---|---|---|
| 654a474 | a register for each consumer group of the factor read slot and the covariance tags | worst setup paths of signoff-01 (synth-04) |
| before release 1.1 (synth-06) | SRAM macro clocks gated by the bank's chip enable; no Q half kept for diagonal entries | power of signoff-04; unread registers (verification plan, Unread registers) |
| d42c116, 33bdf35 | factor writes in order of acceptance; APB transfers refused during resets | failing runs `backpressure` and `registers` of the locked testbench; probe-01 |

Synthesis of the release 1.2 RTL gives 140,458 cells, 22,007 flops and
23,156.7 um2 with the macros (route-08). The die is the
1.25:1 rectangle of the outline goals, 252.288 x 201.960 um (50,952 um2),
with a core of 247.968 x 197.640 um.

## Targets and results

Release 1.2 (pass 8) against release 1.1 (pass 7). Sign-off figures are
from signoff-10 and equal in signoff-11, which differs only in the FF
view; the project's checks, hold-cell count and excerpts ran on the same
database beside signoff-10 (runs/hold_buffers/final-08.txt,
runs/excerpts/final-08.txt).

| Target | Specification | 1.1 (signoff-08) | 1.2 (signoff-10) |
|---|---|---|---|
| Function | bit-exact against the reference model | 12 of 12 bench runs, two faults found later | 12 of 12 bench runs of the locked testbench |
| Tones dropped, four-carrier workload | 0 | 0 | 0 |
| Whitening, no tone waiting | at most 10 cycles a PRB | 10.00 | 10.00 |
| Whitening while tones arrive | reported | 20.52 cycles a PRB | 20.52 cycles a PRB |
| Operand loop | at most 10 cycles | 10 | 10 |
| Covariance rate | 2.5 cycles a tone | 2.51 | 2.51 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 18 of 20 |
| Coverage | 90% of lines and branches | 99.6% / 98.7% | 99.6% / 98.8% |
| Compute clock at SS with OCV, placed | 1017.25 ps, within 51 ps | -34.0 ps (route-07) | -52.9 ps (route-08) |
| Compute clock at SS with OCV, routed and extracted | no negative slack | +27.2 ps (shift +343.1 ps) | +10.5 ps (shift +302.3 ps) |
| Hold at FF | no negative slack | +7.20 ps | +5.95 ps |
| APB clock | 200 MHz | no `pclk` path fails | no `pclk` path fails |
| Cells | about 50,000 (sign-off bar 150,000 without buffers) | 139,559 at synthesis | 140,452 at synthesis, 129,070 without buffers and ties |
| Outline | 1.2475 to 1.2525:1, at most 51,100 um2, 48% starting utilization at most | 1.2492:1, 50,952 um2, 47.4% | 1.2492:1, 50,952 um2, 47.48% |
| Scan | full scan, 8 chains | all chains shift | all chains shift (SCAN SHIFT PASS) |
| Routing | no violation | 0 markers | 0 markers |
| Slew and capacitance | within the limits | worst slew 283.4 ps at SS | worst slew 310 ps at SS (limit 320) |
| Clock slew at TT | at most 60 ps | 52.3 ps | 55.2 ps |
| Static IR drop | at most 3% a rail | 0.84% / 0.41% | 0.90% / 0.51% |
| DRC, LVS | clean | pass | pass |
| Hand-off views | equal to the rebuild | 3 of 3 | 3 of 3 |
| Top-level check of the views | model within +2 / -10 ps of flat | passes (toplevel-04) | passes (toplevel-06) |

The aims that release 1.1 set itself against 1.0:

| Aim of 1.1 | Aim | 1.1 (pass 7) | 1.2 (pass 8) |
|---|---|---|---|
| Power on the workload at SS | at most 65.0 mW | 46.5 mW | 46.6 mW (clock tree 6.4, registers 17.4, logic 9.8, SRAM 13.0) |
| Hold cells in the final netlist | at most 3,000 | 1,938 | 2,002 |
| Cell area | at most 21,800 um2 | 20,563.7 um2 | 20,643.3 um2 |
| Setup at SS, extracted | at least +14.6 ps | +27.2 ps | +10.5 ps, missed |
| Hold at FF, extracted | at least +4.65 ps | +7.20 ps | +5.95 ps |
| Worst slew at SS | no closer to 320 ps than 318.2 ps | 283.4 ps | 310 ps |
| SLVT share | at most 35% | 2.03% | 2.30% |
| Footprint | 1.0's die, pins, layers and M7 straps | equal | equal (abstract LEF equal) |

Release 1.2 misses one of these aims: setup at SS is +10.5 ps, under the
+14.6 ps of release 1.0. It meets the locked limit (no negative slack).
The worst path runs from the `wht_ready` input, 407 ps after the clock,
to `u_whiten_out.port_valid`, all of whose cells are already SLVT
(route-08). The SRAM power and IR drop rest on the SRAM estimates
(integration notes, Estimates).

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

These are known and listed. None of them keeps release 1.2 from being
signed off, and `signoff/pending` is empty.

- Setup at SS is +10.5 ps, under release 1.1's +27.2 ps and the +14.6 ps
  that 1.1 aimed at. The worst paths start at `wht_ready` and are SLVT
  already (route-08). Placement read -52.9 ps, outside the 51 ps within
  which we like to start the clock stage. Pass 8 was built with newer
  OpenROAD and Yosys than pass 7, and we have not separated that from
  the RTL change.
- Mutant 109 (ring slot 4 of the tone FIFO written without its second
  entry) survives and is observable by our reading when the FIFO holds 27
  or 28 entries. A test for it needs a new case in the locked testbench.
  Mutants 2 and 91 survive and are argued unobservable (verification
  plan, Mutants).
- The ECO stage reroutes every signal net, once more when it splits clock
  leaves: 4,130 s and 29.9 GB at twelve threads in pass 8. The repairs
  time the nets they create without parasitics (route-08).
- The clock leaf split acts only on the route extraction. The placement
  and global-route estimates do not show the slew that the detailed route
  gives a leaf (eco-04), so a leaf can only be judged once routed.
- The SRAMs are abstracts with a typical-only Liberty, so their timing,
  power and layout are estimates (integration notes, Estimates).
- The clock gates on the enable registers that synth-05 tried are not in
  the design (cts-08).
- `duplicates` lists nine lines of extraction that `flow/extract.tcl` and
  `flow/finish.tcl` share, and a Liberty table shift of the same shape in
  `flow/handoff_arcs.py` and `scripts/toplevel/edit_model.py`, not merged.
