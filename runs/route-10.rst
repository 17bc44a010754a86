route-10: pass 10, the build of the layout rule fixes
=====================================================

Pass 10 is ``make handoff`` in a clean clone of commit 010cc58 beside the
locked limits, at the default twelve threads, from synthesis on. Against
pass 9 (route-09, the release 1.3 build) two inputs of the layout
changed: the ``clk`` and ``pclk`` pins are 0.024 um wide instead of
0.048 um on the same centres (0d133b0), and the core grid's M5 straps lie
8 nm further right (010cc58). The RTL, the constraints and every other
script are those of e4e5af7. The pass was started twice before: once at
0d133b0 and once with the VSS straps 0.096 um from VDD, which put the VDD
pads as close to a track as the VSS pads had been; both were stopped at
the placement, and this pass reran from the grid stage.

Stages
------

==========  ========  =======  =================================================
Stage       Time      Memory   Result
==========  ========  =======  =================================================
synth       317 s     1.5 GB   139,901 cells, as in pass 9
floorplan   32 s      1.0 GB   release 1.0 die, 444 signal pins placed from the
                               list with ``clk`` and ``pclk`` 0.024 um wide,
                               47.42% by LEF sizes
pdn         164 s     1.9 GB   M5 straps at an offset of 0.308 um
gpl         157 s     1.9 GB
placement   2,792 s   1.4 GB   setup WNS -43.3 ps, TNS -2,668 ps at SS
clock tree  890 s     2.7 GB   79 leaf buffers to BUFx12, 60 hold cells;
                               setup WNS -19.1 ps, TNS -313.6 ps, hold -5.6 ps
routing     4,151 s   26.6 GB  no global-route overflow, 0 router violations;
                               setup -0.94 ps, hold +4.20 ps on global-route
                               parasitics
extract     235 s     3.6 GB   setup +15.54 ps, hold -2.43 ps
ECO         7,096 s   29.8 GB  1 clock leaf split, rerouted and extracted;
                               then 85 hold cells, full reroute, 0 router
                               violations
finish      381 s     4.1 GB   setup +4.68 ps, hold +6.25 ps with both corners
                               loaded
trim        285 s     2.4 GB   no cell to SLVT (setup +5.25 ps at SS alone),
                               hold +6.25 ps at FF alone
stream      28 s      0.9 GB   final.gds, 170 cells
==========  ========  =======  =================================================

Slacks are the flow's. Placement and the clock stage give pass 9's
figures to the picosecond: the pins keep their centres, and the M5
straps do not reach the placement, which sees only the rails. The route
extraction reads 3.6 ps less setup than pass 9's (+19.1 ps) and 2.4 ps
of hold to repair, which pass 9 did not have. After the ECO's two full
reroutes the worst setup path is again ``wht_ready`` to
``u_whiten_out.send_column[0]``, at +4.68 ps with both corners loaded and
+5.25 ps at SS alone (pass 9: -0.43 ps and +1.22 ps), and the worst hold
path at FF runs from ``cov_ram_wdata[9]`` to ``u_cov_ram1.u_macro`` at
+6.25 ps (pass 9: +5.04 ps). The stages took about 1.5
times pass 9's time (routing 4,151 s against 2,779 s, the clock stage
890 s against 523 s with nothing else running). The placement ran for
part of its time beside a KLayout run of the kit's whole deck on the
grid stage's GDS, which was stopped after 30 minutes at line 322 of 561.

Metal rules on the routed database
----------------------------------

The routed database was written to DEF and streamed with
``flow/stream.py`` as the flow streams the final one, and ``make
metal-rules METAL_RULES_GDS=...`` ran the own deck on it over the whole
die in 80 s and 1.8 GB::

   M4.W.3 0   M5.W.3 0   M6.W.3 0   M7.W.3 0
   M2.S.2 0   M2.S.3 0   M2.S.4 0   M2.S.5 0
   M3.S.2 0   M3.S.3 0   M3.S.4 0   M3.S.5 0
   metal_rules: 0 markers in 12 rules: PASS

To see that the deck reads the pads and the wires beside them, a copy
with M3.S.2 at 30 nm instead of 25 nm (outside the repository) ran on the
same GDS: 5,630 markers, 5,627 of them a wire edge 29 nm from the M3 pad
of a VSS stack, at the same place in every 5.4 um strap pitch, and 3
others. At the old strap offset these tracks lay 21 nm from the pads.
Before the move, the grid stage of this pass gave 14,532 VSS stacks whose
pads stood 21 nm from the wire of the track to their left (read from the
database's via shapes and the M3 track grid).

Sign-off's drc check on the routed database (signoff-13)
--------------------------------------------------------

``signoff run --only drc --seed 2 -j 2`` ran on the same GDS and the
routed database, from a copy of ``signoff/minicoy_ice.toml`` whose
``files.odb`` and ``files.gds`` named them (kept outside the repository),
with the own deck in ``[decks]``. The seed is the one that draws the
windows of the clock pins. It passed in 3,358 s::

   PASS  drc          4 of 4 items passed, 3358 s
         note: the deck ran on 110 of the die's 546 windows; --seed draws others
         note: 61006 markers lie in 16 rules that stock blocks break too, and are not judged

The items were ``own/metal`` (12 rules ran, no marker), the GDS held to
the database (no wire, via, pin or cell missing or different) and the
kit's deck with no marker outside the rules that stock blocks break. Of
those unjudged rules, the spacing rules of M4 and M5 that the technology
LEF does not give the router had markers in these windows: M4.S.3 30,
M4.S.4 22, M4.S.5 1,827 and M5.S.5 160. They are not measured over the
whole die.

Metal rules on the final GDS
----------------------------

The ECO reroutes every signal net twice, so the rules were measured
again on ``final.gds`` as the flow streamed it, with ``make metal-rules
METAL_RULES_GDS=...`` on a copy, whole die, in 132 s::

   M4.W.3 0   M5.W.3 0   M6.W.3 0   M7.W.3 0
   M2.S.2 0   M2.S.3 0   M2.S.4 0   M2.S.5 0
   M3.S.2 0   M3.S.3 0   M3.S.4 0   M3.S.5 0
   metal_rules: 0 markers in 12 rules: PASS

The same drc check as in signoff-13 ran on the final GDS and
``final.odb`` (signoff-14, ``--only drc --seed 2 -j 6``, beside the
hand-off) and passed in 1,772 s::

   PASS  drc          4 of 4 items passed, 1772 s
         note: the deck ran on 110 of the die's 546 windows; --seed draws others
         note: 50632 markers lie in 15 rules that stock blocks break too, and are not judged

Among the unjudged rules, M4.S.3 had 36 markers in these windows, M4.S.4
26, M4.S.5 1,889 and M5.S.5 152.

Hand-off views
--------------

``make handoff`` ended at the views (model SS 683 s, FF 510 s, each
mode's SDC about 120 s). The abstract LEF differs from the committed one
of release 1.3 in the two clock pin rectangles only::

   666c666   <         RECT  125.124 0 125.172 0.084 ;   >         RECT  125.136 0 125.16 0.084 ;
   2498c2498 <         RECT  127.14 0 127.188 0.084 ;    >         RECT  127.152 0 127.176 0.084 ;

``make checks`` ran in the same clone on ``final.odb`` and the flow's
parasitics and passed: FOUR STATE PASS, SCAN SHIFT PASS on all eight
chains, TARGETS PASS (starting utilization 47.42%, SLVT 2.03% of 141,174
cells), CHECKS PASS.

The views are committed at d6616d8. The full sign-off run of pass 10,
with ``make hold-count``, ``excerpts`` and ``check-toplevel`` on its
parasitics, is signoff-15.
