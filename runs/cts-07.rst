cts-07: hold repair with the kit's delay cells
==============================================

Release 1.0 leaves the kit's HB delay cells out of every repair, together
with the other small drive strengths (dont_use ``*xp*``), so hold repair
could only chain BUFx2 cells. The clock stage of pass 5 found 2,963
endpoints with hold misses at FF under its 15 ps margin and inserted 7,595
buffers for them (cts-05).

We ran the clock stage of commit 3aee9e0 again on pass 5's placed
database, with ``unset_dont_use`` on HB1xp67 to HB4xp67 around its hold
repair and nothing else changed (4 threads, 546 s)::

   [INFO RSZ-0046] Found 2937 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1615 hold buffers.
   cts: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps, SLVT 2.1%

The repair picked HB4xp67 every time. The tool reports 1,615 insertions,
but the database holds 3,536 cells named ``hold*``, all HB4xp67, and the
cell count is the figure we track. On the estimate bank's write data at FF
a HB4xp67 added about 30 ps, where the BUFx2 of an input buffer added 11.

=====================================  ==============  ==============
Clock stage on pass 5's placement      cts-05          cts-07
=====================================  ==============  ==============
endpoints with hold misses (15 ps)     2,963           2,937
hold cells in the database             7,595 BUFx2     3,536 HB4xp67
their area                             554 um2         361 um2
setup after the stage's repair         met             met
=====================================  ==============  ==============

The worst misses before repair were the write data of ``u_est_ram0``
(-78 ps), whose registers run on the gated clock ``u_gate_wdata`` at
205 ps at FF while the macro's own clock arrived at 272 ps, over a 100 um
wire with 123 ps of slew. Next in line were the FFT and estimate input
registers, whose input delays leave them short of the 15 ps margin.

The flow now frees the delay cells for the hold repairs of the clock,
routing and ECO stages (``repair_hold`` in flow/minicoy_ice/closing.tcl).
Not checked here: whether the HB cells route as cleanly as the BUFx2
chains on M1, which the first routed pass of release 1.1 shows.
