route-09: pass 9, the release 1.3 build
=======================================

Pass 9 is the release 1.3 build: ``make handoff`` in a clean clone of
commit e4e5af7 beside the locked limits, at the default twelve threads,
from synthesis on, with nothing reused and no file changed while it ran.
Against pass 8 (route-08) only the pclk end of the memory read in
``mi_cdc`` changed, on the same machine and tool versions. The sign-off
run signoff-12 and the project's checks then ran in the same clone, moved
to the commit with the views of this pass.

Stages
------

==========  ========  =======  =================================================
Stage       Time      Memory   Result
==========  ========  =======  =================================================
synth       323 s     1.5 GB   139,901 cells, 22,007 flops, 23,124.3 um2 with
                               the macros
floorplan   29 s      1.0 GB   release 1.0 die and pins, 444 signal pins placed
                               from the list, 47.42% by LEF sizes
pdn         159 s     1.9 GB
gpl         146 s     1.9 GB
placement   2,199 s   1.4 GB   setup WNS -43.3 ps, TNS -2,668 ps at SS
clock tree  523 s     2.8 GB   79 leaf buffers to BUFx12, 60 hold cells;
                               setup WNS -19.1 ps, hold -5.6 ps
routing     2,779 s   26.7 GB  no global-route overflow, 0 router violations;
                               setup -0.8 ps, hold +4.2 ps on global-route
                               parasitics
extract     253 s     3.6 GB   setup +19.1 ps, hold 0.0 ps
ECO         5,331 s   29.8 GB  2 clock leaves split, rerouted and extracted;
                               then 83 hold cells and 1 buffer, full reroute,
                               0 router violations
finish      294 s     4.1 GB   setup -0.43 ps, hold +5.04 ps with both corners
                               loaded
trim        239 s     2.4 GB   no cell to SLVT (setup +1.22 ps at SS alone),
                               hold +5.04 ps at FF alone
==========  ========  =======  =================================================

Slacks are the flow's. Placement came out 9.6 ps better than pass 8's,
the clock stage 9.8 ps worse, and the route extraction 7.8 ps better
(+19.1 against +11.2 ps). The synthesis and the first stages ran beside
the sign-off of the sources and a CI run, which is why synthesis took
100 s longer than in pass 8.

The ECO lost the margin. Its two reroutes of every signal net moved the
wires of the ``wht_ready`` fan-out, and the final extraction read the
worst path 24.9 ps later than the route extraction did, with the same
cells::

   route extraction:  wht_ready -> u_whiten_out.send_column[0]   arrival 1263.06 ps   slack +24.91 ps
   final extraction:  wht_ready -> u_whiten_out.send_column[0]   arrival 1288.00 ps   slack  -0.43 ps (both corners loaded)
   trim: 0 cells to SLVT, setup 1.22 ps at SS

The path starts at the input 407 ps after the clock and runs through a
chain of 15 SLVT buffers that repair put on the net to the output FIFO
registers. Every cell on it is already SLVT, so the trim stage had
nothing to swap, and the block went to sign-off with +1.22 ps of setup
at SS. The ECO's reroute of every net was already listed as a weakness.
This pass shows its cost in slack, and a reroute of only the nets that
the ECO touched is the next step for the flow.

Sign-off
--------

``signoff run signoff/minicoy_ice.toml -j 12 --record`` in the same
clone at ea75f5a gave SIGNOFF PASS with 29 checks passed (signoff-12). It
read the same worst path at SS, +1.218 ps from ``wht_ready`` to
``u_whiten_out.send_column[0]``, and +5.04 ps of hold at FF, equal to the
flow's figures.
