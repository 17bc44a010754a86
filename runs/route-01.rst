route-01: routing of the full pass
==================================

The routing stage of the full pass (cts-01's database, commit f45e842)
took 9,504 s at ten threads and 28.4 GB, most of it in detailed routing.
Global routing on M2 to M7 ended with no overflow (M2 51.9% used, M3
38.9%, M4 32.0%, M5 8.2%, M6 10.0%, M7 0.1%) and 1,340,733 um of wire.

On the global-route parasitics the setup slack had fallen to -259.1 ps
over 2,941 endpoints, led by ``fifo_next``. Electrical repair fixed 56
slew and 28 capacitance violations, setup repair brought the worst slack
to -111.6 ps, and hold repair met its 10 ps margin with 1,320 more
buffers::

       0* | -259.112 |   -69727.9 |  -179657.8 |   2941 | fifo_next[103]
    final | -111.611 |   -54563.5 |   -84103.2 |   2222 | u_average.product_low[39]
    final |    1320 |  +0.3% |  10.002 |   0.000 | counters[276]$_SDFFE_PN0P_/SI
   route: setup WNS -111.6 ps, TNS -83562.0 ps, hold WNS 0.0 ps, SLVT 4.1%
   Design area 28664 um^2 57% utilization.

Detailed routing took 30 rounds. It reached 24 violations in the first
repair rounds and 8 from then on::

   2 violation type: Metal Spacing   M5, rst_n against clk and presetn against pclk
   6 violation type: Rect Only       M4, clknet_0_clk and delaynet_20_clk

The spacing violations are between the reset and clock pins in the middle
of the south edge, which the pin placement puts on neighbouring M5 tracks;
the clock pins want a track of space on each side. The rect-only
violations are on two trunk nets of ``clk`` that carry the double-width
rule on M4, where the router joins wide wires at a corner. The next pass
keeps the wide rule off M4.

The slack above is from the router's own estimate before extraction; the
finishing stage extracts the routed wires.

The finishing stage (fill in both Vt flavors, extraction of 165,472 nets)
took 264 s, and the extracted database reads::

   final: setup WNS -142.9 ps, TNS -75177.8 ps, hold WNS -1.5 ps, SLVT 4.1%

The GDS was streamed in 13 s. After the flow's RTL had moved on, the
finishing, streaming and synthesized netlist of this pass were made by
running their stages one by one on the commit f45e842 netlist, since make
would have rebuilt every stage from the frozen RTL.
