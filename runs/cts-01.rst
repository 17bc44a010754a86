cts-01: clock trees of the full pass
====================================

The clock stage of the full pass (place-01's database, commit f45e842)
took 1,090 s at ten threads and 2.7 GB. The SRAM clock pins were taken off
before the tree was built and hung on the nearest register leaf
afterwards, within 3.2 to 7.9 um of its driver for five macros and 62.4 um
for the north-west estimate bank::

   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0100]  Leaf buffers 1744
   [INFO CTS-0102]  Path depth 7 - 8
   clock: u_est_ram0.u_macro/clk on clknet_leaf_447_clk_regs, 62.4 um from its driver

      196.60         network latency u_ingest.g_ring[11].entry[39]$_DFF_P_/CLK
              467.70 network latency u_est_ram0.u_macro/clk
      245.05 setup skew   (clk, from a register to a clock gate)

   [INFO RSZ-0046] Found 7481 endpoints with hold violations.
       final | 14988 | +4.0% | -47.801 | -2686.136 | u_est_ram0.u_macro/wd_in[80]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   cts: setup WNS -116.3 ps, TNS -66516.4 ps, hold WNS -47.1 ps, SLVT 2.8%

Two faults of the tree show. The clock gates hang on a tree of their own,
three levels deep against seven or eight for the registers, so a gated
register and a free one see up to 245 ps of skew. The north-west
estimate bank is clocked last, at 468 ps, because the leaf nearest its
clock pin is 62 um away. Its write-data and address registers are clocked
about 250 ps earlier, so hold repair put 14,988 buffers in, most of them on
those paths, and still left -47.8 ps at its data pins at FF. A leaf of its
own for each macro, placed at its clock pin and balanced into the
register tree, is the fix for the next pass; the skew between gated and
free branches wants the gates clustered with their registers.

Setup repair after the tree took the worst slack from -210.1 ps (3,105
endpoints, with propagated clocks) to -116.3 ps.
