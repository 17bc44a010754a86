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

The picture is pass 10 (final-10), release 1.4: estimate banks in the
north corners, covariance and factor pairs on the south edge, FFT pins on
the west, estimate pins on the north, whitened outputs on the east. Die,
pins and M7 supply straps are those of release 1.0, but for the `clk`
and `pclk` pins, which are one minimum width wide on the same centres.

## Release 1.4

**Release 1.4 is not signed off.** It mends the two rules of the kit
that release 1.3's GDS breaks. Sign-off gave SIGNOFF PASS with the own
metal rules deck's rules of M2 to M7, in the record run (signoff-15) and
in the release run, which compared the record (signoff-16, 30 passed). The deck also
measures the short-edge rules of M1: over the whole die they mark 40,580
places in release 1.4's GDS, and sign-off's drc check fails on them
(signoff-17; Layout rules that the releases break). Release 1.4 keeps
release 1.3's RTL, ports, die and M7 supply straps. Its abstract LEF
differs from 1.3's only in the `clk` and `pclk` pin rectangles, 0.024 um
wide on the same centres, and its Liberty views are rebuilt.

Pass 10 built the release from scratch with `make handoff` in a clean
clone of commit 010cc58 at the default twelve threads (route-10), and
its views were committed (d6616d8). In that clone, at d6616d8, `signoff
run signoff/minicoy_ice.toml -j 12 --record` gave SIGNOFF PASS with 29
checks passed and the lock judged (signoff-15), its drc check with the
own metal rules deck of M2 to M7 among them. `make hold-count excerpts` and `make -j2
check-toplevel` (TOPLEVEL PASS, 19 judged interface checks, toplevel-08)
ran beside it on its parasitics, and `make checks` had passed on the same
database (CHECKS PASS, route-10). The figures it wrote to
`runs/signoff.csv` are committed with its record. Pass 10 rebuilds with
`make handoff` in a clean checkout of 010cc58 or of any later commit up
to this one, whose stage inputs are the same, at the default thread
count; `make signoff` there now fails on the M1 rules, as signoff-17
did.

## Layout rules that the releases break

Release 1.3's GDS breaks two rules of the kit's design rule manual that
its sign-off did not find. Release 1.4's does not.

- M5.W.3, no M5 width that is an even multiple of the minimum width: the
  `clk` and `pclk` pins, 0.048 um wide in releases 1.0 to 1.3, at
  (125.148, 0.084) and (127.164, 0.084) um. The sign-off's drc check runs
  the kit's deck on a fifth of the die's windows, and only `--seed 2`
  draws these.
- M3.S.2, 25 nm from a short edge (36 nm or less) to a longer one: the M3
  pads of the core grid's M2 to M5 via stacks on `VSS`, 28 and 34 nm
  tall, stand 21 nm from the wires of usable M3 tracks, and the router
  keeps 18 nm. The kit's deck as the sign-off runs it drops such markers.

The flow draws both pins 0.024 um wide on their centres, and puts the
core grid's M5 straps at an offset of 0.308 um, which sets every VSS pad
29 nm from the nearest usable track's wire and every VDD pad 31 nm on its
open side. An own deck, `rules/metal.drc`, measures M4.W.3 to M7.W.3 and
the short-edge spacings S.2 to S.5 of M1, M2 and M3 over the whole die.
`signoff run` runs it in its drc check (items `own/metal/RULE`), and
`make check-metal-rules-case` holds it to 25 bad and 29 good shapes
(Project sign-off checks, Metal rules over the whole die).

On pass 10 the deck's rules of M2 to M7 find no marker over the whole
die, on the routed GDS (route-10) and on the final one (final-10, and
signoff-15's drc check). With its M3.S.2 raised to 30 nm it marks 5,630 places on the
routed GDS, 5,627 of them a wire edge 29 nm from a VSS pad, which shows
that it reads those pads and wires (route-10). The kit's deck passed on
the windows of the default seed (signoff-15) and on those of `--seed 2`,
which hold the clock pins (signoff-14, an `--only drc` run).

Release 1.4's GDS breaks the short-edge rules of M1 (probe-03, on
final-10's GDS, over the whole die):

| Rule | Spacing | Markers |
|---|---|---|
| M1.S.2 | 25 nm from an edge of 36 nm or less to a longer one | 21,238 |
| M1.S.3 | 27 nm between two edges of 24 to 36 nm | 0 |
| M1.S.4 | 31 nm between two edges under 24 nm | 13,226 |
| M1.S.5 | 31 nm from an edge under 24 nm to one of 24 to 36 nm | 6,116 |

39,612 of the 40,580 markers touch both a via and a standard cell, most
often a V1 via (`VIA_VIA12`, whose M1 pad is 18 x 22 nm) on a scan flop
(`SDFHx1`), and 968 touch standard cells only (`scripts/marker_cells.py`).
The kit's cells alone break none of these rules: `make
metal-rules-library` places each of the 636 cells of the R, L and SL
libraries once, and the deck marks nothing. The technology LEF gives M1 a
spacing of 18 nm and a tip-to-tip keep-out but no short-edge spacing:
20,309 of the M1.S.2 markers are gaps of exactly 18 nm, and 11,896 of
the M1.S.4 markers gaps of 22 nm. Earlier releases were not
measured for these rules. No layout that mends them has been built; the
route stage with end-of-line rules on M1 is the first step (probe-04).

## Earlier releases

Release 1.3 is pass 9 of commit e4e5af7 (route-09), recorded at 8ac648e
(signoff-12), and breaks M5.W.3 and M3.S.2 above. Release 1.2 is pass 8 of commit fb8ba71 (route-08), recorded at 4eb5c3f
with the hand-off of cf0e0d6 (signoff-10, signoff-11). Release 1.1 is
pass 7 of commit 70c46a5 (route-07), recorded at 1cc4188 (signoff-08) and
released by the run at that commit (signoff-09). Release 1.0 is pass 5 of
commit e88cb41 (signoff-04), released at 6d95ffa (signoff-05). Each
rebuilds with `make signoff` in a worktree of its release commit beside
the locked limits, and its views are the ones committed there. Releases
1.0 and 1.1 carry the two RTL faults that release 1.2 mends, and all
three lose the read of a `MEM_ADDR` write at the start of a compute reset,
which release 1.3 mends. Releases 1.0 to 1.3 have the clock pins and
the core grid under M5.W.3 and M3.S.2 above.

The modem's top level takes the block as a hard macro. Its integration
notes are in `doc/integration.rst`, and the abstract LEF and the SS and FF
Liberty are committed in `views/`, where every sign-off run compares them
with its rebuild. The committed views are pass 10's, release 1.4.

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
| e4e5af7 | a memory read stays pending through a compute reset | failing run `registers` of the locked testbench; probe-02 |

Synthesis of the release 1.3 RTL, which release 1.4 keeps, gives 139,901
cells, 22,007 flops and 23,124.3 um2 with the macros (route-09,
route-10). The die is the
1.25:1 rectangle of the outline goals, 252.288 x 201.960 um (50,952 um2),
with a core of 247.968 x 197.640 um.

## Targets and results

Release 1.4 (pass 10) against release 1.3 (pass 9). Sign-off figures are
from signoff-15 and signoff-12. The project's checks, hold-cell count and
excerpts ran on the same database as each sign-off
(runs/hold_buffers/final-10.txt, runs/excerpts/final-10.txt).

| Target | Specification | 1.3 (signoff-12) | 1.4 (signoff-15) |
|---|---|---|---|
| Function | bit-exact against the reference model | 12 of 12 bench runs of the locked testbench | 12 of 12 bench runs of the locked testbench |
| Tones dropped, four-carrier workload | 0 | 0 | 0 |
| Whitening, no tone waiting | at most 10 cycles a PRB | 10.00 | 10.00 |
| Whitening while tones arrive | reported | 20.52 cycles a PRB | 20.52 cycles a PRB |
| Operand loop | at most 10 cycles | 10 | 10 |
| Covariance rate | 2.5 cycles a tone | 2.51 | 2.51 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| Coverage | 90% of lines and branches | 99.6% / 98.8% | 99.6% / 98.8% |
| Compute clock at SS with OCV, placed | 1017.25 ps, within 51 ps | -43.3 ps (route-09) | -43.3 ps (route-10) |
| Compute clock at SS with OCV, routed and extracted | no negative slack | +1.2 ps (shift +365.7 ps) | +5.25 ps (shift +369.9 ps) |
| Hold at FF | no negative slack | +5.04 ps | +6.25 ps |
| APB clock | 200 MHz | no `pclk` path fails | no `pclk` path fails |
| Cells | about 50,000 (sign-off bar 150,000 without buffers) | 139,895 at synthesis | 139,895 at synthesis |
| Outline | 1.2475 to 1.2525:1, at most 51,100 um2, 48% starting utilization at most | 1.2492:1, 50,952 um2, 47.42% | 1.2492:1, 50,952 um2, 47.42% |
| Scan | full scan, 8 chains | all chains shift (SCAN SHIFT PASS) | all chains shift (SCAN SHIFT PASS, route-10) |
| Routing | no violation | 0 markers | 0 markers |
| Slew and capacitance | within the limits | worst slew 287.2 ps at SS (limit 320) | worst slew 290.3 ps at SS (limit 320) |
| Clock slew at TT | at most 60 ps | 58.0 ps | 53.2 ps |
| Static IR drop | at most 3% a rail | 1.08% / 0.64% | 1.07% / 0.64% |
| DRC, LVS | clean | pass on the sampled windows; breaks M5.W.3 and M3.S.2 (Layout rules that the releases break) | fails: the own deck marks 40,580 places on M1 over the whole die (signoff-17) and none on M2 to M7; kit deck clean on the sampled windows; LVS passes |
| Hand-off views | equal to the rebuild | 3 of 3 | 3 of 3 |
| Top-level check of the views | model within +2 / -10 ps of flat | passes (toplevel-07) | passes (toplevel-08) |

The aims that release 1.1 set itself against 1.0:

| Aim of 1.1 | Aim | 1.3 (pass 9) | 1.4 (pass 10) |
|---|---|---|---|
| Power on the workload at SS | at most 65.0 mW | 46.5 mW | 46.6 mW |
| Hold cells in the final netlist | at most 3,000 | 1,866 | 1,866 |
| Cell area | at most 21,800 um2 | 20,549.6 um2 | 20,549.8 um2 |
| Setup at SS, extracted | at least +14.6 ps | +1.2 ps, missed | +5.25 ps, missed |
| Hold at FF, extracted | at least +4.65 ps | +5.04 ps | +6.25 ps |
| Worst slew at SS | no closer to 320 ps than 318.2 ps | 287.2 ps | 290.3 ps |
| SLVT share | at most 35% | 1.99% | 2.03% (route-10) |
| Footprint | 1.0's die, pins, layers and M7 straps | equal (abstract LEF equal) | equal but for the `clk` and `pclk` pins, one track wide instead of two |

Release 1.4 misses the setup aim by 9.35 ps. Setup at SS is +5.25 ps,
which meets the locked limit (no negative slack) with little margin. The
route extraction of pass 10 read +15.54 ps, and the worst path after the
ECO's two full reroutes runs from the `wht_ready` input, 407 ps after
the clock, to `u_whiten_out.send_column[0]` (route-10). The SRAM power
and IR drop rest on the SRAM estimates (integration notes, Estimates).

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
| `make ci` | the test command: sign-off of the sources (lock, design, bench, mutants, coverage), then the flow through global placement with the floorplan check and the early sign-off, then the own metal rules deck on its cases |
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
| `make metal-rules` | the own metal rules deck (`rules/metal.drc`) over the whole die of `METAL_RULES_GDS` (default the final GDS), with the markers of each rule in `build/metal_rules/die.txt` |
| `make metal-rules-library` | the same deck on a sheet that places each cell of the kit's R, L and SL libraries once (`build/metal_rules/library.txt`) |
| `make check-metal-rules-case` | the same deck on the bad and good shapes of `tests/cases/metal_rules`, each bad one marked by its rule alone |
| `make release-pins` | lists the die and pins of the release 1.0 abstract in `flow/minicoy_ice/release_pins.txt`, with `clk` and `pclk` one track wide, which the floorplan places and `check-floorplan` compares |
| `make hold-count` | the hold buffers of `final.odb` by stage (against `cts.odb`, `route.odb` and `eco.odb`) and by the class of the endpoints they serve; each pass's count is kept in `runs/hold_buffers/` |
| `make excerpts` | the five worst setup paths at SS and hold paths at FF in both modes, the clock gate checks and the wiring by layer, from `final.odb` and its SPEF (`EXCERPT_SPEF_ss`, `EXCERPT_SPEF_ff`), one session per corner and mode; kept in `runs/excerpts/` |
| `make reports-selftest` | both reports on their bad inputs, which must fail |

`NUM_THREADS` (default 12) sets the threads of every OpenROAD stage and of `signoff run`. Every stage of a release is built at the default, so that a rebuild repeats it.

## Open items

These are known and listed. `signoff/pending` is empty.

- Release 1.4's GDS breaks M1.S.2, M1.S.4 and M1.S.5 at 40,580 places
  over the whole die, 39,612 of them where a via meets a standard cell
  (probe-03), and sign-off's drc check fails on them (signoff-17). The
  router needs the short-edge spacings of M1 for the V1 pads, and a new
  layout pass has to be built and signed off. Two end-of-line rules on M1
  before the detailed route cut the markers of the routed stage from
  40,633 to 10,260, with no router violation and extraction setup at
  +25.75 ps (probe-04, not committed to the flow); 7,082 M1.S.2 gaps of
  18 nm remain. Releases 1.0 to 1.3 were not measured for these rules.
- The M4 and M5 tip-to-tip and parallel-run rules that the technology
  LEF does not give the router, M4.S.3, M4.S.4, M4.S.5 and M5.S.5, are
  among the 15 rules that the sign-off does not judge because stock
  blocks break them. On the 110 windows of signoff-15 release 1.4's GDS
  had 37, 31, 1,708 and 139 markers of them, and 49,220 markers of the 15
  rules in all. They are not measured over the whole die and not mended.
- The kit's whole deck has not run over the whole die. On the grid
  stage's GDS alone it reached line 322 of 561 in 30 minutes (route-10).
  The sign-off runs it on 110 of the 546 windows.
- Setup at SS is +5.25 ps (signoff-15), under the +14.6 ps that release
  1.1 aimed at. It fell from +15.54 ps on pass 10's route extraction
  through the ECO (route-10); in pass 9 it fell 24.9 ps there, which
  route-09 traces to the ECO's full reroutes, on a worst path that is
  SLVT already. A reroute of only the nets that the ECO touches is the
  next step.
- No `--release` run was made for release 1.3. signoff-12 is its record
  run.
- Mutant 109 (ring slot 4 of the tone FIFO written without its second
  entry) survives and is observable by our reading when the FIFO holds 27
  or 28 entries. A test for it needs a new case in the locked testbench.
  Mutants 2 and 91 survive and are argued unobservable (verification
  plan, Mutants).
- The ECO stage reroutes every signal net, once more when it splits clock
  leaves: 5,331 s and 29.8 GB at twelve threads in pass 9. The repairs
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
