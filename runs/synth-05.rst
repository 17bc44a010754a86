synth-05: clock gates on the enable registers
=============================================

This is ``make synth`` of the five gating commits (the last is a24cd58) on
release 1.0's RTL alone, before they joined the SRAM clock gates, three
threads, 169 s and 1.4 GB.
It was a candidate for release 1.1. Judged at the clock stage (cts-08),
it cost 2,059 more hold cells and left a hold miss, so release 1.1 does
not take it.

Cause
-----

The power report of signoff-04 gives 72.1 mW on the workload at SS, of
which the registers take 17.1 mW and the clock tree 17.0 mW. Per
instance, an ungated flop costs about 0.95 uW and a flop behind one of
the 45 clock gates 0.03 to 0.12 uW. Of the 22,549 flops of synth-04,
10,536 were enable flops built as a hold multiplexer in front of a plain
flop, and 2,420 more had a synchronous clear or set besides the enable.
The largest groups were the slot columns of ``mi_whiten_out`` (1,152
flops), the working slots of ``mi_factor_regs`` (inverse 768, lower 768,
diagonal 256), the average buffer of ``mi_average`` (640) and the
estimate operand registers of ``mi_crossbar`` (512 and 384).

Fix
---

Every register group that loads on one condition, from about eight bits
up, now has its own ``mi_clock_gate`` on that condition, with ``scan_en``
as the test enable. Five commits, one a unit, add 129 gates:

==================  =====  ======  ==============================================
Unit                Gates  Flops   Registers
==================  =====  ======  ==============================================
``mi_whiten_out``   13     1,470   slot rows (one gate a row and slot), staged row
``mi_factor_regs``  72     2,432   working slot values, whitening set words, bank
                                   read registers
``mi_average``      37     1,392   average and scaling buffer entries, factor
                                   output entries, old-average and debug reads
``mi_crossbar``     4      896     ``est_next`` words, ``est_current``
``mi_est_buffer``   3      384     port record, bank masks (clear folded into
                                   the enable)
==================  =====  ======  ==============================================

The port registers of the ``fft_``, ``est_`` and ``wht_`` links stay on
the free clock. Synthesis maps the rest as before::

   132349 2.26E+04 cells
    22549 6.58E+03   DFFHQNx1_ASAP7_75t_L
      174   45.665   ICGx1_ASAP7_75t_L
   Chip area for module '\minicoy_ice': 22567.104500

=======================================  ========  ========
Figure                                   synth-04  synth-05
=======================================  ========  ========
cells                                    145,342   132,349
cells without buffers and ties           133,375   122,205
flops                                    22,549    22,549
clock gates                              45        174
Liberty area with macros (um2)           23,740.5  22,567.1
=======================================  ========  ========

The synth-04 column was rebuilt at commit 3aee9e0 with the same command
and gave the same figures. The gated groups hold 6,574 flops (the factor
output keeps 304 of its 320 bits, as before).

Checks
------

On the same RTL, ``signoff run --only lock,design,bench,mutants,coverage``
passed: 12 of 12 bench runs with the figures of signoff-04 (10.00 cycles a
PRB, 20.52 while tones arrive, 2.51 cycles a tone, operand loop 10, no
tone dropped), 28 of 30 mutants and 19 of 20 in control logic, with the
survivors 2, 22 and 91 that the Mutants section of Verification explains, and 99.6% of lines and 98.7% of
branches. The four-state check (``make -f scripts/checks.mk
check-four-state``) passed.

Not run: gate-level simulation, equivalence and the RTL check, crossings,
and every stage from the floorplan on. Setup of the gate enables, hold
between gated and free registers, the hold buffer count and the power
figure are judged at the clock stage.
