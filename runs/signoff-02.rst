signoff-02: sign-off run of pass 3
==================================

``make signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` ran in a clean clone
of commit cbcf016 that sits beside the locked limits, so the lock check
was judged (it passed). The flow stages are recorded in synth-04, cts-03
and route-03. The sign-off run took about 45 minutes, most of it in the
routing check (2,516 s)::

   SIGNOFF FAIL minicoy_ice (not signed off): 25 passed; failed: slack; open: routing, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold now pass in both modes at every corner, so the slack check
failed only on its pending row, which the clone still held::

   fail pending/*: nothing fails under the pending row minicoy_ice:slack: remove the row

The row has been removed since, and ``signoff run --only
slack,electrical`` on the same database with the new pending list gave
slack PASS (36 of 36 items) and electrical OPEN. ``make checks`` passed
all three scripts (CHECKS PASS): 8 of 8 scan chains shift, no control
output is unknown after reset, and the targets hold (starting utilization
48.67%, die 1.2492:1 and 50,952 um2, SLVT 2.03%). The RTL check, which left 4,931 registers
unproved in signoff-01, passed, and so did the goals of the new outline.

========================================  =====================  =====================
Figure                                    signoff-01             signoff-02
========================================  =====================  =====================
setup slack, func SS                      -56.8 ps (94 failing)  +24.9 ps
hold slack, func FF                       +2.35 ps               +0.98 ps
slew over 320 ps at SS                    788 pins               5 pins
slew over 320 ps at TT and FF             44 pins                0
routing rule markers                      8 (clock pins)         12 (M5 clock trunk)
registers not proved against the RTL      4,931                  0
die                                       252.720 x 203.040 um   252.288 x 201.960 um
die area, aspect                          51,312 um2, 1.2447     50,952 um2, 1.2492
starting utilization (targets check)      47.76%                 48.67%
placed cells, utilization                 168,102, 58.2%         157,488, 57.6%
power on the workload at SS               71.7 mW                72.1 mW
static IR drop                            0.56%                  0.60%
clock arrival clk SS, skew                360.6 ps, 97.7 ps      370.1 ps, 76.5 ps
port skew, clock slew                     20.3 ps, 49.3 ps       26.6 ps, 43.6 ps
mutants, coverage                         28/30, 19/20;          28/30, 19/20;
                                          99.6% / 98.7%          99.6% / 98.7%
========================================  =====================  =====================

The five slew pins at SS are ``_181103_/B2`` (360.5 ps), ``_158712_/A2``
(349.2 ps) and three pins around ``u_est_buffer.g_bank[1].read_word[37]``
and ``[40]`` (342 ps). The routing check finds the router's 12 rect-only
markers on M5, where the clock trunk's double-width M5 meets a via inside
the block. DRC passes (no judged marker; 50,750 stock markers in 16 rules,
on 110 of 546 windows) and LVS passes.

The run was made with ``--record``, so runs/signoff.csv now holds its 21
main figures, and the record check was not applicable in this run. A
later run compares with them within 2%, and the next pass that changes
the layout must be made with ``--record`` again, since its slack will
move by more than that.

Not run here: the ECO stage (it is outside the chain), and the faults
check, which has no entry.
