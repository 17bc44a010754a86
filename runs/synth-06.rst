synth-06: SRAM clock gates and the unread diagonal Q halves
==========================================================

The power report of signoff-04 charges the fakeram Liberty 1.345 pJ on
every edge of each macro clock pin whatever ``ce_in`` does, 16.6 mW of the
72.1 mW, although the workload enables the banks in 1.75% (covariance),
11 to 12% (estimate) and 9.4% (factor) of the cycles. Commit 4c12a91 puts
an ``mi_clock_gate`` in each SRAM wrapper, enabled by the bank's ``ce`` with
``scan_en`` as the test enable. In the synthesized netlist every ``ce``
leaves its flop through the inverter on QN and drives the gate and the
macro's ``ce_in`` with nothing else in between::

   ICGx1_ASAP7_75t_L \u_cov_ram0.u_clock_gate.u_icg  (
     .CLK(clk),
     .ENA(\u_average.cov0_ce ),
     .GCLK(\u_cov_ram0.macro_clk ),

The same holds for ``u_est_buffer.ram0_ce``, ``ram1_ce``, ``cov1_ce`` and
both factor enables.

The accumulator kept a 32-bit Q half for each diagonal entry of each
carrier set, which ``mi_average`` never reads and whose products are zero.
Commit ebe85f9 stores only the I half of a diagonal entry, and commit
23838ff does the same for the diagonal entries of the factor matrix
register in ``mi_average``. ``make dead-registers`` lists no register on any
of the four netlists below, because each of these registers still reached a
port through a select. The verification plan (Unread registers) gives the
reasons for each group.

These figures come from the three commits applied to the release 1.0 RTL
on their own, before they were joined with the clock-gated enable
registers of synth-05 (the third was merged by hand into the gated factor
matrix register). Every synthesis ran with ``make synth NUM_THREADS=4`` and took 225 to 260 s
and 1.5 GB. The first column below is commit 3aee9e0, the release 1.0 RTL,
which gives the figures of synth-04 again, and the report of the last one
reads::

   139565 2.31E+04 cells
   21989 6.43E+03   DFFHQNx1_ASAP7_75t_L
      51   13.384   ICGx1_ASAP7_75t_L
   Chip area for module '\minicoy_ice': 23107.876700

=======================================  =========  =========  =========  =========
Figure                                   3aee9e0    4c12a91    ebe85f9    23838ff
=======================================  =========  =========  =========  =========
cells                                    145,342    145,530    139,858    139,565
cells without buffers, ties and macros   133,375    133,536    128,410    128,263
flops                                    22,549     22,549     22,037     21,989
clock gates                              45         51         51         51
Liberty area with macros (um2)           23,740.5   23,756.7   23,141.0   23,107.9
registers listed by dead-registers       0          0          0          0
=======================================  =========  =========  =========  =========

The 182 other cells that came with the six gates are ABC's own variation
on a changed netlist, not logic of the gates. Against release 1.0 the
three commits remove 560 flops, 5,777 cells and 632.6 um2.

``signoff run signoff/minicoy_ice.toml --only
lock,design,bench,mutants,coverage -j 4`` passed after each RTL commit:

=================  ===================  ===================  ===================
Check              4c12a91              ebe85f9              23838ff
=================  ===================  ===================  ===================
bench              12 of 12             12 of 12             12 of 12
mutants, all       28 of 30             29 of 30             29 of 30
mutants, control   19 of 20             19 of 20             19 of 20
survivors          2, 22, 91            2, 91                2, 91
lines              99.58%               99.58%               99.58%
branches           98.75%               98.75%               98.74%
=================  ===================  ===================  ===================

The bench figures were those of release 1.0 in every run
(``whiten_cycles_per_prb`` 10.00, ``whiten_port_cycles_per_prb`` 20.52,
``operand_loop_cycles`` 10, ``covariance_cycles_per_tone`` 2.51, no tone
dropped). Mutant 22 no longer survives because its register is gone, and
the draw puts it on another line of ``mi_accum`` that the bench catches.
No survivor is new.

Not run: the flow after synthesis, so neither the power saving nor the
timing of the new gate enables is measured, and sign-off's gatesim, rtl
and equivalence checks. Read but not run, the clock stage will stop in
``attach_macro_clocks`` of ``flow/minicoy_ice/clock.tcl``. It takes the
macro clock pin off the gated net and then finds no register tree under
that net, so its mean leaf arrival divides by a count of zero. The clock
stage has to hang the gate's clock pin, not the macro pin, on the early
net, and the gate's enable then has its setup check about 140 ps before the
registers' clock edge.
