route-04: routing of pass 4, clock trunk without double-width M5
================================================================

Pass 4 ran ``make signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` in a clean
clone at commit e96b35a, beside the locked limits. Synthesis to placement
were reused from pass 3, whose inputs are unchanged. Global placement was
run again at six threads to get back its scan chain file, and its database
came out identical to pass 3's (same MD5). The clock stage (443 s at twelve
threads) gave pass 3's figures to the digit, with 7,595 hold buffers,
since the trunk rule only acts in routing. Routing took 2,436 s and 27.9 GB.

Cause and fix
-------------

route-03 ended with 12 router violations, all rect-only markers on M5 of
the ``clk`` trunk (``clk`` and ``clknet_0_clk``) at vias in the middle of
the block. The trunk rule gave M5 double width, and where the wide wire
meets a via the router merges the two into a shape that is not a
rectangle, which M5's rect-only rule forbids. M4 had shown the same fault
in route-01 and already kept its default width. Commit e96b35a drops the
M5 width from the rule and keeps its double spacing, as on M4. M6 and M7
keep double width and spacing.

The router now ends clean in its seventh pass::

   [INFO DRT-0195] Start 5th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0195] Start 6th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:18:22, elapsed time = 00:24:54, memory = 23960.44 (MB), peak = 27263.31 (MB)

Global routing and its repairs are the same as in route-03 within a few
tenths of a ps, as they should be, since the rule is not seen before
detailed routing: 167 slew violations fixed with 284 buffers, setup from
-20.0 ps over 248 endpoints to +30.1 ps, and 21 hold buffers.

============================  ===================  ===================
Figure                        route-03             route-04
============================  ===================  ===================
router violations             12 (M5 trunk)        0
router passes                 28                   7
detailed route time           37 min 55 s          24 min 54 s
setup after repair (global    +30.0 ps             +30.1 ps
route estimate)
hold buffers at routing       21                   21
routing stage                 3,274 s, 28.1 GB     2,436 s, 27.9 GB
============================  ===================  ===================

Detailed wire by layer (um): M2 215,227, M3 335,380, M4 265,908, M5
115,509, M6 91,896, M7 30,132 (1,054,055 in all, 22.5% on M5 to M7).

The flow's extraction of this database (``make extract``, 230 s) read a
hold WNS of -2.2 ps at FF, and 3 slew violators, which the ECO stage
(eco-01) takes up.
