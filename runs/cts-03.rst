cts-03: scan chains by clock leaf, SRAM clocks on their own buffers
===================================================================

This is the clock stage of pass 3 (``make`` in a clean clone at commit
cbcf016, synthesis to placement from 654a474 with unchanged inputs). The
stage took 475 s at eight threads and 2.8 GB. Placement before it ended at
-19.0 ps of setup (TNS -665 ps, 1,838 s at six threads, 26,710 um2, 55%).

Cause
-----

In cts-02 hold repair needed 13,391 buffers and still left the north-west
estimate bank's write data 37 ps short. Reading that database again, one
corner at a time and without derates, the gated and free registers sit
within 10 ps of each other on average at each corner. The 260 ps quoted
in cts-02 set an early-derated FF arrival against a late-derated SS one,
so it was no skew at all. The hold buffers went somewhere else: 10,445 of
the 13,391 drove scan inputs. The chains ran by position through 18 um
stripes, while a clock leaf covers about 11 x 9 um, so 18,307 of 22,123
shift hops crossed clock nets, and 6,208 of them ran between a gated and a
free register, which share almost no clock path. Derating and uncertainty
then ate the whole margin.

Fix
---

After the tree, each chain keeps its flops, its two ends and its
synchronizer pairs, and the flops in between are grouped by the clock net
that reaches them (flow/scan_order.tcl). The groups keep the order of the
placed serpentine, and scan_chains.txt is written anew. Each SRAM clock pin
now gets a BUFx12 of its own, fed from the register tree net whose arrival
is 110 ps ahead of the mean leaf, and the stage estimates wires with the
resistance fitted to extraction (47 ohm/um) and a 45 ps setup margin::

   scan order: hops across clock nets 18662 -> 3319, 0 idle buffers removed
   clock: u_est_ram0.u_macro/clk on its own buffer from clknet_4_5_0_clk_regs (319 ps, aim 318 ps), 99.8 um away
   [INFO RSZ-0046] Found 2963 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7595 hold buffers.
   cts: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 0.0 ps, SLVT 2.0%

Setup repair took the worst slack from -110.9 ps (1,919 endpoints) to
+7.3 ps, short of the 45 ps margin on 386 endpoints. The scan shift
simulation (scripts/scan_shift.py) passed on this stage's netlist with the
new chain file: 8 of 8 chains, every bit.

Clock arrival by branch, in ps (min / mean / max, placement parasitics, no
derate). The cts-02 figures were measured on its database the same way::

   branch            cts-02 SS              cts-03 SS              cts-02 FF              cts-03 FF
   free registers    364.5 / 385.3 / 405.8  388.1 / 409.4 / 434.6  214.2 / 227.0 / 244.5  225.2 / 239.3 / 257.3
   gated registers   358.1 / 395.2 / 438.2  357.9 / 393.7 / 420.6  209.6 / 232.3 / 256.1  211.1 / 231.8 / 247.1
   SRAM clock pins   392.4 / 403.4 / 414.6  350.0 / 361.7 / 386.9  229.7 / 237.4 / 248.9  204.7 / 215.6 / 240.2

==========================  ================  ================
Figure                      cts-02            cts-03
==========================  ================  ================
shift hops across clock     18,307            3,319
nets
hold endpoints failing      12,344            2,963
before repair
hold buffers                13,391 (+3.6%)    7,595 (+2.0%)
hold WNS after repair       -37.1 ps          met (15 ps margin)
setup WNS after repair      -8.6 ps (margin   0.0 ps (+7.3 raw,
                            0)                margin 45)
worst clock sink slew, SS   90.7 ps           97.0 ps
design area                 27,959 um2, 57%   28,172 um2, 57%
==========================  ================  ================

The two columns differ in netlist and outline too (synth-04, the RTL's
read slot copies, the 1.25:1 die), so the branch figures compare trees and
not only the stage script. On the placement of the second pass, the same
script alone gave 6,109 hold buffers and hold met (probe so1, three
threads). The aim of a few thousand buffers is not reached yet. The 3,319
hops across clock nets and the hold of the SRAM inputs account for most
of what is left, and they were not sorted further here. A probe that hung
each clock gate on a register tree net of matching arrival made hold
worse (data pins under 0 ps went from 390 to 1,203) and was not kept.
