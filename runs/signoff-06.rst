signoff-06: sign-off of pass 6, the release 1.1 candidate
=========================================================

``make signoff -o build/minicoy_ice/final.odb`` ran in pass 6's clone at
commit 1ff9425, beside the locked limits, after the views of pass 6 had
been committed. ``-o`` kept make from building the final database again
(route-06 says why). It ran without ``--record``, since pass 6 is not a
release build. The sign-off run took 1,568 s, the routing check most of
it::

   PASS  slack        36 of 36 items passed, 543 s
   PASS  electrical   13 of 13 items passed, 534 s
   FAIL  clocks       14 of 16 items passed, 1211 s
           fail slew/func/TT: 71.925 ps (at most 60), u_accum.g_set[3].g_entry[1].value[29]$_DFFE_PP_/CLK; 41 of 21989 pins over
   PASS  routing      6 of 6 items passed, 1568 s
   FAIL  record       18 of 23 items passed, 0 s
   SIGNOFF FAIL minicoy_ice (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, levels, faults

The record check compares with release 1.0's figures in runs/signoff.csv,
and cell area, power, wire length and the slacks moved as release 1.1
means them to. The clock slew is a real miss: the 41 flops of one BUFx8
leaf in the accumulator's third set see 71.9 ps at TT, and 24 leaves of
40 flops read over 60 ps at SS at the leaf buffer, most of them in the
accumulator's gated sets. Release 1.0's leaves of about 8 flops gave
43.4 ps. The clock stage now upsizes leaves over 55 ps at SS to BUFx12
(commit a31d3c4), which no pass has run.

``make checks`` passed all three scripts (CHECKS PASS): no control output
is unknown after reset, all 8 chains shift every bit, and the targets
hold (starting utilization 47.38%, die 1.2492:1 and 50,952 um2, SLVT
2.05%). The scan shift read the chain file that route-06 traced again
from the final database.

=======================================  =====================  =====================
Figure                                   signoff-04 (pass 5)    signoff-06 (pass 6)
=======================================  =====================  =====================
verdict                                  PASS, 29 passed        FAIL, 28 passed
setup slack, func SS                     +14.6 ps               +27.1 ps
setup slack, shift SS                    +251.9 ps              +347.2 ps
hold slack, FF                           +4.65 ps               +8.01 ps
worst slew at SS (limit 320 ps)          318.2 ps               282.5 ps
clock slew at TT (limit 60 ps)           43.4 ps                71.9 ps, 41 pins over
power on the workload at SS              72.1 mW                46.4 mW
  clock tree / registers                 17.0 / 17.1 mW         6.3 / 17.4 mW
  logic / SRAM                           10.4 / 27.7 mW         9.8 / 13.0 mW
static IR drop, VDD / VSS                0.55% / 0.60%          0.84% / 0.41%
cell area                                22,436.5 um2           20,558.6 um2
placed cells, utilization                157,516, 57.6%         140,932, 53.7%
hold cells in the final netlist          7,635                  1,943
mean clock arrival clk at SS             359.7 ps               342.8 ps
port skew clk at SS                      29.3 ps                25.1 ps
wire length, vias                        1,053,903 um,          959,372 um,
                                         1,687,237              1,548,717
DRC stock markers (not judged)           50,798                 49,623
mutants, coverage                        28/30, 19/20;          29/30, 19/20;
                                         99.6% / 98.7%          99.6% / 98.7%
=======================================  =====================  =====================

The hold-cell count comes from ``make hold-count`` of the same run
(runs/hold_buffers/final-06.txt): 1,943 cells, of which the clock stage
column reads 1,871, routing 17 and the ECO 55. The split compares names
with the clock-stage database on disk, which is that stage's second run
(route-06), so it is a few cells off; the total is the final netlist's.
The worst paths are in runs/excerpts/final-06.txt.

``make check-toplevel`` of the same run (toplevel-03) compared pass 6's
committed views with flat timing on sign-off's SPEF and passed: every
judged interface lies within +2 / -10 ps, the SS setup view 0.7 to 5.0 ps
pessimistic and the FF hold view between 1.7 ps optimistic
(``scan_in[7]``) and 1.0 ps pessimistic::

   TOPLEVEL PASS: 19 judged interface checks within +2 / -10 ps
