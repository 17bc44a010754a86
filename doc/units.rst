Unit interfaces
===============

The units of ``minicoy_ice`` talk over the signals below. All of them are in
the ``clk`` domain except where a table says ``pclk``. ``rst`` is the
domain's synchronized reset, active high and synchronous. ``mi_ingest``,
``mi_est_buffer``, ``mi_sequencer`` and ``mi_whiten_out`` also take the
``rst_n`` pin, which only their assertions read. An assertion is checked only
while ``rst_n`` is high and ``rst`` is low, because ``rst`` comes from
synchronizer flops that can power up deasserted. A valid/ready pair
transfers at a rising edge where both are high. Buses of several entries are
packed with entry 0 in the low bits, and a complex value of 2n bits has I in
the low n bits.

Crossings and registers
-----------------------

``mi_cdc`` holds every crossing: the two reset synchronizers, the
configuration transfer, the memory read request and its data, and the
counter copies. ``mi_apb_regs`` is the APB slave in the ``pclk`` domain.

=====================  ===  =====  ==========================================
Signal of mi_cdc       Dir  Width  Meaning (clk side)
=====================  ===  =====  ==========================================
clk_rst                out  1      compute domain in reset (from ``rst_n``)
apb_in_reset           out  1      APB domain in reset, seen in clk domain
cfg_arm                out  4      arm bit of each carrier
cfg_width              out  36     9 bits a carrier, already limited to 273
cfg_pattern            out  4      1 for 2x2
cfg_symbol             out  16     4 bits a carrier
cfg_offset             out  16     4 bits a carrier
cfg_shift              out  3      average shift w
cfg_rho                out  8      shrink weight
cfg_gain               out  4      output gain G
mem_req                out  1      one-cycle pulse, a memory read is wanted
mem_bank               out  2      held from mem_req until mem_done
mem_addr               out  8      held from mem_req until mem_done
mem_done               in   1      one-cycle pulse, mem_rdata is valid
mem_rdata              in   64     held by the core after mem_done
counters               in   416    the 13 counters of the register map,
                                   TONES_KEPT in the low 32 bits
=====================  ===  =====  ==========================================

The ``cfg_`` outputs change together, in one cycle, when a transfer lands.

``mi_cdc`` also takes ``clk``, ``rst_n``, ``pclk``, ``presetn`` and
``scan_en`` (for its clock gates) from the pins, and talks to
``mi_apb_regs`` over the ``pclk`` signals below. ``mi_apb_regs`` takes
``pclk``, ``pclk_rst`` as its ``rst``, and the ``apb_`` and ``irq`` pins.
``mi_sync`` has the ports ``clk``, ``d`` and ``q``, each ``WIDTH`` bits.

=====================  ===  =====  ==========================================
Signal of mi_cdc       Dir  Width  Meaning (pclk side)
=====================  ===  =====  ==========================================
pclk_rst               out  1      APB domain in reset (from ``presetn``)
compute_in_reset       out  1      compute domain in reset, seen in pclk
                                   domain
cfg_write              in   1      a configuration register is written in
                                   this cycle
cfg_set                in   91     the configuration registers, packed as the
                                   ``cfg_`` outputs above in table order,
                                   ``cfg_arm`` in bits [3:0]
cfg_pending            out  1      the engine does not yet hold the set
mem_start              in   1      ``MEM_ADDR`` is written without error in
                                   this cycle
mem_select             in   10     bank and address of that write
mem_pending            out  1      a memory read is pending
mem_data               out  64     the last word read
counter_copies         out  416    copies of ``counters``
counter_events         out  4      pulse, the copy of a counter of
                                   ``IRQ_STATUS`` changed to a value other
                                   than 0, in ``IRQ_STATUS`` bit order
=====================  ===  =====  ==========================================

Tone FIFO
---------

``mi_ingest`` writes entries of 106 bits: ``[105]`` marker, ``[104:103]``
carrier, ``[102:96]`` subband, ``[95:0]`` the RE's samples for a tone. For a
marker, ``[4:0]`` holds the subband's PRBs n, ``[5]`` the pattern (1 for
2x2), ``[6]`` the second symbol of a 2x2 occasion and ``[7]`` full.

The FIFO holds ``FIFO_DEPTH`` entries, a parameter of ``mi_ingest`` that the
top sets to 28 (the plan derives it under Sequencer and lanes). The crossbar
multiplexes ``fifo_head`` and ``fifo_next`` into the lane operand registers
in the same cycle, so both should come straight from flops. ``mi_sequencer``
drives ``fifo_pop`` from a flop and pops at most one entry a cycle, so
``fifo_pop`` is 0 or 1 (an assertion fails on 2). ``mi_ingest`` also takes
``scan_en`` for the clock gates of its FIFO entries.

A marker with n = 0 is a clear marker. It carries no close and only has the
carrier's set released, and ``mi_ingest`` writes it when an occasion starts
while the set still holds tones of a cut occasion.

=================  ===  =====  ==============================================
Signal             Dir  Width  Meaning (of mi_ingest)
=================  ===  =====  ==============================================
fifo_count         out  6      entries held
fifo_head          out  106    oldest entry, valid when fifo_count > 0
fifo_next          out  106    second oldest, valid when fifo_count > 1
fifo_pop           in   2      entries removed this cycle, at most the count
tone_kept          out  1      event pulse
tone_dropped       out  1      event pulse
occasion_cut       out  1      event pulse
=================  ===  =====  ==============================================

Close and average
-----------------

``mi_average`` takes one close at a time, reads the frozen accumulator set
one entry a cycle, and owns the covariance banks and the per-subband
average state.

=================  ===  =====  ==============================================
Signal             Dir  Width  Meaning (of mi_average)
=================  ===  =====  ==============================================
close_valid        in   1      a close is requested
close_ready        out  1      the close is taken
close_carrier      in   2
close_subband      in   7
close_prbs         in   5      n, 1 to 16
close_pattern      in   1      1 for 2x2
close_second       in   1      second symbol of a 2x2 occasion
close_full         in   1      expected tone count reached
acc_carrier        out  2      set being read
acc_index          out  4      entry being read, 0 to 9
acc_data           in   64     that entry, registered, one cycle later
acc_release        out  1      pulse, the set may be cleared and reused
cfg_shift          in   3      taken when a close is taken
cfg_rho            in   8      taken when a close is taken
fac_valid          out  1      a shrunk matrix is offered to factorization
fac_ready          in   1
fac_subband        out  7
fac_matrix         out  320    ten shrunk entries of 32 bits
fac_exponent       out  6      e
dbg_req            in   1      pulse, read covariance bank dbg_bank[0]
dbg_bank           in   1
dbg_addr           in   8
dbg_done           out  1      pulse, dbg_rdata valid
dbg_rdata          out  64
close_full_event   out  1      event pulse
close_short_event  out  1      event pulse
cov0_ce            out  1      covariance bank 0 (``u_cov_ram0``)
cov0_we            out  1
cov0_addr          out  8
cov0_wdata         out  64
cov0_rdata         in   64     the macro's read data
cov1_ce            out  1      covariance bank 1 (``u_cov_ram1``)
cov1_we            out  1
cov1_addr          out  8
cov1_wdata         out  64
cov1_rdata         in   64     the macro's read data
=================  ===  =====  ==============================================

``close_ready`` comes from a flop and is high while the request register of
``mi_average`` is empty, so a close is taken into that register and started
from there. The set stays frozen until ``acc_release``. A close that goes on
to averaging reads entries 0 to 9 in ten consecutive cycles, and
``acc_release`` is high in the cycle that presents index 9. ``acc_data`` of
entry 9 is registered at the end of that cycle, so the set may be written
from then on. A discarded close (short, a second 2x2 close without the step,
or a clear marker) is not read, and its set is released once it leaves the
request register, with ``acc_carrier`` naming it. Every close gets exactly
one ``acc_release``, in the order the closes were taken. A clear marker
counts in neither event. The diagonal Q of ``acc_data`` reads as zero,
because ``mi_accum`` keeps only the I half of a diagonal entry.
``dbg_rdata`` holds the word from ``dbg_done`` until the next debug read
returns. The bank inputs come from flops and the read data is registered at
the macro inside ``mi_average``.

``mi_rsqrt`` takes ``in_valid`` and a 16-bit ``in_value`` every cycle and
returns ``out_valid`` and ``out_value`` a fixed number of cycles later, given
by its parameter ``LATENCY``. ``LATENCY`` is 6 by default, and a larger value
adds output registers. The first stage works on ``in_value`` as it arrives,
so ``in_value`` should come from a flop. ``out_value`` is not defined for
``in_value`` below 16, so ``mi_factor_program`` sends a dead pivot as it is
and replaces its answer with 0 when it returns.

=====  ==============================================================
Stage  Work in ``mi_rsqrt``
=====  ==============================================================
1      k found and q = p * 4^k formed, seed y0 and t1 looked up
2      q * t1 reduced to two carry-save rows
3      t3 formed, y0 scaled by 2^k
4      y0 * 2^k * t3 and the rounding bias reduced to two rows
5      the two rows added in their low 24 bits
6      the high bits added with that carry, and the clamp
=====  ==============================================================

Estimate buffer
---------------

``mi_est_buffer`` owns both estimate banks. It fills one from the north link
and offers the other to the sequencer.

=================  ===  =====  ==============================================
Signal             Dir  Width  Meaning (of mi_est_buffer)
=================  ===  =====  ==============================================
bank_valid         out  1      a full bank waits for whitening
bank_group         out  5      its group g, subbands 4g to 4g+3
bank_mask          out  64     slot s = (subband mod 4) * 16 + PRB complete
bank_done          in   1      pulse, the bank is whitened and is free
read_req           in   1      read a word of the offered bank
read_addr          in   8
read_data          out  128    the word read, valid three cycles after
                               ``read_req`` (see below)
tag_error          out  1      event pulse
ram0_ce            out  1      estimate bank 0 (``u_est_ram0``)
ram0_we            out  1
ram0_addr          out  8
ram0_wdata         out  128
ram0_rdata         in   128    the macro's read data
ram1_ce            out  1      estimate bank 1 (``u_est_ram1``)
ram1_we            out  1
ram1_addr          out  8
ram1_wdata         out  128
ram1_rdata         in   128    the macro's read data
=================  ===  =====  ==============================================

The bank inputs come from flops and the read data is registered at the
macro, so a read takes three cycles. ``read_req`` in cycle t is registered at
the end of t, the bank is read at the end of t + 1, and the word is
registered at the end of t + 2. ``read_data`` therefore holds it from cycle
t + 3 until the next read returns. ``read_req`` must be high only while
``bank_valid`` is. ``mi_est_buffer`` also takes ``scan_en`` for its clock
gates.

Whitened output
---------------

``mi_whiten_out`` takes the four rows of a PRB from the lanes, rounds them,
turns them into port columns and sends them from slots of four columns, one
for each PRB in flight.

=================  ===  =====  ==============================================
Signal             Dir  Width  Meaning (of mi_whiten_out)
=================  ===  =====  ==============================================
prb_start          in   1      pulse, the sequencer starts a PRB
room               out  1      four columns are free beyond those reserved
row_valid          in   1      a row of the current PRB is complete
row_index          in   2      row i, in order 0 to 3
row_data           in   256    g_i of ports 0 to 3, 64 bits each
row_shift          in   6      sh of the PRB's factor
row_subband        in   7
row_prb            in   4
row_epoch          in   1
row_last           in   1      the PRB is the last of its bank
=================  ===  =====  ==============================================

``prb_start`` takes a slot and ``room`` (a flop) is high while the next slot
is free. A row is rounded in two stages. The cycle it arrives, ``row_data``
is shifted and the round-up bits are found, and both are registered with the
row's tags. In the next cycle the bits are added, the sums saturated and the
row written into its slot. A slot is returned when its column 3 enters the
port register, and column 0 enters it two cycles after row 3 arrives if the
port is free. With ``wht_ready`` high a slot therefore returns four cycles
after its row 3, and ``room`` follows a cycle later. ``wht_valid`` is gated
with ``rst``, so the port is quiet from the edge that puts the compute domain
in reset.

The number of slots is the parameter ``PRB_SLOTS``, 3 by default. A PRB's
row 3 arrives 20 cycles after its ``prb_start``, so its slot is free again
25 cycles after the start. One PRB every 10 cycles needs the slot back
within 30 cycles, which three slots (twelve columns) give. Two slots (eight
columns) would need it within 20 cycles and slow whitening down.
