signoff-01: the whole sign-off run of the second full pass
==========================================================

``make signoff NUM_THREADS=12`` ran in a clean clone of commit df98a8a,
reusing that clone's synthesis, floorplan, grid and placement from its
first start at e29c5b2 (same inputs, cts-02 and route-02). After the GDS
and the hand-off views it ran ``signoff run signoff/minicoy_ice.toml -j
12``, which took 2,634 s, and then the project's own checks (``make
checks``). The locked limits were not beside the clone, so the lock check
had nothing to compare there (N/A). The verdict line was::

   SIGNOFF FAIL minicoy_ice (not signed off): 18 passed; failed: equiv, drc, lvs, clocks;
   open: rtl, structure, routing, slack, electrical, record;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

The four failures are pending rows that no longer fail (``nothing fails
under the pending row``): equivalence with the synthesized netlist, DRC,
LVS and the clock checks all pass on this layout, and their rows are
removed. The route-01 DRC, LVS and routing-rule failures came from
writing the final database after extraction. With the layout written
first, the deck finds no violation in its 110 windows beyond the 48,036
markers in the 15 rules that stock blocks break too, and the GDS carries
every wire of the database.

What is still open
------------------

Setup at SS misses by 56.8 ps on 94 of 44,857 endpoints in func. The
worst path starts at an unnamed register (``_221275_``) and runs through a
repair tree of ten buffers and an inverter, each driving 5 to 41 loads,
into a lane operand register::

   0.3776 ^ _221275_/CLK (SDFHx4_ASAP7_75t_SL)
   0.4504 v load_slew7565/Y (BUFx16f_ASAP7_75t_SL)   28 loads
   ...
   0.9894 ^ wire6898/Y (BUFx24_ASAP7_75t_SL)          41 loads
   1.3623 v g_lane[0].u_lane.a_i[6]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
   -0.0568   slack (VIOLATED)

Hold passes in both modes at every corner (2.35 ps at FF). Shift mode has
200 ps of setup slack at SS.

The electrical check finds 788 pins over the 320 ps slew limit at SS and
44 at TT and FF. The worst are the 34 gates that share the tie cell
behind ``apb_pready`` (510.7 ps), and most of the rest end between 320 and
400 ps once extracted, which the flow's repair, on its own parasitic
estimates, did not fix. Commit 959ccdf gives every tie load its own cell and repairs with
20% margins. It has not been through a pass yet.

The routing check finds 2 M5 spacing violations, between ``clk`` and
``rst_n`` and between ``pclk`` and ``presetn`` on neighbouring pin tracks at
the south edge, which the router also left, and 6 rect-only markers on
``clk`` at its pin, where the trunk rule's double width meets the pin.

The RTL check could not match 4,931 of 22,261 registers and 64 of 578
macro inputs to the RTL. It finds no partner for 528 RTL registers and 73
netlist registers (unnamed flops such as ``_221264_``), and the lanes'
kept carry-select registers lead the list. The final netlist is
equivalent to the synthesized one, so the gap lies between the RTL and
synthesis. Its cause has not been read yet.

The structure check failed only on ``test_mode``, an input that no logic
reads because the clock gates take their test enable from ``scan_en``.
Commit 959ccdf lists it under ``[[allow]]``, and ``signoff run --only
structure`` on this pass's netlist then passed. The record check fails
because ``runs/signoff.csv`` has not been written; this run was not made
with ``--record``.

Project checks
--------------

``make checks`` then passed all three scripts on the final netlist and
database (``CHECKS PASS``). ``make signoff`` still exits with an error,
because the sign-off verdict is not a pass::

   FOUR STATE PASS
   chain 0 clk    3057 stages inverted  3633 of  3633 bits match  pass
   chain 7 pclk    728 stages true      5962 of  5962 bits match  pass
   SCAN SHIFT PASS
   start_utilization            47.76% = (17956.7 + 5617.9 um2) / 49362.0 um2   pass
   outline_aspect               1.2447 = 252.720 / 203.040 um                   pass
   slvt_share                   1.63% = 2745 of 168102 cells                    pass
   clock_slew clk func SS       31677 pins, worst 101.5 ps at clkbuf_leaf_9_clk/A   info
   clock_slew_limit             N/A: no set_max_transition -clock_path in constraints/minicoy_ice_func.sdc constraints/minicoy_ice_shift.sdc
   TARGETS PASS

Skew at the port registers is 9.7 to 38.6 ps at SS (the estimate outputs
are the widest), and their mean clock arrival is 383 to 386 ps on ``clk``
and 218 ps on ``pclk``.

Figures
-------

=============================  ==========================================
Figure                         signoff-01
=============================  ==========================================
Setup slack, func, SS          -56.8 ps (94 endpoints)
Setup slack, func, TT and FF   +92.4 ps, +125.2 ps
Hold slack, FF                 +2.35 ps
Clock arrival and skew, clk    360.6 ps at SS, 97.7 ps of skew
Skew at the port registers     20.3 ps
Worst clock slew               49.3 ps
Power on the workload, SS      71.7 mW (clock 16.7, macros 27.7)
Static IR drop                 0.56% (3.5 mV)
DRC, judged rules              0 violations
Placed cells                   168,102 (131,407 logic cells)
Utilization, final             58.2%
Mutants                        28 of 30, 19 of 20 in control logic
Coverage                       99.6% of lines, 98.7% of branches
=============================  ==========================================
