signoff-10 and signoff-11: release 1.2 sign-off, pass 8
=======================================================

signoff-10
----------

``signoff run signoff/minicoy_ice.toml -j 12 --record`` ran in pass 8's
clone at commit ef18450, which adds pass 8's views to fb8ba71, the commit
pass 8 was built from (route-08), beside the locked limits. The command is
the first step of ``make signoff``. It was run alone, with ``make checks``
beside it, and ``make hold-count excerpts`` and ``make -j2 check-toplevel``
on copies of its SS and FF parasitics, all on the same database. It took
5,194 s, the routing check longest, with the other runs and later a second
sign-off sharing the machine::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 516 s
   PASS  slack        36 of 36 items passed, 2663 s
   PASS  clocks       16 of 16 items passed, 4568 s
   PASS  routing      6 of 6 items passed, 5194 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS minicoy_ice: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make checks`` passed (FOUR STATE PASS, SCAN SHIFT PASS, TARGETS PASS:
starting utilization 47.48%, SLVT 2.30% of 142,068 cells; CHECKS PASS).
``make hold-count`` counts 2,002 hold cells (runs/hold_buffers/final-08.txt).
``make check-toplevel`` failed (toplevel-05), which led to the FF view fix
of cf0e0d6.

=======================================  =====================  =====================
Figure                                   signoff-08 (1.1)       signoff-10 (1.2)
=======================================  =====================  =====================
verdict                                  PASS, 29 passed        PASS, 29 passed
setup slack, func SS                     +27.2 ps               +10.5 ps
setup slack, shift SS                    +343.1 ps              +302.3 ps
hold slack, FF                           +7.20 ps               +5.95 ps
worst slew at SS (limit 320 ps)          283.4 ps               310 ps
clock slew at TT (limit 60 ps)           52.3 ps                55.2 ps
port skew clk at SS                      27.2 ps                20.1 ps
power on the workload at SS              46.5 mW                46.6 mW
  clock tree / registers                 6.3 / 17.3 mW          6.4 / 17.4 mW
  logic / SRAM                           9.8 / 13.0 mW          9.8 / 13.0 mW
static IR drop, VDD / VSS                0.84% / 0.41%          0.90% / 0.51%
cell area                                20,563.7 um2           20,643.3 um2
hold cells in the final netlist          1,938                  2,002
wire length                              959,441 um             969,669 um
mutants                                  29/30, 19/20           29/30, 18/20
coverage, lines / branches               99.6% / 98.7%          99.6% / 98.8%
=======================================  =====================  =====================

The worst setup path at SS runs from ``wht_ready`` to
``u_whiten_out.port_valid`` (route-08), the worst hold path at FF from
``apb_pwdata[8]`` to ``u_cdc.mem_hold[8]``. The new control survivor is
mutant 109 (verification plan, Mutants). Power and IR drop rest on the
SRAM estimates.

signoff-11
----------

After cf0e0d6 changed how the FF view's input hold arcs are measured,
``make handoff`` rebuilt the views in the same clone from the same
database, and all three equal the committed ones. ``signoff run
signoff/minicoy_ice.toml -j 12 --record --out
build/signoff/minicoy_ice.s11`` then ran at cf0e0d6, started while
signoff-10 finished its routing check, and ``make -j2 check-toplevel`` ran
on copies of its parasitics, which equal signoff-10's but for the SPEF
date line (toplevel-06: TOPLEVEL PASS, 19 judged interface checks).

It took 4,892 s::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 488 s
   PASS  slack        36 of 36 items passed, 2593 s
   PASS  clocks       16 of 16 items passed, 4010 s
   PASS  routing      6 of 6 items passed, 4892 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS minicoy_ice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal signoff-10's, and it wrote the same ``runs/signoff.csv``.
