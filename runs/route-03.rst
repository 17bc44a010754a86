route-03: routing and finishing of pass 3
=========================================

Pass 3 ran ``make signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` in a clean
clone at commit cbcf016, beside the locked limits, reusing synthesis to
placement (six threads) and the clock stage (eight threads, cts-03) from
the same commits. The first routing run, at eight threads, was killed by
the kernel's out-of-memory handler 65 minutes in, in the 22nd router
pass, while an ECO probe on another database held 22 GB next to the
router's 26 GB. The stage was started again at twelve threads with
nothing else large on the machine, and its global routing and repairs
gave the same figures to the digit. It took 3,274 s and 28.1 GB.

Cause and fix
-------------

In route-02 the flow read -26.2 ps at routing and sign-off -56.8 ps once
extracted, and M5 to M7 carried a tenth of the wire. Correlation on that
database (route-02's extraction against the flow's estimates) found the
placement estimate 63 ps kind on the worst slack and the global-route
estimate 31 ps kind. The per-layer values of the kit agree with the
extraction or are pessimistic. The gap comes from the long repair-tree
nets of the worst paths, which ran 100 to 190 um on M2 to M4. The stage
now takes capacity from M2 and M3 (adjustments 0.5, 0.4, 0.25, 0.1, 0.1,
0.1 on M2 to M7), assigns layers resistance-aware, repairs setup with a
30 ps margin and keeps hold repair inside incremental routing, where a
second full route had given the upper layers back. The RTL's read slot
copies (synth-04) cut the fanout that led the worst paths.

Global routing had no overflow. Electrical repair fixed 167 slew and 16
capacitance violations, setup repair took the worst slack from -20.0 ps
(248 endpoints) to +30.0 ps, and hold repair needed 21 buffers::

       0* | ... |  -20.005 |   -32507.7 |     -211.7 |    248 | u_accum.g_set\[3\].g_entry\[9\].value\[31\]$_DFFE_PP_/D
    final | ... |   30.032 |   -32473.8 |        0.0 |      0 | est_ready
   [INFO RSZ-0032] Inserted 21 hold buffers.
   worst slack max 30.03
   worst slack min -2.38

The router went from 39,896 violations in its first pass to 12 after 28
passes, all rect-only markers on M5 of the clock trunk (``clk`` and
``clknet_0_clk``) in the middle of the block, where the trunk rule's
double-width M5 meets a via. The clock pins no longer show any marker.
Finishing (213 s) then read, on its own extraction::

   worst slack max 24.74
   worst slack min 0.98
   Design area 28215 um^2 58% utilization.

============================  ===================  ===================
Figure                        route-02             route-03
============================  ===================  ===================
first global route, WNS       -107.9 ps            -20.0 ps
setup after repair (global    -26.2 ps             +30.0 ps
route estimate)
hold buffers at routing       9,553                21
M5 to M7 share, global route  17.9%                22.1%
router violations             2 (clock pins)       12 (M5 trunk)
setup WNS, flow's extraction  -56.8 ps             +24.7 ps
hold WNS, flow's extraction   met                  +0.98 ps
slew over 320 ps at SS, flow  788 (sign-off)       5
design area                   28,706 um2, 58%      28,215 um2, 58%
============================  ===================  ===================

Detailed wire by layer (um): M2 214,612, M3 335,307, M4 266,574, M5
115,515, M6 91,898, M7 30,044 (1,053,953 in all). The five slew
violators at SS lie between 342 and 360 ps.

Not done here: the 12 trunk markers call for a trunk rule without the
M5 width, as M4 already has, and the five slew pins for the ECO stage on
extracted parasitics, which has not finished on this design yet (its
detailed route reran the whole block). Neither was tried in this pass.
