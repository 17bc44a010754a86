cts-02: clock trees of the frozen RTL
=====================================

This is the clock stage of the second full pass, the one run by ``make
signoff NUM_THREADS=12`` on a clean clone of commit e29c5b2 (frozen RTL).
Synthesis gave the freeze's 143,484 cells again, and placement reproduced
place-02 exactly (-43.8 ps, TNS -4,240.4 ps, SLVT 0.8%, 1,465 s). The
clock stage took 556 s at twelve threads and 2.7 GB. It ran once more, in
601 s, when the pass was restarted at commit df98a8a (the trunk rule
without double width on M4, and hold repair moved out of incremental
routing), and gave the same figures.

The register tree of ``clk`` has 1,804 leaf buffers and a depth of 7 to 8.
Each gated branch of the ingest ring gets its own two or three levels. The
SRAM clock pins sit on the nearest register leaf again, this time within
3.8 to 8.8 um of its driver for five macros and 25.8 um for the north-west
estimate bank::

   clock: u_est_ram0.u_macro/clk on clknet_leaf_483_clk_regs, 25.8 um from its driver
    199.07         network latency u_cdc.mem_word[48]$_DFF_P_/CLK
            460.12 network latency u_ingest.g_ring[6].entry[104]$_DFF_P_/CLK
            261.05 skew

With propagated clocks, setup repair took the worst slack from -89.8 ps
(605 endpoints) to -8.1 ps, mostly by Vt swaps (628 of 652 resized cells).
Hold repair then put in 13,391 buffers (3.6% of the area), with 12,344
endpoints failing at first, and stopped with -37.1 ps at the write data of
the north-west estimate bank::

       0* | ... |  -89.843 |   -35660.5 |   -16040.3 |    605 | u_ingest.room_marker$_SDFF_PN1_/D
    final | ... |   -8.108 |   -32645.7 |      -72.4 |     27 | counters\[31\]$_SDFFE_PN0P_/D
    final |       0 |   13391 |            0 |    +3.6% | -37.073 | -18743.738 | u_est_ram0.u_macro/wd_in[36]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   cts: setup WNS -8.6 ps, TNS -73.1 ps, hold WNS -37.1 ps, SLVT 1.3%
   Design area 27959 um^2 57% utilization.

The slack figures above are on placement parasitics. The gated
registers are clocked up to 260 ps after the free ones, which helps setup
on paths into the ingest ring and is the main source of the hold misses.

Probe ctsx
----------

On a copy of this placement, a probe built the tree with a leaf buffer of
its own at each SRAM clock pin (fed from the register tree's last level
but one) and sink clusters of at most 30 um across, at three threads. The
macro clocks then arrived between 242 and 257 ps at FF, but hold repair
still stopped at the same pin with -49.7 ps after 12,543 buffers. Neither
change was kept. The fakeram models ask for 50 ps of hold at every input
(the library hold time in the probe's path report), and hold repair
stopped short of it on the write data from the estimate buffer, although
those paths already carry hold buffers. That is the next thing to read.
