cts-06: larger leaf clusters and no dummy loads in the clock tree
=================================================================

These runs repeat the clock stage of pass 5 on its own placement
(place.odb and scan_chains.txt of pass 5, copied before every run) with
flow/cts.tcl as at commit 3aee9e0 and only the tree builder's options
changed. The stage's repair (setup at 45 ps margin, hold at 15 ps) was left
as it is, so the runs compare. Each ran alone at four threads and saved its
database and log as cts-rN.odb and cts-rN.log. The figures below were read
in the same session right after the stage saved its database: SS corner,
placement parasitics, late-derated rise arrival at every register clock
pin, and report_power at SS with the default activity. Pass 5's database
was read the same way. Its run time is from its own log at twelve threads.

Cause
-----

In pass 5 the clk port drives two BUFx12. One feeds the register tree
(14,929 free registers, eight H-tree levels). The other feeds a separate
three-level tree for the 42 clock gates. With the SRAM clock pins taken
off, the builder puts the gates' clock pins in its macro group::

   [INFO CTS-0011]  Clock net "clk" for macros has 42 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 14929 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 23 delay buffers

The latency balancer then lines up the mean arrival of every gated branch
and of the register tree. The four accumulator sets (`u_accum.g_set[*]`,
640 flops each) are the slowest branches and the only ones left without a
delay buffer. Their gates hang on leaves 8 and 9 of the gate tree and see
the clock at 219 to 235 ps, and the gate and its three- to four-level
gated tree add another 170 to 182 ps. The register tree is quicker, so it
gets two delay buffers at its root (`delaybuf_21_clk`, `delaybuf_22_clk`)
and the other gate tree leaves get the remaining 21. Every free register
therefore waits for the accumulator sets. The four delay buffers on pclk balance pclk's own
169 free registers against its three gates and have nothing to do with clk.

Two more things make the register tree deep and costly. Without a cluster
size the builder clusters by the load of the leaf buffer (CTS-0090) and
chose 20 flops within 50 um, but the leaves came out at about 8 flops
(1,841 BUFx8 leaves). The H-tree splits until 15 leaves are left per
region, which takes eight levels. The leaves were then evened out with
1,496 dummy loads on the register tree, 2,194 in all.

Runs
----

Each run changes one thing against the run it builds on:

- r1: clusters of 30 flops within 50 um (pass 5 otherwise).
- r2: r1 with ``-delay_buffer_derate 0``. The tree came out the same as
  r1 (25 delay buffers, the same clustering and depths), so this option
  does not reach the balancer that places the delaybuf cells. The run was
  stopped during hold repair and has no figures.
- r3: r1 without dummy loads (``-dont_use_dummy_load``).
- r4: r3 with clusters of 40 flops.
- r5: r3 with the gate clusters held to 50 um (``-macro_clustering_max_diameter 50``, from 168 um).
- r6: r4 with the buffer list cut to BUFx4 and BUFx8 (root still BUFx12).

======================================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                                  pass 5       r1           r3           r4           r5           r6
======================================  ===========  ===========  ===========  ===========  ===========  ===========
register tree leaves                    1,841        500          500          376          500          376
clkbuf cells (um2)                      3,283 (627)  1,224 (249)  1,224 (249)  1,039 (215)  1,225 (249)  1,039 (198)
clkload cells (um2)                     2,194 (268)  518 (72)     0            0            0            0
delaybuf cells                          27           25           25           24           20           24
buffers, port to free register          11           10           10           9            9            9
clk insertion mean / max, ps            425 / 456    411 / 442    409 / 440    402 / 437    375 / 414    410 / 445
free / gated mean, ps                   430 / 414    414 / 403    413 / 401    402 / 402    386 / 351    411 / 408
leaf spread p5 to p95 / all, ps         45 / 80      42 / 75      41 / 79      39 / 70      60 / 104     40 / 71
worst register clock slew, ps           73           not read     not read     88           73           88
clock power at SS, mW                   20.1         9.7          8.9          8.3          8.9          8.1
setup worst slack after repair, ps      +7.8         +13.6        +5.7         +15.6        +5.7         +15.4
hold endpoints before repair            2,963        2,824        2,706        3,085        2,741        3,046
hold buffers (hold*)                    7,595        6,666        6,475        6,236        7,293        6,309
shift hops across clock nets            3,319        1,416        1,416        1,245        1,416        1,245
clock stage run time, s                 517 (12 th)  523          608          619          571          562
======================================  ===========  ===========  ===========  ===========  ===========  ===========

Setup TNS was 0 after every run. report_clock_skew read 243 to 256 ps of
setup skew on clk in every run. That figure is the enable check of a clock
gate, whose clock pin sits near 200 ps, against a register at the leaves,
so it says nothing about the tree itself. The spread of leaf arrivals in
the table is the figure that matters. On the path that was worst in
release 1.0 (`cov_carrier[3]` to `u_accum.g_read[1].held[10]`), the
stage read +37.4 ps with 36.5 ps of pessimism returned in pass 5, +36.6 ps
with 37.9 ps in r5 and +33.6 ps with 37.5 ps in r6. It was not read in r1,
r3 and r4.

Clusters of 30 cut the clock buffers to a third, the register tree to
six or seven levels and the accumulator sets' gated trees to three, but
mean insertion fell by only 14 ps: the balancer still held the free
registers back with two delay buffers. At 40 flops the leaf stage is
slower (58 ps against 51 on the worst path), the register root needed only
one delay buffer, and the free registers came down to the gated mean, both
at 402 ps. The accumulator sets stayed where they were (378 to 410 ps).
Without dummy loads the leaf spread stayed the same, while clock power fell
by 0.7 mW and 191 fewer hold buffers were needed.

r5 reached the accumulator gates 16 to 52 ps sooner and cut mean insertion by 34 ps,
but the balancer left the gated registers 35 ps ahead of the free ones.
The spread rose to 60 ps and hold repair took 7,293 buffers, in line with
what cts-03 found for hops between gated and free registers. r6 saved
another 17 um2 and 0.2 mW, but the BUFx8 trunk added 8 ps of insertion and
73 hold buffers.

Result
------

r4's settings are kept: clusters of 40 flops within 50 um and no dummy
loads, with the buffer list unchanged. Against pass 5 the stage has 2,244
fewer clock buffers (412 um2), no dummy loads (268 um2), two buffers fewer
to every free register, 23 ps less mean insertion, 6 ps less leaf spread,
clock power from 20.1 to 8.3 mW at the default activity, and 1,359 fewer
hold buffers (6,236).

Not checked
-----------

- The committed script gives the options of r4 by name and in a different
  order. It was not run again in that form.
- Nothing after the clock stage was run: routing, extraction, the ECO and
  sign-off. The setup and hold figures rest on placement parasitics, and
  the hold buffer count is the clock stage's, not the final netlist's.
  6,236 is still above the 3,000 hold buffers allowed for release 1.1.
- Clock power used the default activity, not the workload, so it only
  ranks the runs. The sign-off figure for pass 5 was 17.0 mW.
- Clock slew was read at SS at the register clock pins only, not at FF or
  in shift mode. r1 and r3 were measured before slew was added.
- The scan shift simulation was not run on the chain files that these runs
  wrote.
- The gate clusters were tried only at 50 um, and the balancer's target
  was never moved directly. No option in this OpenROAD was found that
  limits the delay buffers placed by the latency balancer.
