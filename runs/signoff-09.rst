signoff-09: release run of release 1.1
======================================

``signoff run signoff/minicoy_ice.toml -j 12 --release`` ran in pass 7's
clone, moved to commit 1cc4188, which adds the record of signoff-08
(``runs/signoff.csv``) and documents only, beside the locked limits. No
stage input changed since pass 7 was built at 70c46a5 (route-07), so
every stage stood as built. The release bars apply, nothing may be open,
and the figures are compared with the record. The run took 3,603 s, the routing
check longest::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  clocks       16 of 16 items passed, 3142 s
   PASS  routing      6 of 6 items passed, 3603 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS minicoy_ice: 30 passed; not applicable: frozen, antenna, levels, faults

The project's checks were not run again: ``make checks``,
``make hold-count excerpts`` and ``make check-toplevel`` had passed on
the same database beside signoff-08 (CHECKS PASS, 1,938 hold cells,
TOPLEVEL PASS). The run was made with ``signoff run`` rather than
``make signoff SIGNOFF_ARGS=--release`` for that reason and for the
session's time; the make would have run the same sign-off command first.
