gpl-03: synthesis buffers removed at the floorplan
==================================================

The netlist of synth-02 was placed again with ABC's 12,450 buffers removed
at the floorplan, so that the electrical repair after global placement
builds buffer trees on placed cells. Global placement took 172 s, and the
floorplan check and the early sign-off passed as in gpl-02. After
electrical repair the timing repair started from::

   WNS -670.260   StTNS -209481.3   EnTNS -1327192.5   Viol 5322
   worst u_accum.g_set[1].g_entry[9].value[63]

=====================================  ==========  ==========
Figure after electrical repair         gpl-02      gpl-03
=====================================  ==========  ==========
worst setup slack, ps                  -888.7      -670.3
violating endpoints                    3,762       5,322
worst endpoint                         lane        accumulator
                                       operand     entry
=====================================  ==========  ==========

The buffer chains on the lane operand selects are gone, and the worst
paths now end in the covariance accumulator entries. The repair of timing
in that run was stopped after 45 minutes without a result. The gpl-03
database was then repaired electrically once more in a session of its own
(four threads, 12.7 minutes, 1.3 GB) and its worst path read. It is not
wire or fanout but the add itself, a ripple chain of 26 majority gates::

   lane_product[224]$_DFF_P_/QN     130.1
   _229485_/Y (MAJx2_ASAP7_75t_L)   255.6
   ... 24 more MAJx2, AO21 and OAI21 of the carry chain ...
   _229585_/Y (AO21x1_ASAP7_75t_L) 1378.7
   _270075_/Y (AND3x1_ASAP7_75t_L) 1563.7   entry select, fanout 20
   u_accum.g_set[1].g_entry[9].value[63]$_DFFE_PP_/D   1622.9   slack -670.3

Yosys hands ABC a Brent-Kung carry tree, but ABC maps the whole flat
block against the required time of its slowest path, 804 ps in its own
unloaded-gate delays, and its area recovery is free to turn any shorter
path into a ripple. Mapped alone, the accumulator's worst path is 469 ps in
ABC's delays. The same session also showed the earlier decode of the entry
hits in the A stage (four levels of fanout 64 to 116 ahead of the entry
multiplexer) on the unrepaired placement. The first fix went into the RTL,
which now registers the hits in the R stage, and the second into synthesis
(synth-03).

Of the 3,000 worst endpoints after electrical repair, 1,663 were
accumulator entries, 400 in the sequencer, 346 in the close pipeline
(mi_average), 224 in the ingest and 177 in the lanes.
