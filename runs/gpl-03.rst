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
paths now end in the covariance accumulators: each of the 40 entries of
the four carrier sets has its own adder fed from a lane, so every lane
product fans out across the whole accumulator array before its add. A
register on the lane sums at the accumulator array would take the wire off
the add cycle without touching the operand loop, which the whitening row
accumulators close. The timing repair of this run was still running when
this record was written, so no repaired database of gpl-03 is recorded.
