route-06: pass 6, the release 1.1 candidate
===========================================

Pass 6 is the first full pass of the release 1.1 RTL: release 1.0's RTL
with the SRAM clock gates and without the unread diagonal Q halves
(synth-06). It ran ``make final`` at the default twelve threads in a clean
clone, from synthesis on, with nothing reused. The clone started at commit
df3325f and was brought forward between stages, each time before the
stages whose inputs changed: to 464e3c8 during synthesis (ECO margins), to
4257b49 during placement (hold repair by class), and to 82da0f0 during
routing (hand-off views only). No stage read a file that changed after it
ran, except as told below.

Stages
------

==========  ========  =======  =================================================
Stage       Time      Memory   Result
==========  ========  =======  =================================================
synth       190 s     1.5 GB   139,565 cells, 21,989 flops, 23,107.9 um2 with
                               the macros
floorplan   16 s      1.0 GB   release 1.0 die and pins, 444 signal pins placed
                               from the list, 47.4% by LEF sizes
placement   1,482 s   1.4 GB   setup WNS -34.0 ps, TNS -1,182 ps at SS
clock tree  439 s     2.6 GB   setup WNS -0.1 ps, 1,880 hold cells
routing     2,166 s   26.3 GB  no global-route overflow, 0 router violations
extract     178 s     3.6 GB   setup +27.17 ps, hold +0.13 ps
ECO         1,701 s   27.7 GB  1 slew buffer, 55 hold cells, full reroute with
                               0 router violations
finish      196 s     4.1 GB   setup +12.69 ps, hold +8.01 ps (both corners in
                               one session), 26,340 um2 with the macros
trim        151 s     2.3 GB   40 cells to SLVT, setup +9.67 to +27.11 ps at SS
                               alone, hold +8.01 ps at FF alone
==========  ========  =======  =================================================

The clock stage placed each SRAM clock gate (ICGx5) 34 to 68 ps ahead of
the earliest register that launches into its macro::

   clock: u_est_ram0.u_macro/clk at 299 ps, earliest launching register at 367 ps
   hold: 21445 endpoints repaired to 5 ps, the rest to 15 ps
   [INFO RSZ-0046] Found 1428 endpoints with hold violations.
   [INFO RSZ-0046] Found 263 endpoints with hold violations.
   [INFO RSZ-0046] Found 7 endpoints with hold violations.

The ECO's full reroute cost 14.5 ps of setup (+27.17 ps on routing's
extraction, +12.69 ps after it), and timed with SS alone, as sign-off
does, the worst path was the ``wht_ready`` input at +9.67 ps. Its largest
delay was a hold cell of the ECO (``hold11584``, HB4xp67, 135.7 ps at 123
ps of slew) that serves the port's short paths and sits on its long one
too. The trim stage (flow/trim.tcl) swapped the LVT cells of the worst
paths, that hold cell among them, to their SLVT twins, which have the same
footprint and pins, so no wire moved::

   trim round 1: 40 cells to SLVT, setup 9.67 to 27.11 ps
   trim: hold 8.01 ps at FF, 40 swaps kept

What went wrong
---------------

After finishing, ``make handoff`` ran with the Makefile of 82da0f0, whose
content stamps for the clock, routing and ECO stages also list
``flow/hold_classes.tcl``. The stamps of the running ``make final`` had
been written with the older list, so the clock stage ran again. It read a
scan chain file that its first run had already reordered and overwritten,
ordered it again, and inserted 1,898 hold cells instead of 1,880. Routing
had started again when the run was stopped. The clock stage's database on
disk is therefore that second run's and does not match the routed one,
and the chain file no longer described the final database.

Commit b689306 fixes the cause: the clock stage now writes its order to
``scan_chains_ordered.txt`` and leaves global placement's file as it is.
For this pass the ordered chain file was traced again from the final
database, from each ``scan_in`` port through the scan inputs, with a
one-off script (8 chains, 3,035 flops each on ``clk`` and 744 on ``pclk``,
the same members as before). The trim stage then ran by hand with the two
commands that the finishing recipe now holds, and streaming, the hand-off
views and sign-off ran with ``make -o build/minicoy_ice/final.odb``, which
keeps make from building the final database again.

Pass 6 is therefore not a release build. Release 1.1 must be built from
scratch in one clean checkout of a single commit, as the README says.
