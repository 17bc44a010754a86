signoff-05: release run of 1.0
==============================

``make signoff NUM_THREADS=12 SIGNOFF_ARGS=--release`` ran in a clean
clone of commit 6d95ffa beside the locked limits. That commit adds
signoff-04's recorded figures (runs/signoff.csv) to e88cb41, so every flow
stage and the hand-off views were reused from pass 5 by their content
stamps. With ``--release`` an open item fails, and the record check
compares the run's figures with the committed ones::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 811 s
   PASS  slack        36 of 36 items passed, 814 s
   PASS  routing      6 of 6 items passed, 1823 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS minicoy_ice: 30 passed; not applicable: frozen, antenna, levels, faults

report.json gives ``"release": true``. Its figures equal signoff-04's
(setup +14.568 ps at SS, hold +4.652 ps at FF, 72.13 mW, IR drop 0.60%,
0 router violations), and the committed LEF and SS and FF Liberty equal
the rebuilt ones. ``make checks`` then gave CHECKS PASS: four-state, 8 of 8 scan chains
and the targets.

Not applicable, as in signoff-04: the frozen table (this is no ECO of a
frozen design), antennas (the kit has no antenna rules), lower levels
(the block has none) and faults (no entry).
