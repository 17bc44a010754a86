signoff-08: release 1.1 record, pass 7
======================================

``signoff run signoff/minicoy_ice.toml -j 12 --record`` ran in pass 7's
clone, moved to commit 03b2f2c, beside the locked limits. 03b2f2c only
empties ``signoff/pending`` after signoff-07, so every stage of pass 7
(route-07, built from scratch at 70c46a5) stood as built. The command is
the first step of ``make signoff``; it was run alone because that make
had already built everything, and the make's other steps ran beside it
on the same database (below). The run took 3,349 s, the routing check
longest::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1866 s
   PASS  clocks       16 of 16 items passed, 2914 s
   PASS  ir           2 of 2 items passed, 3022 s
   PASS  routing      6 of 6 items passed, 3349 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS minicoy_ice: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote the release 1.1 figures to ``runs/signoff.csv``.

=======================================  =====================  =====================
Figure                                   signoff-04 (1.0)       signoff-08 (1.1)
=======================================  =====================  =====================
verdict                                  PASS, 29 passed        PASS, 29 passed
setup slack, func SS                     +14.6 ps               +27.2 ps
setup slack, shift SS                    +251.9 ps              +343.1 ps
hold slack, FF                           +4.65 ps               +7.20 ps
worst slew at SS (limit 320 ps)          318.2 ps               283.4 ps
clock slew at TT (limit 60 ps)           43.4 ps                52.3 ps
power on the workload at SS              72.1 mW                46.5 mW
  clock tree / registers                 17.0 / 17.1 mW         6.3 / 17.3 mW
  logic / SRAM                           10.4 / 27.7 mW         9.8 / 13.0 mW
static IR drop, VDD / VSS                0.55% / 0.60%          0.84% / 0.41%
cell area                                22,436.5 um2           20,563.7 um2
placed cells, utilization                157,516, 57.6%         140,931, 53.8%
hold cells in the final netlist          7,635                  1,938
mean clock arrival clk at SS             359.7 ps               340.9 ps
port skew clk at SS                      29.3 ps                27.2 ps
wire length, vias                        1,053,903 um,          959,441 um,
                                         1,687,237              1,548,953
DRC stock markers (not judged)           50,798                 49,684
mutants, coverage                        28/30, 19/20;          29/30, 19/20;
                                         99.6% / 98.7%          99.6% / 98.7%
=======================================  =====================  =====================

Beside the run, in the same clone and on the same database, ran ``make
checks``, ``make hold-count excerpts`` and ``make check-toplevel``, the
last two on the SS and FF parasitics of signoff-07's sign-off folder
(kept aside, since a sign-off run empties its folder first). The
parasitics that this run wrote equal those files but for the SPEF
header's date line.

``make checks`` passed all three scripts (CHECKS PASS): no control output
is unknown after reset (FOUR STATE PASS), all 8 chains shift every bit
(SCAN SHIFT PASS), and the targets hold (TARGETS PASS: starting
utilization 47.38%, SLVT 2.03% of cells). The
targets script's clock slew figures are for information: its worst at SS
is 70.4 ps on the output (GCLK) of ``u_fac_ram1``'s clock gate, which
drives the macro's clock pin; sign-off's clock slew limit is judged at TT
on the 21,989 register clock pins (52.3 ps).

The hold-cell count (runs/hold_buffers/final-07.txt): 1,938 cells, of
which 1,882 from the clock stage, 10 from routing and 46 from the ECO.
The worst paths are in runs/excerpts/final-07.txt.

``make check-toplevel`` (toplevel-04) compared the committed views of
pass 7 with flat timing on the same parasitics and passed::

   TOPLEVEL PASS: 19 judged interface checks within +2 / -10 ps

Port by port the SS setup view lies 0.60 to 5.14 ps pessimistic, and the
FF hold view between 1.45 ps pessimistic and 1.69 ps optimistic
(``apb_pwdata[19]``). doc/integration.rst gives the table.
