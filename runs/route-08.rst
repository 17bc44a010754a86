route-08: pass 8, the release 1.2 build
=======================================

Pass 8 is the release 1.2 build: ``make handoff`` in a clean clone of
commit fb8ba71 beside the locked limits, at the default twelve threads,
from synthesis on, with nothing reused and no file changed while it ran.
Against pass 7 (route-07) only the RTL changed (d42c116, 33bdf35: factor
writes in order, APB transfers refused during resets) and two flow
comments. The machine was new for this pass, with OpenROAD 26Q2 and
Yosys 0.69, so stage times and results are not comparable one for one
with pass 7's.

A first start of the same command at d42c116 was stopped during
placement, once probe-01 had shown the ``MEM_ADDR`` fault fixed by
33bdf35. Nothing of it was used.

Stages
------

==========  ========  =======  =================================================
Stage       Time      Memory   Result
==========  ========  =======  =================================================
synth       223 s     1.5 GB   140,458 cells, 22,007 flops, 23,156.7 um2 with
                               the macros
floorplan   22 s      1.0 GB   release 1.0 die and pins, 444 signal pins placed
                               from the list, 47.48% by LEF sizes
pdn         120 s     1.9 GB
gpl         94 s      1.9 GB
placement   2,032 s   1.4 GB   setup WNS -52.9 ps, TNS -3,828 ps at SS
clock tree  549 s     2.7 GB   64 leaf buffers to BUFx12, 965 hold cells;
                               setup WNS -9.4 ps, hold +5.2 ps
routing     2,772 s   26.7 GB  no global-route overflow, 0 router violations;
                               setup +1.3 ps, hold +1.0 ps on global-route
                               parasitics
extract     237 s     3.6 GB   setup +11.2 ps, hold 0.0 ps
ECO         4,130 s   29.9 GB  3 clock leaves split, rerouted and extracted
                               (hold -0.4 ps); then 59 hold cells, full
                               reroute, 0 router violations
finish      222 s     4.1 GB   setup +14.59 ps, hold +7.11 ps with both corners
                               loaded
trim        166 s     2.4 GB   no cell to SLVT (setup +10.48 ps at SS alone,
                               no LVT cell on the paths under 20 ps), hold
                               +5.95 ps at FF alone
==========  ========  =======  =================================================

Slacks are the flow's. Placement came out 18.9 ps worse than pass 7's
(-34.0 ps), outside the 51 ps within which we like to start the clock
stage, and the clock stage 9.0 ps worse (-0.4 ps). The RTL change adds
18 flops and some 900 cells at synthesis. We have not separated that
from the new tool versions. Setup on the route extraction was +11.2 ps
against +16.8 ps in pass 7.

The clock leaf split of the ECO found three leaves over 64 ps on the
route extraction, as in pass 7::

   eco: 3 clock leaves over 64 ps to split
   clock leaf split: clkbuf_leaf_37_clk_regs at 73.0 ps, 20 sinks kept, 20 to clkbuf_split_0
   clock leaf split: clkbuf_leaf_80_clk_regs at 64.5 ps, 20 sinks kept, 20 to clkbuf_split_1
   clock leaf split: clkbuf_leaf_0_u_accum.g_set\[1\].set_clk at 66.3 ps, 20 sinks kept, 20 to clkbuf_split_2
   eco split, extracted: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -0.4 ps, 0 slew and 0 capacitance violators
   [INFO RSZ-0032] Inserted 59 hold buffers.
   eco round 1: 0 router violations, see build/minicoy_ice/reports/eco_drc_1.rpt

The trim stage swaps LVT cells of the paths under 20 ps to SLVT. With
setup at +10.48 ps it found no such cell, so the block goes to sign-off
with the ECO's result. Setup is positive but under the +27.2 ps of
release 1.1. The worst path at SS alone, read in a session of its own on
the final database and the flow's extraction, runs from the ``wht_ready``
input, 407 ps after the clock, to ``u_whiten_out.port_valid``, and every
cell on it is already SLVT::

   Startpoint: wht_ready (input port clocked by clk)
   Endpoint: u_whiten_out.port_valid$_SDFFE_PP0P_
        2   19.06  102.97   22.24  811.60 v _242319_/Y (NOR2x2_ASAP7_75t_SL)
                                   1276.39   data arrival time
                                   1286.87   data required time
                                     10.48   slack (MET)
