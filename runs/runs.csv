run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth-01,2026-12-24,floorplan (ideal clocks no wires),-158.6,-418073.6,,,,18713
gpl-01,2026-12-24,global placement (floorplan check failed: 207 cells in halos),,,,,,18560
synth-02,2026-12-24,floorplan (ideal clocks no wires),0.0,0.0,-8.5,,,18345
gpl-02,2026-12-24,global placement legalized (before repair),-1093.5,-1102212.7,-7.7,,,25690
gpl-03,2026-12-24,placement after electrical repair (synthesis buffers removed),-670.3,-209481.3,,,,
synth-03,2026-12-24,synthesis (2 fF a net; ideal clocks),-235,,,,,24252
gpl-04,2026-12-24,placement (setup repair stopped after 26 min),-625.3,-929918.5,,,,
place-01,2026-12-24,placement after setup repair (commit f45e842),-176.4,-146727.5,0.0,,,26577
cts-01,2026-12-24,clock tree with setup and hold repair,-116.3,-66516.4,-47.1,,,28523
place-02,2026-12-24,placement after setup repair (frozen RTL 789cabe),-43.8,-4240.4,0.0,,,26122
route-01,2026-12-24,detailed route (router's estimate before extraction),-111.6,-83562.0,0.0,0,8,28664
final-01,2026-12-24,fill and extraction of the full pass,-142.9,-75177.8,-1.5,0,8,28664
cts-02,2026-12-24,clock tree with setup and hold repair (second full pass),-8.6,-73.1,-37.1,,,27959
route-02,2026-12-24,detailed route (flow's report before extraction; second full pass),-26.2,-404.0,0.0,0,2,28706
final-02,2026-12-24,fill and extraction of the second full pass,-56.8,-1198.2,0.0,0,2,28706
synth-04,2026-12-24,synthesis keeping register names (pass 3; RTL with read slot copies),,,,,,23740
place-03,2026-12-24,placement repair (pass 3; 1.25:1 die of 50952 um2; 6 threads),-19.0,-665.1,0.0,,,26710
cts-03,2026-12-24,clock tree with chains by leaf and setup margin 45 (pass 3; 8 threads),0.0,0.0,0.0,,,28172
route-03,2026-12-25,detailed route (flow's report before extraction; pass 3; 12 threads),0.0,0.0,-2.4,0,12,28215
final-03,2026-12-25,fill and extraction of pass 3 (flow's report),0.0,0.0,0.0,0,12,28215
cts-04,2026-12-25,clock tree of pass 4 (same inputs and figures as cts-03; 12 threads),0.0,0.0,0.0,,,28172
route-04,2026-12-25,detailed route with the trunk rule's M5 at default width (flow's report before extraction; pass 4; 12 threads),0.0,0.0,-2.4,0,0,28215
eco-01,2026-12-25,ECO on route-04's extraction with 20% electrical margins and full reroute (ECO's own view; pass 4),0.0,0.0,0.0,,3,28223
final-04,2026-12-25,fill and extraction of pass 4 after the ECO (flow's report),-15.2,-22.7,0.0,0,3,28223
signoff-03,2026-12-25,sign-off of pass 4 stopped after the timing group (setup fails; electrical clean),-15.2,-22.7,,,,
cts-05,2026-12-25,clock tree of pass 5 (same figures as cts-03; 12 threads),0.0,0.0,0.0,,,28172
route-05,2026-12-25,detailed route with the trunk rule at default widths (flow's report before extraction; pass 5; 12 threads),0.0,0.0,0.0,0,0,28216
eco-02,2026-12-25,ECO on route-05's extraction with 5% electrical margins and full reroute (ECO's own view; pass 5),0.0,0.0,0.0,,0,28217
final-05,2026-12-25,fill and extraction of pass 5 after the ECO (flow's report),0.0,0.0,0.0,0,0,28217
signoff-04,2026-12-25,make signoff --record in a clean clone of e88cb41 on pass 5 (SIGNOFF PASS; 12 threads),14.6,0.0,4.65,0,0,28217
signoff-05,2026-12-25,release run: make signoff --release in a clean clone of 6d95ffa on pass 5 (SIGNOFF PASS; 12 threads),14.6,0.0,4.65,0,0,28217
synth-05,2026-12-25,synthesis with clock gates on the enable registers (gating commits on the 1.0 RTL, last a24cd58; 3 threads),,,,,,22567
synth-06,2026-12-25,synthesis (release 1.1 RTL: SRAM clock gates; diagonal Q halves removed),,,,,,23108
hold-01,2026-12-25,hold by endpoint class: cts.odb estimate against final.odb extracted at FF (pass 5; no stage rebuilt),,,4.65,,,
toplevel-01,2026-12-25,top-level check of the 1.0 timing views against flat timing at SS and FF (TOPLEVEL FAIL; the views are optimistic at every port),,,,,,
cts-07,2026-12-25,clock stage of pass 5's placement with the delay cells freed for hold repair (3,536 HB4xp67 hold cells; 4 threads),0.0,0.0,0.0,,,
place-04,2026-12-25,placement of p6a: 1.0 RTL with the SRAM clock gates (8 threads),-41.8,-4144.2,0.0,,,
cts-08a,2026-12-25,clock stage of p6a (3,862 hold cells; macro gates ICGx1),-39.1,-1607.7,0.0,,,28046
place-05,2026-12-25,placement of p6b: p6a with the enable-register clock gates of synth-05 (6 threads),-43.4,-1259.7,0.0,,,
cts-08b,2026-12-25,clock stage of p6b (5,921 hold cells; hold repair gave up at -3.8 ps),-21.2,-414.5,-3.8,,,
cts-09a,2026-12-25,clock stage of p6a's placement with the SRAM clock gates at ICGx5 (3,245 hold cells; 4 threads),-39.1,-1506.0,0.0,,,
cts-09b,2026-12-25,clock stage of p6a's placement with cts-06's clusters and hold by class at 5 and 15 ps (1,815 hold cells; 4 threads),-22.5,-743.1,0.0,,,
toplevel-02,2026-12-25,top-level check of the corrected timing views (make handoff with derates and shortest output paths) on pass 5 against flat timing at SS and FF (TOPLEVEL PASS; 2 threads),,,,,,
synth-07,2026-12-25,synthesis of pass 6: release 1.1 RTL (SRAM clock gates; diagonal Q halves removed; 12 threads),,,,,,23108
place-06,2026-12-25,placement of pass 6 (release 1.0 die and pins; 12 threads),-34.0,-1182.1,0.0,,,
cts-10,2026-12-25,clock stage of pass 6 (1,880 hold cells; SRAM clock gates ICGx5; hold by class),-0.1,-0.1,0.0,,,
route-06,2026-12-25,detailed route of pass 6 (no global-route overflow; 12 threads),0.0,0.0,0.0,0,0,
eco-03,2026-12-25,ECO of pass 6 on its extraction (+27.17 ps setup and +0.13 ps hold before; 55 hold cells; full reroute),0.0,0.0,0.0,,0,
final-06,2026-12-25,fill and extraction of pass 6 after the ECO (flow's report with both corners loaded),0.0,0.0,0.0,0,0,26340
trim-01,2026-12-25,trim of final-06: 40 cells to SLVT (setup +9.67 to +27.11 ps at SS alone; hold +8.01 ps at FF alone),0.0,0.0,0.0,0,0,
signoff-06,2026-12-25,make signoff -o final.odb on pass 6 without --record (SIGNOFF FAIL: clocks at TT 71.9 ps and the 1.0 record; CHECKS PASS; 1,943 hold cells; 12 threads),27.1,0.0,8.01,0,0,26340
toplevel-03,2026-12-25,top-level check of pass 6's committed views against flat timing on signoff-06's SPEF (TOPLEVEL PASS),,,,,,
eco-04a,2026-12-25,ECO trial of f39d398 on pass 6's routed database: 28 clock leaves split in the repair round (213 cells; slowest leaf 88.2 to 65.0 ps at SS; setup at SS alone and hold at FF alone after finishing; 8 threads),5.4,0.0,0.41,,0,
eco-04b,2026-12-25,ECO trial of 70c46a5 on pass 6's routed database: 27 leaves split in a round of their own (0 router violations; hold -0.9 ps on its extraction); stopped in round 1's reroute (8 threads),,,-0.9,,0,
synth-08,2026-12-25,synthesis of pass 7: release 1.1 build of 70c46a5 from scratch (12 threads),,,,,,23108
place-07,2026-12-25,placement of pass 7 (release 1.0 die and pins; 12 threads),-34.0,-1182.1,0.0,,,
cts-11,2026-12-25,clock stage of pass 7 (64 leaf buffers to BUFx12; 1,882 hold cells in the final netlist),-0.4,-0.6,0.0,,,
route-07,2026-12-25,detailed route of pass 7 (no global-route overflow; 12 threads),0.0,0.0,0.0,0,0,
eco-05,2026-12-25,ECO of pass 7 on its extraction (+16.8 ps setup and -2.4 ps hold before; 3 leaves split and extracted; 1 slew buffer and 46 hold cells; two full reroutes),0.0,0.0,0.0,,0,
final-07,2026-12-25,fill and extraction of pass 7 after the ECO (setup +27.19 ps and hold +7.20 ps; trim swapped no cell),0.0,0.0,0.0,0,0,26345
signoff-07,2026-12-25,make signoff SIGNOFF_ARGS=--record on pass 7 at bcfcb32 (SIGNOFF FAIL only on the two pending rows of pass 6 under which nothing failed; clock slew at TT 52.3 ps; 12 threads),27.2,0.0,7.20,0,0,26345
signoff-08,2026-12-25,signoff run --record on pass 7 at 03b2f2c (SIGNOFF PASS: 29 passed; CHECKS PASS; 1,938 hold cells; clock slew at TT 52.3 ps; power 46.5 mW; 12 threads),27.2,0.0,7.20,0,0,26345
toplevel-04,2026-12-25,top-level check of pass 7's committed views against flat timing on signoff-07's SPEF (TOPLEVEL PASS),,,,,,
signoff-09,2026-12-26,signoff run --release on pass 7 at 1cc4188 (SIGNOFF PASS: 30 passed; record compared; project checks not repeated; 12 threads),27.2,0.0,7.20,0,0,26345
probe-01,2026-12-26,directed APB and factor-order probes outside the repository on d42c116 and 33bdf35 (MEM_ADDR refusal at the compute reset edges fixed by 33bdf35),,,,,,
synth-09,2026-12-26,synthesis of pass 8: release 1.2 build of fb8ba71 from scratch (12 threads; OpenROAD 26Q2 and Yosys 0.69),,,,,,23157
place-08,2026-12-26,placement of pass 8 (release 1.0 die and pins; 12 threads),-52.9,-3828.2,0.0,,,25944
cts-12,2026-12-26,clock stage of pass 8 (64 leaf buffers to BUFx12; 965 hold cells inserted),-9.4,-105.0,0.0,,,26380
route-08,2026-12-26,detailed route of pass 8 (no global-route overflow; setup +1.3 ps and hold +1.0 ps on global-route parasitics; 12 threads),0.0,0.0,0.0,0,0,26417
eco-06,2026-12-26,ECO of pass 8 on its extraction (+11.2 ps setup and 0.0 ps hold before; 3 leaves split and extracted; 59 hold cells; two full reroutes),0.0,0.0,0.0,,0,
final-08,2026-12-26,fill and extraction of pass 8 after the ECO (setup +10.48 ps at SS and hold +5.95 ps at FF alone; trim swapped no cell),0.0,0.0,0.0,0,0,26424
signoff-10,2026-12-26,signoff run --record on pass 8 at ef18450 (SIGNOFF PASS: 29 passed; CHECKS PASS; 2,002 hold cells; clock slew at TT 55.2 ps; power 46.6 mW; 12 threads),10.5,0.0,5.95,0,0,26424
toplevel-05,2026-12-26,top-level check of pass 8's first views on signoff-10's SPEF (TOPLEVEL FAIL: 7 pclk input hold arcs at FF 2.02 to 2.15 ps optimistic; fixed by cf0e0d6),,,,,,
toplevel-06,2026-12-26,top-level check of pass 8's views rebuilt with cf0e0d6 on signoff-11's SPEF (TOPLEVEL PASS: 19 judged interface checks),,,,,,
signoff-11,2026-12-26,signoff run --record on pass 8 at cf0e0d6 with the rebuilt FF view (SIGNOFF PASS: 29 passed; figures equal to signoff-10; 12 threads),10.5,0.0,5.95,0,0,26424
probe-02,2026-12-26,directed APB sweeps of MEM_ADDR writes and pending reads across compute and APB resets outside the repository on ea8324c and e4e5af7 (21728 points; no violation at e4e5af7; refusal after a compute reset ends up to 4.996 ns),,,,,,
synth-10,2026-12-27,synthesis of pass 9: release 1.3 build of e4e5af7 from scratch (12 threads),,,,,,23124
place-09,2026-12-27,placement of pass 9 (release 1.0 die and pins; 12 threads),-43.3,-2667.6,0.0,,,25879
cts-13,2026-12-27,clock stage of pass 9 (79 leaf buffers to BUFx12; 60 hold cells inserted),-19.1,-313.6,-5.6,,,26285
route-09,2026-12-27,detailed route of pass 9 (no global-route overflow; setup -0.8 ps and hold +4.2 ps on global-route parasitics; 0 violations; 12 threads),-0.8,-1.8,0.0,0,0,26321
eco-07,2026-12-27,ECO of pass 9 on its extraction (+19.1 ps setup and 0.0 ps hold before; 2 leaves split and extracted; 83 hold cells and 1 buffer; two full reroutes),0.0,0.0,0.0,,0,26331
final-09,2026-12-27,fill and extraction of pass 9 after the ECO (setup -0.43 ps with both corners and +1.22 ps at SS alone; hold +5.04 ps at FF; trim swapped no cell),0.0,0.0,0.0,0,0,26331
signoff-12,2026-12-27,signoff run --record on pass 9 at ea75f5a (SIGNOFF PASS: 29 passed; CHECKS PASS; 1866 hold cells; clock slew at TT 58.0 ps; power 46.5 mW; 12 threads),1.2,0.0,5.04,0,0,26331
toplevel-07,2026-12-27,top-level check of pass 9's committed views on signoff-12's SPEF (TOPLEVEL PASS: 19 judged interface checks),,,,,,
synth-11,2026-12-27,synthesis of pass 10: build of the layout rule fixes at 010cc58 from scratch (12 threads; RTL of e4e5af7),,,,,,23124
place-10,2026-12-27,placement of pass 10 (clk and pclk pins 0.024 um wide; core M5 straps at 0.308 um; 12 threads; equal to place-09),-43.3,-2667.6,0.0,,,25879
cts-14,2026-12-27,clock stage of pass 10 (79 leaf buffers to BUFx12; 60 hold cells; equal to cts-13),-19.1,-313.6,-5.6,,,26285
route-10,2026-12-27,detailed route of pass 10 (no global-route overflow; setup -0.94 ps and hold +4.20 ps on global-route parasitics; 0 violations; own metal rules deck 0 markers over the whole die; extraction +15.54 ps setup and -2.43 ps hold),-0.9,-2.6,0.0,0,0,26322
signoff-13,2026-12-27,signoff run --only drc --seed 2 on route-10's GDS and database (drc passed: own metal deck 12 rules and no marker; kit deck 0 judged markers on 110 of 546 windows; SIGNOFF PARTIAL),,,,,0,
eco-08,2026-12-27,ECO of pass 10 on its extraction (+15.54 ps setup and -2.43 ps hold before; 1 leaf split and extracted; 85 hold cells; two full reroutes; 12 threads),0.0,0.0,0.0,,0,26331
final-10,2026-12-27,fill and extraction of pass 10 after the ECO (setup +4.68 ps with both corners and +5.25 ps at SS alone; hold +6.25 ps at FF; trim swapped no cell; own metal rules deck 0 markers on final.gds over the whole die),0.0,0.0,0.0,0,0,26331
signoff-14,2026-12-27,signoff run --only drc --seed 2 on final-10's GDS and database (drc passed: own metal deck 12 rules and no marker; kit deck 0 judged markers on 110 of 546 windows; SIGNOFF PARTIAL),,,,,0,
signoff-15,2026-12-27,signoff run --record on pass 10 at d6616d8 (SIGNOFF PASS: 29 passed; own metal deck no marker over the whole die; 1866 hold cells; clock slew at TT 53.2 ps; power 46.6 mW; 12 threads),5.2,0.0,6.25,0,0,26331
toplevel-08,2026-12-27,top-level check of pass 10's committed views on signoff-15's SPEF (TOPLEVEL PASS: 19 judged interface checks),,,,,,
signoff-16,2026-12-28,signoff run --release on pass 10 at 82fb227 with the own deck of M2 to M7 (SIGNOFF PASS: 30 passed; record compared; project checks not repeated; 12 threads),5.2,0.0,6.25,0,0,26331
probe-03,2026-12-27,own metal rules deck with M1.S.2 to M1.S.5 over the whole die of final-10's GDS (40580 M1 markers: S.2 21238; S.4 13226; S.5 6116; 0 on M2 to M7; the kit's 636 cells alone 0),,,,,40580,
signoff-17,2026-12-27,signoff run --only drc on final-10 at ee780c6 with the M1 rules in the own deck (SIGNOFF FAIL: own/metal M1.S.2 21238; M1.S.4 13226; M1.S.5 6116; other rules and the kit deck's windows pass; 8 threads),,,,,40580,
probe-04,2026-12-28,route stage of pass 10 again with two end-of-line spacing rules on M1 (not committed; M1 markers 40633 -> 10260; 0 router violations; extraction setup +25.75 ps and hold -3.61 ps; 12 threads),-0.9,-2.6,0.0,0,0,26322
