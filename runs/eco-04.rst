eco-04: clock leaf slew of pass 6, and two trials of a leaf split
==================================================================

Pass 6 failed sign-off's clock slew limit of 60 ps at TT on 41 flop clock
pins (signoff-06). This record reads the cause on pass 6's databases and
gives two trials of the ECO stage on pass 6's routed database (route-06),
each run by hand with ``flow/eco.tcl`` and ``flow/finish.tcl`` of one
commit in a copy of pass 6's build, at eight threads.

Where the slew comes from
-------------------------

Sign-off's TT parasitics of pass 6 and the kit's TT Liberty, read in
OpenSTA with the final database, give each clock leaf's slew at its
buffer output and at its slowest flop:

==========================================  ==========  =======  ===========  ========
Leaf net                                    Buffer      Output   Slowest pin  Sinks
==========================================  ==========  =======  ===========  ========
clknet_leaf_10_u_accum.g_set[3].set_clk     BUFx8       46.7 ps  71.9 ps      40
clknet_leaf_229_clk_regs                    BUFx8       39.7 ps  67.7 ps      40
clknet_leaf_10_u_accum.g_set[1].set_clk     BUFx8       46.3 ps  58.5 ps      40
clknet_leaf_218_clk_regs                    BUFx8       50.7 ps  58.3 ps      40
==========================================  ==========  =======  ===========  ========

Most of the slew at the two failing leaves is in the wire (25.2 and 28.0
ps from buffer to slowest flop). At ``clknet_leaf_229_clk_regs`` the
flops next to the buffer see 41 to 46 ps, a group 4 to 10 um south about
62 ps, and a group 11 to 14 um north and 6 to 10 um east 67.7 ps. That
net has 10.0 um of wire
on M2, 17.6 on M3, 9.4 on M4, 9.4 on M5, 17.8 on M6 and 18.0 on M7, with
41 VIA12, 59 VIA23, 25 VIA34, 20 VIA45, 11 VIA56 and 4 VIA67. The sinks'
bounding box does not predict the loss: leaves of 10 to 40 um of
half-perimeter lost 2.7 to 4.9 ps on average, leaves of 40 to 50 um 7.7
ps, and the two failing leaves have 45 and 41 um.

What each estimate sees of it, at SS:

- Placement parasitics at the clock stage: 1 to 3 ps from buffer to
  slowest flop at these leaves, whatever layer the clock wire estimate
  names (M2 to M5 gave the same).
- Global-route parasitics of a new global route of pass 6's clock-stage
  database: 10.4 and 5.3 ps. With ``set_routing_alpha 0.8 -clock_nets``
  11.6 and 11.6 ps, and the slowest leaf went from 82.8 to 91.6 ps, so
  the routing topology setting was not taken.
- The route stage's extraction (route.spef): 20.2 and 20.7 ps, slowest
  flops 88.2 and 78.7 ps. The final extraction after the ECO's reroute
  reads the same (86.6 and 78.5 ps): the reroute draws these leaves as
  routing did.

So the detailed route makes the slew, and the route extraction, which
the ECO reads, is the first place that shows it. Putting BUFx12 on the
41 leaves over 55 ps (replace_cell, same TT parasitics) left 64.2 ps and
61.5 ps at the two worst, over the limit: the wire part stays.

The clock stage's leaf upsizing (commit a31d3c4, 64 leaves in pass 7)
takes the buffer part down; the ECO now also splits leaves whose slowest
flop reads over 64 ps at SS on the route extraction. The ratio of
sign-off's TT slew to the route extraction's SS slew was 0.73 to 0.86 over
the twelve slowest leaves, so 64 ps at SS stands for at most 55 ps at TT.

Trial 1: split in the repair round (commit f39d398)
---------------------------------------------------

The ECO split 28 leaves over 64 ps (each in two halves of its sinks along
its longer side, a new BUFx12 at the middle of the far half) and repaired
in the same round, then rerouted: 213 cells added (28 leaf buffers and
185 repair cells, against 56 in pass 6's ECO), 29 resized, 0 router
violations, 2,401 s. After finishing, with the flow's extraction:

- slowest flop clock pin at SS 65.0 ps (88.2 ps before), every leaf under
  65.1 ps;
- setup +5.4 ps at SS alone (pass 6 before its trim stage: +9.67 ps);
- hold +0.41 ps at FF alone (pass 6: +8.01 ps), at
  ``u_est_buffer.ports_seen[165]`` on a scan input behind a repair buffer
  that the ECO timed without parasitics.

Two faults showed. The repairs timed the new leaf nets and every new
repair net without parasitics (EST-0027), so hold came out 7.6 ps worse
than the ECO aimed. And one split leaf, ``clkbuf_leaf_9_clk``, fed four
clock gates far apart: its new buffer went 130 um from the net above it,
whose slew rose from 66 to 105 ps.

Trial 2: split in a round of its own (commits 4f45590, 70c46a5)
---------------------------------------------------------------

The split now runs first, in a round of its own, only on leaves of at
least 16 sinks; the round reroutes, the session extracts, and the repair
rounds start from that extraction. On pass 6's routed database:

- 27 leaves split, all of 40 flops; 27 cells added, 27 resized, 0 router
  violations after the split round's reroute;
- on the split round's extraction: setup met at SS, hold WNS -0.9 ps at
  FF before any repair (both corners loaded);
- round 1 then added 67 cells (hold) and started its reroute.

The trial was stopped during round 1's detailed route, so that the
release build's routing, which had been held at the start of its
detailed route for ten minutes, had the memory; two detailed routes need
about 50 GB together. Its final slew and slacks were therefore not read.
The first attempt of 4f45590 had stopped after the split round's
placement on a format error in the round's log line, fixed by 70c46a5.
