signoff-07: first sign-off of pass 7, with pass 6's pending rows
================================================================

``make signoff SIGNOFF_ARGS=--record`` built pass 7 from scratch in a
clean clone of commit 70c46a5 beside the locked limits (route-07). Its
hand-off views differed from the committed ones (pass 6's), which
sign-off's rebuilt check would have failed, so the make was stopped as
its sign-off run began. The views of pass 7 were committed (bcfcb32), the
clone was moved to that commit, which changes no stage input, and the
same make ran again: every stage was up to date, and the sign-off run
started at once. It took about 55 minutes, the routing check most of it::

   PASS  rebuilt      3 of 3 items passed, 0 s
   FAIL  clocks       16 of 17 items passed, 2911 s
           fail pending/*: nothing fails under the pending row minicoy_ice:clocks: remove the row
   PASS  routing      6 of 6 items passed, 3284 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row minicoy_ice:record: remove the row
           note: 21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL minicoy_ice (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, levels, faults

Every check passed on the design. The two failures are the rows that
``signoff/pending`` still held for pass 6's clock slew and record, under
which nothing failed any more: the clock slew at TT is 52.3 ps against
the 60 ps limit, at ``u_accum.acc_data[52]``, with no pin over. Sign-off
wants such rows removed. Commit 03b2f2c empties the file, and signoff-08
is the run of the release record.

The make was stopped after the sign-off run, before its own checks, so
that the record run could use the clone's build folder. Its sign-off
folder was kept, and the project's checks, the hold-cell count, the
excerpts and the top-level check of signoff-08 read the SS and FF
parasitics of this run (signoff-08 says why they are the same).

The figures of this run are those of signoff-08, which judged the same
database.
