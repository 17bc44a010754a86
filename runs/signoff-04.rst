signoff-04: sign-off of pass 5
==============================

``make signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` ran in a clean clone
of commit e88cb41 beside the locked limits. Every flow stage was reused
from pass 5 (route-05) by its content stamp, since e88cb41 changes only
the committed views, the sign-off configuration's ``[[rebuilt]]`` entries
and the pending list, which it empties. The sign-off run took about 35
minutes, the routing check most of it (1,959 s)::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 845 s
   PASS  slack        36 of 36 items passed, 852 s
   PASS  routing      6 of 6 items passed, 1959 s
   SIGNOFF PASS minicoy_ice: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make checks`` then passed its three scripts: no control output is
unknown after reset, all 8 scan chains shift every bit, and the targets
hold (starting utilization 48.67%, die 1.2492:1 and 50,952 um2, SLVT 2.03%).

========================================  =====================  =====================
Figure                                    signoff-02 (pass 3)    signoff-04 (pass 5)
========================================  =====================  =====================
verdict                                   FAIL (stale row), 25   PASS, 29 passed
                                          passed
setup slack, func SS                      +24.9 ps               +14.6 ps
hold slack, func FF                       +0.98 ps               +4.65 ps
worst slew at SS (limit 320 ps)           360.5 ps, 5 over       318.2 ps, 0 over
routing rule markers                      12 (M5 clock trunk)    0
placed cells, utilization                 157,488, 57.6%         157,516, 57.6%
power on the workload at SS               72.1 mW                72.1 mW
static IR drop, VSS / VDD                 0.60% / 0.55%          0.60% / 0.55%
clock arrival clk at SS, tree skew        370.1 ps, 76.5 ps      359.7 ps, 80.0 ps
port skew clk at SS, clock slew at TT     26.6 ps, 43.6 ps       29.3 ps, 43.4 ps
DRC stock markers (not judged)            50,750                 50,798
mutants, coverage                         28/30, 19/20;          28/30, 19/20;
                                          99.6% / 98.7%          99.6% / 98.7%
========================================  =====================  =====================

Setup lost 10 ps against pass 3 and hold gained 3.7 ps, from the ECO's 19
hold buffers and 5 repaired nets and from the reroute that follows it.
The worst slew at SS, ``u_sequencer.row_pipe_valid[1]$_SDFF_PN0_/D`` at
318.2 ps, passes by only 1.8 ps. It read 320.3 ps on route-05's
extraction, and the ECO's repairs and reroute brought it under the limit. The clock trunk now has default widths on every
layer, and the insertion delay of ``clk`` at SS fell by 10 ps.

The run wrote its 21 main figures to runs/signoff.csv, so its own record
check was not applicable. The faults check has no entry, the kit has no
antenna rules, and the block has no lower level.
