eco-01: the ECO stage in the chain, pass 4
==========================================

Pass 4 (commit e96b35a, twelve threads) was the first to take the ECO stage
into the chain: ``make extract`` writes route.spef from route-04, ``make
eco`` repairs on it and reroutes, and finishing starts from eco.odb. The
ECO took 2,403 s and 29.7 GB, most of it the detailed route.

What it did
-----------

On the extracted parasitics of route-04 the stage found 3 slew violators
and a hold WNS of -2.2 ps at FF. With the 20% electrical margins of the
earlier stages, repair_design buffered 41 nets, and hold repair (5 ps
margin) put 28 buffers on scan inputs::

   eco before: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -2.2 ps, 3 slew and 0 capacitance violators
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 47 slew violations.
   [INFO RSZ-0038] Inserted 70 buffers in 41 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 28 hold buffers.
   eco round 1: 98 cells added, 0 removed, 7 resized, 0 Vt swaps, 1005 nets changed
   eco round 1: 156035 nets rerouted
   eco round 1: 3 router violations, see build/minicoy_ice/reports/eco_drc_1.rpt

Every signal net was routed again from its guides, and the router ran
its 30 passes to 3 markers, all rect-only on M6 of ``clk`` at about
(125.34, 34.12) um beside the clock pin, where the trunk rule's
double-width M6 meets a via. route-04 had routed the same trunk clean.

What it cost
------------

Finishing extracted the new routing and read -15.2 ps of setup at SS
(TNS -22.7 ps, 4 endpoints), where the same paths had +20.8 ps on
route-04's extraction. All four end in ``u_accum.g_read[3].held`` and
start at ``cov_entry``. The path is the same gate for gate except for one
net: the ECO buffered the output of ``_236196_`` (INVx8, 77.9 fF) with
``wire18651`` and ``load_slew18650``, whose 75.8 ps slew slows the
NAND2 behind it. The three cells took 211.8 ps where the inverter and
the NAND2 had taken 151.7 ps. The net was not a slew violator. It was
caught by the 20% capacitance margin, and setup repair did not see the
cost, because the new nets carry no parasitics in the ECO's session
(EST-0027 above).

==============================  ===================  ===================
Figure                          route-04, extracted  after the ECO
==============================  ===================  ===================
setup WNS at SS                 +20.8 ps             -15.2 ps
hold WNS (flow's view)          -2.2 ps              +3.8 ps
slew violators at SS            3 (worst 360.7 ps)   0 (flow's view)
router violations               0                    3 (M6 rect-only)
design area                     28,215 um2           28,223 um2
==============================  ===================  ===================

The sign-off run of pass 4 was stopped after about 16 minutes, once
the timing group had reported, to free the machine for pass 5. By then
18 checks had passed, and every hold item of the slack check too. Electrical failed only on its
pending row, with no pin over a limit under it, so the ECO had cleared
the slew violators. Slack failed on the same four endpoints::

   FAIL  electrical   13 of 14 items passed, 907 s
           fail pending/*: nothing fails under the pending row minicoy_ice:electrical: remove the row
   FAIL  slack        35 of 36 items passed, 921 s
           fail setup/func/SS: -0.015217 ns (at least 0), cov_entry[15]$_DFF_P_/QN to u_accum.g_read[3].held[6]$_SDFFCE_PP0P_/D; 4 of 45510 endpoints miss, by 0.02273 ns in all

Routing, DRC, IR drop, the clock and constraint checks and the goals of
pass 4 did not finish.

Fixes for pass 5
----------------

- The ECO repairs aim 5% under the limits instead of 20% (commit
  83528c1), so they touch the three real violators (360.7, 341.6 and
  320.3 ps at SS) and nets close to the limit, and not nets with room.
- The trunk rule doubles the spacing only, on M4 to M7 (commit 744dfbe),
  so no wide wire can meet a via on any layer.

Not settled here: the ECO's own report after routing still reads the
old parasitics, so it cannot see what the reroute changed. Only
finishing's extraction can, and a miss there needs another pass.
