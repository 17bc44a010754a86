route-02: routing and finishing of the frozen RTL
=================================================

The second full pass (``make signoff NUM_THREADS=12`` on a clean clone)
was started at commit e29c5b2 and restarted at commit df98a8a after its
routing stage had been stopped. That stage had spent 85 minutes in hold
repair in the router's incremental mode, with 4,507 failing endpoints on
global-route parasitics and no progress in the log, because every buffer
sends its nets back through the router. From df98a8a the hold buffers go
in on placement parasitics after setup repair, and the block is routed
globally again. The restart reused synthesis to placement, redid the clock
stage (same figures, cts-02) and ran routing onward.

The routing stage then took 3,440 s at twelve threads and 28.8 GB.
Global routing on M2 to M7 had no overflow in either round (M2 51.8%, M3
38.7%, M4 33.2%, M5 8.1%, M6 9.6%, M7 0.2% after the hold buffers;
1,320,521 um). Electrical repair fixed 126 slew and 23 capacitance
violations, setup repair took the worst slack from -107.9 ps (648
endpoints) to -23.6 ps, and hold repair met its 15 ps margin with 9,553
buffers::

       0* | ... | -107.926 |   -33749.6 |   -19998.5 |    648 | g_lane\[0\].u_lane.a_q\[14\]$_SDFF_PN0_/D
    final | ... |  -23.595 |   -32671.7 |     -296.0 |     59 | g_lane\[0\].u_lane.a_i\[6\]$_SDFF_PN0_/D
        0 |       0 |       0 |            0 |    +0.0% | -37.051 | -19131.861 | u_est_ram0.u_macro/wd_in[99]
    final |       0 |    9553 |            0 |    +2.5% |  15.000 |   0.000 | u_est_ram1.u_macro/wd_in[40]
   worst slack max -26.19
   worst slack min 1.47

Hold repair at the clock stage had stopped at -37.1 ps on the same pins
(cts-02), so a second call is what closed them.

Detailed routing took 40 minutes and 30 rounds (51,590 violations after
the first, 243 after the fourth, 2 from the sixth on). The two that stay
are the reset and clock pins in the middle of the south edge, on
neighbouring M5 tracks, as in route-01::

   violation type: Metal Spacing
   	srcs: net:rst_n net:clk
   	bbox = (124.8720, 0.0000) - (124.9320, 0.0840) on Layer M5
   violation type: Metal Spacing
   	srcs: net:presetn net:pclk

The trunk's M4 wires now have default width, and no rect-only violation
is left.

Finishing (fill in both Vt flavors, then extraction of 166,797 nets)
took 226 s. It now writes the database, DEF and netlist before
extraction. In route-01 they were written after it, and in a 25 x 20 um
window ``drt::check_drc`` found 35,810 markers on that final database
against 5 on its routed one. The flow's figures on the extracted
parasitics are::

   final: setup WNS -56.8 ps, TNS -1198.2 ps, hold WNS 0.0 ps, SLVT 1.6%
   Design area 28706 um^2 58% utilization.

The GDS was streamed in 17 s, and the hand-off views were written in
three single-corner sessions (SS with the abstract and the functional
SDC, 106 s; FF, 94 s; the shift SDC, 80 s).

The layout picture of this pass is ``doc/images/final.png``.

======================  ====================  ====================
Figure                  route-01              route-02
======================  ====================  ====================
RTL                     f45e842               789cabe
Setup WNS, extracted    -142.9 ps             -56.8 ps
Setup TNS, extracted    -75.2 ns              -1.2 ns
Hold WNS, extracted     -1.5 ps               0.0 ps
Router violations       8                     2
Routing stage           9,504 s (10 threads)  3,440 s (12 threads)
Area                    28,664 um2            28,706 um2
======================  ====================  ====================
