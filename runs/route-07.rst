route-07: pass 7, the release 1.1 build
=======================================

Pass 7 is the release 1.1 build: ``make signoff SIGNOFF_ARGS=--record``
in a clean clone of commit 70c46a5 beside the locked limits, at the
default twelve threads, from synthesis on, with nothing reused and no
file changed while it ran. Against pass 6 (route-06) it adds the clock
stage's leaf upsizing (a31d3c4) and the ECO's split of slow clock leaves
in a round of its own (f39d398, 4f45590, 70c46a5); eco-04 gives the cause
and the trials on pass 6.

Two earlier starts of the same command were stopped: one at f39d398
during routing, once the trial of that commit had shown the hold loss that eco-04 describes,
and one at 4f45590 during the power grid stage, once the trial of that
commit had stopped on the format error fixed by 70c46a5. Neither was
used further.

Stages
------

==========  ========  =======  =================================================
Stage       Time      Memory   Result
==========  ========  =======  =================================================
synth       173 s     1.5 GB   139,565 cells, 23,107.9 um2 with the macros
floorplan   18 s      1.0 GB   release 1.0 die and pins, 444 signal pins placed
                               from the list, 47.38% by LEF sizes
pdn         86 s      1.9 GB
gpl         165 s     1.9 GB
placement   1,416 s   1.4 GB   setup WNS -34.0 ps, TNS -1,182 ps at SS
clock tree  401 s     2.6 GB   64 leaf buffers to BUFx12; setup WNS -0.4 ps,
                               hold +5.0 ps
routing     2,477 s   26.4 GB  no global-route overflow, 0 router violations;
                               setup +31.7 ps, hold +2.9 ps on global-route
                               parasitics
extract     164 s     3.6 GB   setup +16.8 ps, hold -2.4 ps
ECO         3,203 s   29.4 GB  3 clock leaves split, rerouted and extracted
                               (hold -2.1 ps); then 1 slew buffer and 46 hold
                               cells, full reroute, 0 router violations
finish      175 s     4.1 GB   setup +27.19 ps, hold +7.20 ps, 26,345 um2 with
                               the macros
trim        134 s     2.4 GB   no cell to SLVT (setup +27.19 ps at SS alone,
                               over the 20 ps aim), hold +7.20 ps at FF alone
stream      12 s      0.9 GB   171 cells
==========  ========  =======  =================================================

Slacks are the flow's, with both corners loaded except in the trim stage.
The routing stage's time includes about ten minutes in which its session
was held (SIGSTOP) at the start of its detailed route, so that the ECO
trial of eco-04 could finish its own detailed route in the memory; the
session was then let go on. A held process only waits: the stage's
inputs, commands and thread count were unchanged.

Placement repeats pass 6 exactly (-34.0 ps, -1,182.1 ps): the inputs up
to placement are the same.

The clock stage's upsizing put BUFx12 on 64 leaves whose slew at SS read
over 55 ps on placement parasitics. On the route extraction, 3 leaves
still read over 64 ps at their slowest flop, against 27 in pass 6::

   eco: 3 clock leaves over 64 ps to split
   clock leaf split: clkbuf_leaf_10_u_accum.g_set\[3\].set_clk at 76.5 ps, 20 sinks kept, 20 to clkbuf_split_0
   clock leaf split: clkbuf_leaf_10_u_accum.g_set\[2\].set_clk at 64.2 ps, 20 sinks kept, 20 to clkbuf_split_1
   clock leaf split: clkbuf_leaf_4_u_cdc.copies_clk at 65.1 ps, 20 sinks kept, 20 to clkbuf_split_2
   eco round split: 0 router violations, see build/minicoy_ice/reports/eco_drc_split.rpt
   eco split, extracted: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -2.1 ps, 0 slew and 0 capacitance violators
   [INFO RSZ-0032] Inserted 46 hold buffers.
   eco round 1: 0 router violations, see build/minicoy_ice/reports/eco_drc_1.rpt

On the final database and the flow's extraction at SS, the slowest flop
clock pin of any leaf reads 63.6 ps (``clknet_leaf_218_clk_regs``),
against 86.6 ps in pass 6. Two full detailed routes made the ECO about
25 minutes longer than pass 6's.

``make hold-count`` counts 1,938 hold cells in the final netlist: 1,882
from the clock stage, 10 from routing and 46 from the ECO
(runs/hold_buffers/final-07.txt).
