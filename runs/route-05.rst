route-05: pass 5, clock trunk at default widths and a narrow ECO
================================================================

Pass 5 ran ``make signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` in a
clean clone beside the locked limits. It started at commit 744dfbe, and
the clone was brought to 83528c1 (ECO margins only) before the ECO stage
began, so every stage read the files of 83528c1. Synthesis to placement
were reused from pass 3, whose inputs are unchanged, and global placement
was run again at six threads for its scan chain file, with a database
identical to pass 3's. The clock stage (517 s, pass 4's sign-off beside
it) gave cts-03's figures again, 7,595 hold buffers included, since the
trunk rule acts only in routing. The run was stopped when its sign-off
began, and the sign-off was made in a fresh clone of the next commit
(signoff-04), whose only changes are the committed views and the
emptied pending list.

Causes and fixes
----------------

- The ECO's full reroute of pass 4 left 3 rect-only markers on M6 of
  ``clk`` beside its pin (eco-01), the same fault as on M4 in route-01 and
  on M5 in route-03: a double-width wire meeting a via. The trunk rule
  now doubles the spacing on M4 to M7 and keeps every default width.
- The ECO of pass 4 buffered 41 nets under 20% margins and lost 36 ps of
  setup on one of them, because its session times new nets without
  parasitics. Its repairs now aim 5% under the limits.

Figures
-------

Routing (2,496 s, 27.9 GB) ended clean in its sixth pass, and so did the
ECO's reroute (2,161 s, 29.3 GB)::

   route: worst slack max 30.68, worst slack min 1.51 (global route estimate, after repair)
   [INFO DRT-0199]   Number of violations = 0.
   extract: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -0.5 ps, SLVT 2.0%
   eco before: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -0.5 ps, 7 slew and 0 capacitance violators
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
   [INFO RSZ-0032] Inserted 19 hold buffers.
   eco round 1: 24 cells added, 0 removed, 2 resized, 0 Vt swaps, 103 nets changed
   eco: 0 router violations, 2153 s

The 19 hold buffers sit on 17 scan inputs. Finishing (197 s) extracted
the rerouted block::

   worst slack max 14.57
   worst slack min 4.65
   Design area 28217 um^2 58% utilization.

==============================  ===================  ===================
Figure                          pass 4               pass 5
==============================  ===================  ===================
router violations, routing      0                    0
nets the ECO buffered           41 (70 buffers)      5 (5 buffers)
router violations after ECO     3 (M6 rect-only)     0
setup WNS, ECO's own view       met                  +17.0 ps
setup WNS, final extraction     -15.2 ps             +14.6 ps
hold WNS, final extraction      +3.8 ps              +4.7 ps
slew violators, flow's view     0                    0
design area                     28,223 um2           28,217 um2
==============================  ===================  ===================

Detailed wire after the ECO (um): M2 215,355, M3 335,697, M4 265,679, M5
115,334, M6 91,948, M7 29,886 (1,053,902 in all, 22.5% on M5 to M7).

Hold buffers
------------

The clock stage still inserts 7,595 hold buffers, short of the aim of a
few thousand. Following each buffer chain of cts-03's database to the pin
it serves: 3,283 buffers sit on 1,861 scan inputs, 2,836 of them on the
1,428 shift hops that cross clock nets and 447 on hops within one leaf.
The other 4,312 sit on functional paths, among them the chains in front
of 259 SRAM write data pins, which need 50 ps of hold. cts-05 gave the
same count, so the split holds for it too. The flow repairs hold at the clock stage
with a 15 ps margin on placement parasitics, chosen before the ECO stage
existed. Now that the ECO repairs hold on extracted parasitics, that
margin and the remaining cross-leaf hops are the next levers, and
neither was changed here, since pass 5 was the last pass of this round.
