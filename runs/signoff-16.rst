signoff-16: release run on pass 10
==================================

``signoff run signoff/minicoy_ice.toml -j 12 --release`` ran in pass 10's
clone at commit 82fb227, which commits signoff-15's record, on the same
build as signoff-15 (final-10 and its views), beside the locked limits.
Its own metal rules deck was that of signoff-15, with the rules of M2 to
M7 and none of M1. It took 5,261 s (1 h 28 min) and 13.6 GB::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          4 of 4 items passed, 1152 s
   PASS  slack        36 of 36 items passed, 2260 s
   PASS  clocks       16 of 16 items passed, 4486 s
   PASS  routing      6 of 6 items passed, 5233 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS minicoy_ice: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal signoff-15's (setup +5.25 ps at SS, hold +6.25 ps at
FF, power 46.554 mW, cell area 20,550 um2), and the record check found
all 23 recorded figures matched. The project's checks were not repeated.
With the M1 rules that the own deck has since, the drc check fails on
the same GDS (signoff-17).
