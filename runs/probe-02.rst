probe-02: MEM_ADDR writes and memory reads across a compute reset
==================================================================

Commit e4e5af7 changed the pclk end of the memory read in ``mi_cdc``. A
compute reset now keeps a pending read (``mem_busy``, ``mem_hold``) and only
holds ``mem_request`` low while ``STATUS`` bit 1 is set, and the ``clk`` end
serves the read once the reset has ended. An APB reset still cancels it.
Before the next layout run we swept the edges of a compute reset against a
``MEM_ADDR`` write and against a pending read, on the RTL of e4e5af7 and of
ea8324c. The sweeps ran as an extra run of the Verilator bench in a clone
outside the repository, at two threads. They are not part of the project's
tests, since the registers run of the locked testbench holds the check of
this fault.

Every point first reads word 1 of covariance bank 0, so that ``MEM_DATA``
holds a word that differs from word 0, and then writes ``MEM_ADDR`` = 0
with a reset pin moved by a set offset. Offsets count from the ``pclk`` edge
that samples the setup phase, where the access phase begins. Each sweep ran
with that edge at eight phases to ``clk`` (0.06 to 0.95 ns after a ``clk``
edge) and with two ``pclk`` start offsets (1.81 and 3.66 ns, seeds 1 and 4).
A write that completes without error must end with word 0 in ``MEM_DATA``,
and a refused write must leave ``MEM_ADDR`` and ``MEM_DATA`` as they were.

Start of a compute reset
------------------------

``rst_n`` fell from 8 ns before to 12 ns after the access phase, in 0.1 ns
steps. The write is refused only when the compute domain entered reset more
than one ``pclk`` period before the access phase, because ``STATUS`` bit 1
follows the domain's own reset by two ``pclk`` edges. So a write is still
accepted when the domain entered reset up to 5 ns before its access phase
or during it, and it lands up to 10 ns after the domain entered reset. At
ea8324c the next ``pclk`` edge cleared ``mem_busy`` and the read was lost::

   PROBE A at=11719.310 phase=0.081 off=-4.000 entry=-2.116 design_entry=-2.116 cir_rise=5.000 err=0 accept=5.000 drop=10.000 capture=-999.000 captures=0 addr=0 data=other fell=1 VIOLATION

At e4e5af7 the same point keeps the read through the reset and takes word 0
60 ns after the access phase::

   PROBE A at=11719.310 phase=0.081 off=-4.000 entry=-2.116 design_entry=-2.116 cir_rise=5.000 err=0 accept=5.000 drop=-999.000 capture=60.000 captures=1 addr=0 data=w0 fell=1 ok

A read pending when the reset starts
------------------------------------

Here the write of word 0 completed first, and ``rst_n`` fell 0 to 40 ns
after its access phase, held for 30 ns. That puts the reset into every step
of the four-phase handshake, including the cycles after the ``clk`` end has
served the word and before the pclk end has taken it. We also ran pulses of
1 to 10 ns, which are below the 20 ns minimum. At e4e5af7 every read ended
with word 0 and exactly one capture, and none hung. Where the pclk end had
already seen the acknowledge, it took the word during the reset from
``mem_word``, which holds until the next ``mem_done``. Otherwise the request
was dropped while ``STATUS`` bit 1 was set and served 30 to 39 ns after the
domain left reset::

   PROBE C at=11954.310 phase=0.097 off=10.250 width=30.000 entry=12.110 design_entry=12.110 design_left=41.611 cir_rise=20.000 state=111100 err=0 drop=-999.000 capture=80.000 captures=1 addr=0 data=w0 fell=1 ok

Pulses of up to 4 ns often reset the ``clk`` domain for a cycle or two
without ``STATUS`` bit 1 ever rising. The ``clk`` end then sent the read
again, and it returned word 0.

End of a compute reset
----------------------

``rst_n`` was released so that the compute domain left reset from 15 ns
before to 4 ns after the access phase. The write is refused when the domain
left reset less than one ``pclk`` period before the access phase, and
accepted from 5.006 ns on. The largest refused offset was 4.996 ns, just
under one ``pclk`` cycle::

   PROBE B at=321436.160 phase=0.927 rise=-6.600 left=-4.996 design_left=-4.996 cir_fall=5.000 err=1 accept=-999.000 drop=-999.000 capture=-999.000 captures=0 addr=1 data=other fell=1 ok

Every accepted write returned word 0, and every refused one changed
nothing. Both commits behave the same here.

APB reset with a read pending
-----------------------------

``presetn`` fell 0 to 40 ns after the access phase of a read and was held
for 25 ns. The read is cancelled at both commits, ``MEM_STATUS`` and
``MEM_ADDR`` read 0 afterwards, and ``MEM_DATA`` reads 0 because the APB
reset clears it. A ``MEM_ADDR`` write whose access phase falls in the first,
second or third ``pclk`` cycle after the APB reset completed without error
and returned word 0, so no stale acknowledge reached it. One cycle earlier
it was refused and changed nothing.

Results
-------

Points are those of seed 1 at e4e5af7. Seed 4 gave the same outcomes, with counts that
differ by at most four points a row.

=======================================  ======  ====================  ====================
Case                                     Points  ea8324c               e4e5af7
=======================================  ======  ====================  ====================
Reset entered more than 5 ns before the  118     refused, unchanged    refused, unchanged
access phase
Write accepted with the compute domain   799     read lost,            word 0 after the
in reset                                         older word kept       reset
Write landed, reset up to 9 ns later     691     read cancelled        word 0 after the
                                                                       reset
Read pending, 30 ns reset                1,288   624 reads lost        word 0 in every one
Read pending, 1 to 10 ns pulse           3,280   1,301 reads lost      word 0 in every one
Reset ended 15 ns before to 4 ns after   1,448   refused if it ended   refused if it ended
the access phase                                 less than 5 ns        less than 5 ns
                                                 before                before
APB reset with a read pending            3,240   cancelled,            cancelled,
                                                 ``MEM_DATA`` 0        ``MEM_DATA`` 0
``make bench`` runs                      12      11 passed, 1 failed   12 passed
                                                 (registers)
=======================================  ======  ====================  ====================

The checks were seen to fail. Besides ea8324c, we broke e4e5af7 twice in a
scratch copy. Without the ``compute_in_reset`` term of ``apb_pslverr``, 51
of 648 start points and 276 of 584 end points failed. With ``mem_busy`` left
alone by ``pclk_rst``, 1,674 of 3,240 APB reset points failed.

What went unchecked
-------------------

The documents were brought in line with these outcomes in the commit that
adds this record: the interface (APB, and the row for an APB access during
a compute reset in Where requests meet), the specification (Resets, Memory
reads, Reset of the handshakes), the integration notes (Resets) and the
verification plan (registers run).

For pulses that span one ``clk`` edge, the bench counts no reset window
while the RTL is in reset for one cycle, which is what the specification's
definition gives. This only happens below the 20 ns minimum.

We did not run both resets together with a read pending, an APB reset
inside the start and end windows, reads of the factor banks, or reads while
closes or whitening compete for the bank, since the engine was idle in every
point. Only the functional clock periods were used. The synchronizers are
ideal two-flop models, so metastability and the extra cycle it can add were
not covered, and no netlist was simulated. ``MEM_STATUS`` and ``MEM_DATA``
were read after each reset, not during it.
