signoff-12: release 1.3 sign-off, pass 9
========================================

``signoff run signoff/minicoy_ice.toml -j 12 --record`` ran in pass 9's
clone at commit ea75f5a, which adds pass 9's views to e4e5af7, the commit
pass 9 was built from (route-09), beside the locked limits. ``make
checks`` ran beside it on the same database, and ``make hold-count
excerpts`` and ``make -j2 check-toplevel`` on its SS and FF parasitics
once the parasitics check had written them. It took 5,882 s, the routing
check longest::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 483 s
   PASS  gatesim      24 of 24 items passed, 942 s
   PASS  slack        36 of 36 items passed, 2420 s
   PASS  clocks       16 of 16 items passed, 4281 s
   PASS  routing      6 of 6 items passed, 5882 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS minicoy_ice: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make checks`` passed (FOUR STATE PASS, SCAN SHIFT PASS, TARGETS PASS:
starting utilization 47.42%, SLVT 1.99% of 141,175 cells; CHECKS PASS).
``make hold-count`` counts 1,866 hold cells (runs/hold_buffers/final-09.txt).
``make check-toplevel`` passed with 19 judged interface checks within +2
/ -10 ps (toplevel-07).

=======================================  =====================  =====================
Figure                                   signoff-10 (1.2)       signoff-12 (1.3)
=======================================  =====================  =====================
verdict                                  PASS, 29 passed        PASS, 29 passed
setup slack, func SS                     +10.5 ps               +1.2 ps
setup slack, shift SS                    +302.3 ps              +365.7 ps
hold slack, FF                           +5.95 ps               +5.04 ps
worst slew at SS (limit 320 ps)          310 ps                 287.2 ps
clock slew at TT (limit 60 ps)           55.2 ps                58.0 ps
port skew clk at SS                      20.1 ps                20.0 ps
power on the workload at SS              46.6 mW                46.5 mW
static IR drop, VDD / VSS                0.90% / 0.51%          1.08% / 0.64%
cell area                                20,643.3 um2           20,549.6 um2
hold cells in the final netlist          2,002                  1,866
wire length                              969,669 um             959,176 um
mutants                                  29/30, 18/20           29/30, 18/20
coverage, lines / branches               99.6% / 98.8%          99.6% / 98.8%
=======================================  =====================  =====================

The worst setup path at SS runs from ``wht_ready`` to
``u_whiten_out.send_column[0]`` and holds all the margin the block has
left. route-09 traces its loss to the ECO's full reroutes. The worst hold
path at FF runs between two ``u_whiten_out.slot_column`` registers on a
scan input. The survivors are mutants 2, 91 and 109, as in release 1.2
(verification plan, Mutants). Power and IR drop rest on the SRAM
estimates. No ``--release`` run was made on this database, for time.
The split of power by group was not measured again for this run.
