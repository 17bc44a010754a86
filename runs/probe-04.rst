probe-04: end-of-line rules on M1 at the route stage
====================================================

A clean clone of commit 11769d7 with the change below to
``flow/route.tcl``, not committed, ran ``make route NUM_THREADS=12`` from
copies of pass 10's stages up to ``cts.odb`` (the other stages were up to
date), then ``make extract``. The change gives M1 two end-of-line spacing
rules in the database's technology just before the detailed route: 25 nm
in front of an edge under 36.25 nm, and 31 nm in front of an edge under
24 nm, with no lateral reach::

   diff --git a/flow/route.tcl b/flow/route.tcl
   index ba32812..df1bf6e 100644
   --- a/flow/route.tcl
   +++ b/flow/route.tcl
   @@ -46,6 +46,19 @@ estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    
   +# The technology LEF gives M1 no spacing at short edges, so the router set
   +# V1 pads 18 nm from cell shapes (M1.S.2 asks 25 nm from an edge of 36 nm
   +# or less, M1.S.4 31 nm between two edges under 24 nm). End-of-line rules
   +# carry both to the router.
   +set m1_layer [[ord::get_db_tech] findLayer M1]
   +set tech_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
   +foreach {space width} {0.025 0.03625 0.031 0.024} {
   +  set rule [odb::dbTechLayerSpacingEolRule_create $m1_layer]
   +  $rule setEolSpace [expr {round($space * $tech_dbu)}]
   +  $rule setEolWidth [expr {round($width * $tech_dbu)}]
   +  $rule setEolWithin 0
   +  $rule setWithinValid 1
   +}
    detailed_route -output_drc $reports/route_drc.rpt \
      -droute_end_iter 30 -verbose 1
    global_connect

The routed database was written to DEF, streamed with ``flow/stream.py``
and measured with ``make metal-rules``; pass 10's routed GDS (route-10)
was measured the same way with the same deck:

==========================================  ===============  ===============
Figure                                      pass 10, route   with the rules
==========================================  ===============  ===============
M1.S.2 markers, whole die                   21,316           7,869
M1.S.4 markers                              13,226           849
M1.S.5 markers                              6,091            1,542
M1 markers in all                           40,633           10,260
markers of M2 to M7                         0                0
router violations after the last iteration  0                0
route stage time                            4,151 s          3,822 s
setup on global-route parasitics            -0.94 ps         -0.9 ps
extraction: setup / hold                    +15.54 / -2.43   +25.75 / -3.61
==========================================  ===============  ===============

``scripts/marker_cells.py`` on the new routed GDS::

   M1.S.2 7869 standard cells only 1133; via and standard cell 6736
   M1.S.4 849 standard cells only 2; via and standard cell 847
   M1.S.5 1542 via and standard cell 1542
   most frequent standard cell and via pairs: OA21x2 with VIA_VIA12 2157, XOR2x2 with VIA_VIA12 1191, OA21x2 with VIA_VIA23 1110, AND3x1 with VIA_VIA12 1055, AO22x1 with VIA_VIA12 903, OAI22x1 with VIA_VIA12 607, XOR2x2 with VIA_VIA23 599, NOR2x1 with VIA_VIA12 565
   M1.S.2 gaps: 18 nm 7082, 19 nm 12, 23 nm 775
   M1.S.4 gaps: 25 nm 849
   M1.S.5 gaps: 18 nm 10, 20 nm 1532
   marker_cells: 10260 markers of 16 rules read from /var/cache/minicoy/m1/route/die.lyrdb

The rules remove three quarters of the M1 markers, without router
violations or loss of setup on the extraction (hold before the ECO is
1.2 ps worse), and the scan flop
``SDFHx1`` drops out of the most frequent pairs. 7,082 M1.S.2
markers remain at 18 nm, most often a V1 pad on ``OA21x2``, ``XOR2x2`` or
``AND3x1``. Three of them were read from the GDS's shapes (at (126.198,
16.144), (126.198, 121.714) and (142.506, 150.064)): each is a V1 pad,
18 x 22 nm, on the 18 nm horizontal bar at the end of a cell's C-shaped
M1 pin, reaching 11 nm past the bar into the pin's own notch, so that
its 22 nm side faces the pin's inner edge 18 nm away. Pad and pin are one
net, which the end-of-line rules do not cover. A second V1 via whose M1
pad is 22 nm wide and 18 nm tall was tried on a small design routed
outside the repository, and left its M1 markers nearly as they were
(27 with the end-of-line rules alone, 25 with the via): the pads read
there sit on an M2 track 9 nm off the bar's centre, so a pad of either
orientation reaches past the bar. A rule for same-net notches on M1, or
pin access that keeps the pad inside the pin, is what is left to try.

Not run: the ECO, finishing, hand-off views and sign-off with the rules,
so no layout with them is built. The routed database is kept outside the
repository for the next pass.
