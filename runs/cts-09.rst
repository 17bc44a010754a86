cts-09: SRAM clock gates on the tree, and hold repair by endpoint class
=======================================================================

Three runs of the clock stage on p6a's placement (release 1.0's RTL with
the SRAM clock gates, cts-08) tried the fixes that p6a's own clock stage
called for. Each ran at four threads from the same placed database.

In p6a the wrapper's ICGx1 drove each macro clock pin, about 25 fF, in
148 ps with 312 ps of slew at SS, so every macro was clocked 50 to 80 ps
after the registers that launch into it::

   clock: u_cov_ram0.u_macro/clk at 519 ps, earliest launching register at 439 ps

With the gate resized to ICGx5 and moved next to the pin (t_icg, commit
33ca272), the same aims gave::

   clock: u_cov_ram0.u_macro/clk at 420 ps, earliest launching register at 439 ps
   clock: u_est_ram0.u_macro/clk at 347 ps, earliest launching register at 419 ps

so every macro is now clocked 19 to 72 ps ahead of its launching
registers, and the hold cells fell from 3,862 to 3,245.

The third run (t_cls, commit 4257b49) added cts-06's leaf clusters and the
repair by endpoint class that hold-01 proposed: scan hops within one leaf,
SRAM inputs and gate enables to 5 ps, the rest to 15 ps::

   hold: 21879 endpoints repaired to 5 ps, the rest to 15 ps
   [INFO RSZ-0046] Found 2176 endpoints with hold violations.
   [INFO RSZ-0046] Found 245 endpoints with hold violations.
   cts: setup WNS -22.5 ps, TNS -743.1 ps, hold WNS 0.0 ps, SLVT 2.0%

=====================================  ==========  ==========  ==========
Clock stage on p6a's placement         p6a         t_icg       t_cls
=====================================  ==========  ==========  ==========
macro clock gate                       ICGx1       ICGx5       ICGx5
leaf clusters, dummy loads             1.0's       1.0's       cts-06
hold margins                           15 ps       15 ps       5 / 15 ps
hold cells (HB4xp67 and BUFx2)         3,864       3,245       1,815
setup WNS / TNS after the stage, ps    -39.1 /     -39.1 /     -22.5 /
                                       -1,608      -1,506      -743
=====================================  ==========  ==========  ==========

Not checked here: routing, extraction and the ECO on these trees. The
classes' margins rest on hold-01's comparison for pass 5, and the first
routed pass of release 1.1 shows whether they hold after extraction.
