probe-03: M1 short-edge rules on release 1.4's GDS
==================================================

The own metal rules deck (``rules/metal.drc``) with the four short-edge
rules of M1 added (commit ee780c6) ran over the whole die of final-10's
``final.gds``, the GDS of release 1.4, with ``make metal-rules
METAL_RULES_GDS=...`` (211 s, 2.2 GB)::

   M1.S.2 21238 at (126.162, 147.454); (126.162, 148.984); (188.064, 126.160) ...
   M1.S.3 0
   M1.S.4 13226 at (125.942, 9.754); (125.946, 20.014); (125.942, 89.595) ...
   M1.S.5 6116 at (229.104, 174.879); (219.492, 175.016); (222.192, 175.419) ...
   metal_rules: 40580 markers in 16 rules: FAIL

The twelve rules of M2 to M7 gave 0 markers, as in route-10 and
signoff-15.

``scripts/marker_cells.py`` on the GDS and that report counts the
markers by the instances of the top cell that they touch::

   M1.S.2 21238 standard cells only 965; via and standard cell 20273
   M1.S.4 13226 standard cells only 3; via and standard cell 13223
   M1.S.5 6116 via and standard cell 6116
   most frequent standard cell and via pairs: SDFHx1 with VIA_VIA12 15983, SDFHx1 with VIA_VIA23 12160, AO21x1 with VIA_VIA12 8518, AND3x1 with VIA_VIA12 3377, SDFHx1 with VIA_VIA34 2484, AO21x1 with VIA_VIA23 2200, OA21x2 with VIA_VIA12 2157, XOR2x2 with VIA_VIA12 1909
   M1.S.2 gaps: 18 nm 20309, 19 nm 10, 22 nm 6, 23 nm 616, 24 nm 297
   M1.S.4 gaps: 19 nm 219, 22 nm 11896, 25 nm 846, 29 nm 265
   M1.S.5 gaps: 18 nm 8, 20 nm 1497, 25 nm 4391, 27 nm 1, 30 nm 219

A marker touches several instances where their boxes meet, so a pair is
counted once for each marker that touches both. ``VIA_VIA12`` is the
technology LEF's V1 via, whose M1 pad is 18 x 22 nm. The LEF gives M1 a
spacing of 18 nm, a tip-to-tip keep-out and a corner spacing, and no
spacing at short edges.

``make metal-rules-library`` placed the 636 cells of the kit's R, L and
SL libraries once each on a sheet, 2 um apart, and the deck marked
nothing there (16 rules, 0 markers; the sheet holds 6,594 M1 shapes). The
kit's cells alone break none of the rules; the markers come where the
block's vias, rails and neighbouring cells meet them.

Read from the GDS's shapes around one marker: the M1.S.2 marker at
(126.162, 148.984) is the 22 nm right edge of a ``VIA_VIA12`` M1 pad
centred at (126.153, 148.995), facing the left edge of an M1 shape of an
``AO32x1_ASAP7_75t_L`` at x = 126.180, 18 nm away.

Not run: the deck on release 1.3's GDS or on any earlier release, whose
builds are not on this machine. No flow change for these rules has been
tried.
