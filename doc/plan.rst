Minicoy-ICE specification
=========================

Minicoy-ICE estimates the interference covariance of up to four NR carriers
from their zero-power CSI-IM tones, turns it into an inverse Cholesky factor
for every 16-PRB subband, and whitens the channel estimates with that factor
before they go to the PMI and CQI search. It is one flat ASAP7 block,
``minicoy_ice``, with a compute clock ``clk`` of 983.04 MHz (1017.25 ps) and an
APB clock ``pclk`` of 200 MHz. The ports and registers are specified in
Minicoy-ICE interface. This document gives the data flow, the arithmetic to the
bit, the schedule, the resets, and the floorplan and clocking.

The reference model (``model/``) implements the arithmetic below and writes
the test inputs and expected results in ``tests/cases/``. Where this document
and the model disagree, the document is corrected first and the model after.

Sizes
-----

==============================  ==============================================
Item                            Value
==============================  ==============================================
Compute period                  1017.25 ps (8 x 122.88 MHz)
Carriers, antennas              4 carriers of up to 273 PRBs, 4 receive antennas
Subbands                        18 per carrier (17 of 16 PRBs and one of 1 PRB
                                at 273 PRBs), 72 in all
Subband index                   carrier x 18 + PRB / 16
OFDM symbol                     35,072 cycles (4096 + 288 samples at 122.88 MHz)
CSI-IM tones per PRB            4 (4x1 pattern, or 2x2 over two symbols)
Tones per four-carrier symbol   4 x 273 x 4 = 4,368
Lanes                           ``LANES`` = 4
==============================  ==============================================

Lane work in one four-carrier CSI-IM symbol is 10,920 cycles for covariance
(10 complex products a tone, four lanes), 10,920 cycles for whitening 1,092
PRBs (40 products a PRB) and 2,520 cycles of factor products (35 steps for
each of 72 subbands), so the lanes are busy about 69% of the 35,072-cycle
symbol. Whitening at one PRB in 10 cycles while tones arrive would need six
lanes, so the sequencer serves tones first once the tone FIFO passes its
threshold, and otherwise whitens whole PRBs of 10 lane cycles.

We keep ``LANES`` at 4 because lane p takes port column p during whitening.
Three lanes cannot hold 10 cycles a PRB, and a fifth lane would idle in every
whitening cycle.

Data flow
---------

Resource elements (REs) from the FFT enter ``mi_ingest`` on the west edge. It
keeps the tones that the carrier's CSI-IM pattern names and writes them,
tagged with carrier and subband, into the tone FIFO. It also writes a close
marker into the FIFO when a carrier's RE stream passes the end of a subband.

``mi_sequencer`` owns the four lanes. In a covariance cycle the crossbar
feeds the lanes from the two oldest FIFO tones, and each lane product is
added into the accumulator entry of its carrier (``mi_accum``). A close
marker at the head of the FIFO freezes that carrier's accumulator set and
hands it to ``mi_average``, which averages it with the stored covariance of
the subband, writes the new average to the covariance banks, shrinks it and
passes it to factorization. Factorization runs on the lanes and on
``mi_rsqrt``, and its result goes to the factor banks.

Channel estimates arrive on the north link into ``mi_est_buffer``, which
fills one of two estimate banks while the other is whitened. For each PRB
the sequencer loads the subband's factor from the factor banks into the
factor register set and runs 10 lane cycles. ``mi_whiten_out`` turns the
rows that the lanes produce into port columns, rounds them to 12 bits and
sends them on the east link.

Arithmetic
----------

Every quantity is an integer. Complex values have a real part I and an
imaginary part Q, and every operation below is done on both unless it says
otherwise.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

``rnd(x, s)`` divides by 2^s and rounds to nearest with ties away from zero:
for s > 0 it is ``sign(x) * floor((|x| + 2^(s-1)) / 2^s)``, and for s = 0
it is x. ``sat16(x)`` clamps x to [-32767, 32767]. The 16-bit range is
symmetric so that every complex product of two 16-bit values, and the sum of
its two real products, fits in 32 bits. ``sat12(x)`` clamps x to
[-2048, 2047]. Every narrowing in the design is one of these.

Entries of a 4x4 Hermitian matrix are numbered in row order of the lower
triangle:

=====  ======  ======  ======  ======  ======  ======  ======  ======  ======
0      1       2       3       4       5       6       7       8       9
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======
(0,0)  (1,0)   (1,1)   (2,0)   (2,1)   (2,2)   (3,0)   (3,1)   (3,2)   (3,3)
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======

Covariance sums
~~~~~~~~~~~~~~~

A tone brings the 12-bit samples x_0 to x_3 of the four antennas. Entry (i,j)
of the carrier's accumulator set adds ``x_i * conj(x_j)``:

* I: ``x_i.I * x_j.I + x_i.Q * x_j.Q``
* Q: ``x_i.Q * x_j.I - x_i.I * x_j.Q``

The accumulators are 32 bits. A subband has at most 64 tones of at most 2^23,
so they never overflow. The set is cleared by the first tone of each subband.

Averaging
~~~~~~~~~

A subband of n PRBs (n = min(16, width - 16 * b) for subband b of the
carrier, 1 to 16) is closed when its last tone has been accumulated. The
sums S are scaled to 64 tones and to 8 fraction bits with the 17-bit
constant ``K[n] = floor(2^16 / n + 1/2)``:

``N = rnd(S * K[n], 4)``

so that a subband of any width carries the same weight. N fits in 40 bits.
The stored average of the subband is held as 16-bit mantissas m and a 6-bit
exponent e, and is widened to ``O = m * 2^e`` before use. With the average
shift w (0 to 7):

* 4x1 pattern, stored average valid: ``R = O + rnd(N - O, w)``
* 4x1 pattern, no valid average: ``R = N``
* 2x2 pattern, first symbol, stored average valid: ``R = O - rnd(O, w) + rnd(N, w)``
* 2x2 pattern, first symbol, no valid average: ``R = N``
* 2x2 pattern, second symbol, the first step averaged: ``R = O + rnd(N, w)``
* 2x2 pattern, second symbol, the first step did not average: ``R = O + N``

The two steps of a 2x2 occasion give one average per occasion. They differ
from a one-step update of the summed symbols only by the rounding of the
stored intermediate value.

Block normalization
~~~~~~~~~~~~~~~~~~~

A matrix R of 40-bit entries is stored with one exponent. For each of the 20
components x, ``len(x)`` is the bit length of x for x >= 0 and of -x-1 for
x < 0. The exponent is ``e = max(0, max(len(x)) - 15)`` and each mantissa is
``m = sat16(rnd(x, e))``. The stored average is the normalized R, before
shrinking.

Shrinking
~~~~~~~~~

With the shrink weight rho (0 to 255), every off-diagonal mantissa of the
stored average becomes ``rnd(m * (256 - rho), 8)``. Diagonal entries are
kept. The shrunk mantissas with the same exponent are the input of the
factorization.

Inverse Cholesky factor
~~~~~~~~~~~~~~~~~~~~~~~

Let ``d_max`` be the largest diagonal I of the shrunk mantissas. If
``d_max <= 0`` the subband is all zero: the factor is the identity (diagonal
1024, shift 10, whatever G is), its dead pivot mask is 0, and the zero count
rises.

Otherwise the matrix is shifted so that its largest diagonal lies in
[2^12, 2^14) and the total scale is an even power of two. With
``s0 = 14 - len(d_max)``, the shift s is s0 if ``6 + e - s0`` is even and
``s0 - 1`` otherwise (s lies in [-2, 13]). Each shrunk mantissa becomes
``a = sat16(m * 2^s)`` for s >= 0 and ``a = sat16(rnd(m, -s))`` for s < 0.
The value of the covariance is then ``a * 2^(t - 14)`` with ``t = 6 + e - s``
in the units of S. The pivot floor is ``f = a_max >> 8``, with a_max the
largest diagonal I of a (so f is at least 16).

The factor L (Q14, that is 2^14 stands for 1) and its inverse W (Q10) follow
column by column, j = 0 to 3. Sums are exact and may need up to 35 bits.

1. Pivot: ``p = sat16(rnd((a_jj.I << 14) - sum over k < j of |l_jk|^2, 14))``.
   If ``p < f`` the pivot is dead: ``v_j = 0`` and the dead count rises.
   Otherwise ``v_j = rsqrt(p)``.
2. Column of L, for i > j:
   ``u = sat16(rnd((a_ij << 14) - sum over k < j of l_ik * conj(l_jk), 14))``,
   then ``l_ij = sat16(rnd(u * v_j, 10))``.

The inverse follows row by row. ``W_ii = v_i``, and for i > j:

``u = sat16(rnd(sum over k = j to i-1 of l_ik * W_kj, 14))``, then
``W_ij = sat16(rnd(-(u * v_i), 10))``.

A dead pivot gives a zero row of W, so that antenna's whitened output is
zero, and a zero column of L, so that it does not disturb later columns.
The whitening shift is ``sh = clamp(10 + t/2 - G, 0, 63)`` with the output
gain G (0 to 15) sampled when the factorization starts. Note that
``|l|^2`` is ``l.I^2 + l.Q^2`` with no rounding.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``rsqrt(p)`` for p in [16, 32767] returns about 2^17 / sqrt(p), which is the
Q10 value of ``1 / sqrt(p / 2^14)``:

1. k is the least value from 0 to 5 with ``p * 4^k >= 2^14``, and
   ``q = p * 4^k`` lies in [2^14, 2^16).
2. The table gives ``y0 = T[q >> 10]`` for indices 16 to 63, with
   ``T[i] = floor(sqrt(2^35 / (2i + 1)) + 1/2)`` (the Q14 value of
   1/sqrt((i + 0.5) / 64)). ``model/rsqrt_table.py`` writes the table into
   the RTL.
3. One Newton step in Q14: ``t1 = rnd(y0 * y0, 14)``,
   ``t2 = rnd(q * t1, 16)``, ``t3 = 3 * 2^14 - t2``,
   ``y1 = rnd(y0 * t3, 15)``.
4. The result is ``min(rnd(y1, 5 - k), 32767)``.

Whitening
~~~~~~~~~

An estimate word holds port column c of a PRB: h_0c to h_3c, the 12-bit
samples of the four antennas, sign-extended to 16 bits in the bank. With the
factor W and shift sh of the subband, the whitened column is

``g_ic = sat12(rnd(sum over j <= i of W_ij * h_jc, sh))`` for i = 0 to 3

and antenna slot i of the output word carries g_ic. A subband with no valid
factor is whitened with the identity (W_ii = 1024, sh = 10), which returns
the estimate unchanged, and the identity count rises for each such PRB.

Memories
--------

All six banks are single-port kit macros behind ``mi_sram_256x64`` and
``mi_sram_256x128``, with one read or one write a cycle. Read data leaves the
macro 218 ps after the clock and is registered at once, one cycle after the
access. Contents are not reset.

Each wrapper clocks its macro through an ``mi_clock_gate`` enabled by the
bank's ``ce``, with ``scan_en`` as the test enable, so the macro clock pin
toggles only in cycles that read or write the bank. The fakeram Liberty
charges its clock pin on every edge whatever ``ce_in`` does, and the
workload enables the banks in only 1.75% (covariance), 11 to 12% (estimate)
and 9.4% (factor) of the cycles (activity of signoff-04). ``ce_in`` stays
connected. The testbench's macro models hold ``rd_out`` after an edge with
``ce_in`` low, and the read registers take ``rd_out`` only in the cycle
after a read, so the gate is not seen at any output. Every ``ce`` comes from
a flop with no logic after it but the inverter on the flop's QN, so the
gate's enable has nearly a full period although the gate is clocked ahead of
the registers.

A subband's covariance or factor takes six 64-bit words, three in each bank
of the pair at address ``3 * subband + k`` (k = 0 to 2). Word k of bank 0
holds entries 2k and 2k+1, word k of bank 1 holds entries 6 + 2k and 7 + 2k
for k < 2, and its word 2 holds the exponent. An entry takes 32 bits, I in
the low half and Q in the high half, and entry 2k+1 is the high half of its
word.

===========  ============================================================
Word         Contents of bank 1, word 2
===========  ============================================================
Covariance   bits [5:0] exponent e, the rest zero
Factor       bits [5:0] shift sh, [11:8] dead pivot mask, [12] zero
             subband, the rest zero
===========  ============================================================

The estimate banks hold 256 words of 128 bits. A bank takes one group of
four subbands (subbands 4g to 4g+3) at word ``(subband mod 4) * 64 + PRB * 4
+ port``, where PRB counts from 0 within the subband. Antenna a of a word
holds I in bits [32a+15:32a] and Q in bits [32a+31:32a+16].

Per-subband state
~~~~~~~~~~~~~~~~~

Flops hold, for each of the 72 subbands: the average valid bit, the step bit
of a 2x2 occasion and whether that first step averaged, the factor valid bit
and the factor epoch bit. ``rst_n`` clears them all. The epoch bit toggles
at every factor write, and whitening reports the epoch of the factor that it
used.

================================  =========================================
Event                             State change
================================  =========================================
4x1 close, full                   average written, average valid set,
                                  step cleared, factor written, factor
                                  valid set, epoch toggles
2x2 first close, full             intermediate written, step set, first
                                  step averaged = old average valid,
                                  average valid cleared
2x2 second close, full, step set  average written, average valid set, step
                                  cleared, factor written, factor valid set,
                                  epoch toggles
2x2 second close, step clear      discarded, short count rises
any close short of tones          discarded, short count rises; for either
                                  close of a 2x2 occasion the step is also
                                  cleared
================================  =========================================

A close is full when exactly its expected tones were written to the tone
FIFO for the subband: 4n for a 4x1 occasion and 2n for each symbol of a 2x2
occasion. A tone dropped at a full FIFO therefore makes its close short. A short first close
clears the step, so the second close of that occasion is discarded as well
and cannot add to an intermediate left by an earlier cut occasion.

Ingest
------

A carrier is armed by its bit in ``CTRL``. An occasion of an armed carrier
starts at the RE with subcarrier 0 of the configured symbol l0, and takes
the carrier's configuration (pattern, l0, k0 and width) at that RE. A new
configuration applies from the next occasion. An RE at subcarrier k of PRB
``k / 12`` is kept when k < 12 * width and

* 4x1: the symbol is l0 and ``k mod 12`` is in [k0, k0 + 3];
* 2x2: the symbol is l0 or l0 + 1 (modulo 16) and ``k mod 12`` is k0 or
  k0 + 1.

Subband b of the carrier is closed by the first RE of the carrier in the
same symbol with a subcarrier at or above ``min(192 * (b + 1), 12 * width)``,
one subband for each RE. An RE closes a subband before its own tone is
counted, and a tone is kept only if it belongs to the lowest subband still
open after that close. If the REs skip a whole subband, tones that arrive
before the skipped subbands have closed are not kept, and their subband
closes short. This keeps the one accumulator set of a carrier from mixing
two subbands. Offsets k0 above 8 (4x1) or 10 (2x2) leave fewer than the
expected tones in every PRB, so every close of such an occasion is short.

An occasion of a 2x2 pattern waits after its first
symbol for subcarrier 0 of symbol l0 + 1. An occasion is cut, and its
remaining subbands are not closed, when the carrier's REs move to another
symbol before the last subband is closed, when a 2x2 occasion sees any other
RE than subcarrier 0 of symbol l0 + 1 after its first symbol (other REs of
symbol l0 aside), and while the APB domain is in reset. A cut counts in
``OCCASIONS_CUT``.

A kept tone is dropped, and counted, when the tone FIFO has fewer than five
free entries. A close marker is written when the FIFO has a free entry, and
otherwise the occasion is cut. Under the traffic model below, with each
carrier sending at most one RE in eight cycles as in the workload, neither
happens. Faster interleaving of several carriers can drop tones.

Traffic model and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The FFT delivers at most one RE a cycle, each carrier's 4096 bins of a
symbol in increasing order, interleaved over carriers. In the workload every
carrier takes one cycle in eight, so a 4x1 pattern on four aligned carriers
brings bursts of four tones in eight cycles and then 64 cycles without
tones. The tone FIFO depth and the threshold at which tones take the lanes
from whitening are parameters of ``mi_ingest`` and ``mi_sequencer``, and
the section Tone FIFO depth and threshold derives them.

Tone FIFO
~~~~~~~~~

``mi_ingest`` takes an RE through three register stages before its entries
reach the FIFO. An RE on the ``fft_`` pins in cycle t can be at
``fifo_head`` in cycle t + 4.

=====  ======================================================================
Cycle  The RE is held in
=====  ======================================================================
t + 1  the port registers
t + 2  registers with the subband ``k / 192``, ``k mod 12``, whether k is
       beyond each carrier's width, and the configuration of its carrier as
       an occasion starting here takes it
t + 3  the entry registers (marker, then tone), after the occasion decision
       that also updates the carrier's state
t + 4  the FIFO
=====  ======================================================================

The PRB is computed without a divider. With x = k / 4 (a shift), PRB =
x * 683 / 2^11, which is exact for every bin below 4096, and
``k mod 12`` = 4 * ((x + PRB) mod 4) + (k mod 4). For example, k = 1000 gives
x = 250, PRB = 83 and k mod 12 = 4 * (333 mod 4) + 0 = 4.

The decision follows the ingest rules above for the RE's carrier. Free
entries are counted as ``FIFO_DEPTH`` minus the entries in the FIFO and in
the entry registers, before the pops of the same cycle. A close marker needs
one free entry and a tone five, and a marker goes before the tone of the same
RE. A tone that is not written counts as dropped. When a close marker does
not fit, the occasion is cut, and its tone, if any, is dropped as well. The
tones written since the carrier's last marker are counted (up to 127), and a
close is full when that count is the expected one.

Each carrier works the decision out from its own state as if the RE were its
own, and the RE's carrier picks one of the four results at the end, so no
state multiplexer comes before the decision. The width check is made one
stage early, as k >= 12 * width for every carrier. Two REs of one carrier can
arrive in consecutive cycles, and when the RE ahead starts an occasion of
that carrier, the RE behind is checked against the width of that start. The
room flags for a marker and a tone are registered with the count of allocated
entries, each chosen from the counts that 0, 1 or 2 new entries would give.

A cut leaves the tones of the open subband in the carrier's accumulator set.
When the carrier's next occasion starts, ``mi_ingest`` therefore writes a
clear marker (a marker with n = 0) before any of its tones, and the set is
released without a close. The occasion starts only if the marker fits, since
otherwise its tones would add to the old ones. While the APB domain is in
reset, REs leave the occasions alone and one open occasion a cycle is cut,
the lowest carrier first, so that each cut counts once.

The FIFO keeps its oldest entry in ``fifo_head`` and the second in
``fifo_next``, both registers, and the others in a ring of ``FIFO_DEPTH`` - 2
entries. After a pop (0 or 1) and up to two new entries, the queue reads as
the old entries after the popped one followed by the new ones. The head and
next registers load positions 0 and 1 of that queue.

The ring is laid out by queue position before the pop. Position i, for i of
2 or more, is kept in slot r + i - 2 (modulo the ring size), where r is the
read pointer, and a new entry is written to the slot of the position it
takes before the pop. The write pointer therefore moves by the number of new
entries alone. The pop comes from the sequencer, and it only moves the read
pointer and loads head and next, so that it steers no ring entry. For
example, with three entries held and a marker and a tone arriving, the
marker is written at slot r + 1 and the tone at r + 2. With a pop in the same
cycle, next takes the old third entry from slot r and the read pointer moves
to r + 1, where the marker is now position 2. Positions 0 and 1 have slots
as well, which are never read. The FIFO and the entry registers together
never hold more than ``FIFO_DEPTH`` entries, so the live slots never wrap
onto each other.

Both pointers are one-hot. Head, next and ring are steered by registered
flags for one, two and three entries held rather than by ``fifo_count``, to
keep synthesis from sharing a decode with the sequencer. Each ring entry has
its own clock gate and is clocked only when it takes a new entry at position
2 or beyond, counted before the pop. When a pop moves such an entry into
next instead, its slot is written and then passed over.

The 96-bit data is clock-gated as well, in the second stage with the RE's
valid bit and in the entry registers with the tone push. The entry registers
hold the fields of the marker and the tone, and the two entries are put
together behind them.

Reference model
---------------

The reference model in ``model/`` is Python with integer arithmetic only,
one function for each step of the arithmetic above. It covers the
covariance sums, the K[n] scaling, averaging with the per-subband state,
block normalization, shrinking, the factor with its pivot floor, dead
pivots and the all-zero identity, rsqrt and whitening. It also follows the
ingest rules (kept tones, closes, full and short closes, cuts by symbol
changes and resets) and packs the covariance and factor words as they are
read over APB.

``make model`` regenerates the cases in ``tests/cases``, whose README gives
the file formats. ``make model-check`` runs the model's own checks and fails
if the committed cases differ from what the model writes now. The checks
compare rsqrt with 2^17 / sqrt(p) for every p, W R W^H with the identity
for 200 covariances of condition number up to about 60, the K[n] scaling
with floating point, the all-zero, equal-diagonal and dead-antenna factors,
and the tone and close counts of the ingest. One Newton step from the
48-entry table leaves rsqrt within 1 LSB for p of 2^14 and above. Below
that the error grows to 12 LSB at p = 16 (3.7 x 10^-4 of the result). The
check holds every p to 1 LSB plus 1.5 e0^2 of the result, the error that
one Newton step leaves from a seed of relative error e0, with e0 the
table's largest (0.0153).

The model has no notion of time. It leaves out cycle timing, the FIFO
depths and dropped tones, the configuration transfer and the order of
requests that meet. When a subband's factor may be written while its bank
is whitened, the model cannot tell which factor a PRB loads. The case then
gives the expected column for both values of ``wht_epoch``, and the
testbench checks the one that the block reports.

Schedule
--------

Each cycle the lanes serve one of: covariance (four product slots from the
two oldest tones), a factor step, or a whitening PRB of 10 cycles that is
never split. The operand loop, from issuing a bank read to the accumulated
sum of the product that uses it, is at most 10 cycles without contention.
The design measures it on every estimate read of a whitening PRB and holds
the last value in ``LOOP_LATENCY``, and an assertion in the RTL bounds it.

Sequencer and lanes
-------------------

``mi_sequencer`` decides every cycle what the four lanes do in the next one,
and registers the lane selects so that the crossbar stage starts from flops.
An operation then moves through the stages below without stalls, and its
tags (carrier and entry, factor slot and step, PRB and row) follow it in
the sequencer.

=====  ===================  =================================================
Stage  Unit                 Work
=====  ===================  =================================================
X      ``mi_crossbar``      operands selected and registered at the lane
                            inputs with their negate and conjugate flags
M1     ``mi_lane``          Booth partial products with each product's sign,
                            reduced to four carry-save rows a result
M2     ``mi_lane``          rows reduced to two and added, 32-bit I and Q
                            products
R      ``mi_reduce``        products and the pair sums of the factor dot
                            product registered, covariance entries read
A      ``mi_accum``         covariance and dot-product adds (whitening rows
                            add one stage earlier, straight from M2)
N      ``mi_factor_regs``   dot product narrowed, rows sent to
                            ``mi_whiten_out``
W      ``mi_factor_regs``   factor step result written to its slot, pivots
                            sent to ``mi_rsqrt``
=====  ===================  =================================================

Covariance
~~~~~~~~~~

The ten products of a tone take ten consecutive lane slots, so two tones
fill five cycles. A tone starts on lane 0 or on lane 2, and entry e of a tone
that starts on lane s is computed by lane (s + e) mod 4. A tone that starts
on lane 0 ends on lanes 0 and 1 of its third cycle, and when the second FIFO
entry is a tone that may be served, its entries 0 and 1 take lanes 2 and 3
of that cycle. For example, tone A of carrier 0 and tone B of carrier 2 give
lanes 0 to 3 the entries A0-A3, A4-A7, A8 A9 B0 B1, B2-B5 and B6-B9 in five
cycles. A tone may be interrupted by a whitening PRB, which only delays its
remaining products.

Each lane has one 32-bit adder for I and one for Q. The entry that a
product updates is read in the R stage and written in the A stage. This is
safe because the same entry of two tones of one carrier is always at least
two cycles apart. The first product after a set is released adds to zero.

A close marker freezes its carrier's set. The marker is taken at the FIFO
head, or in the second position when the head is not a tone of its carrier,
so that a waiting head tone does not hold back the close of another
carrier. The close is offered to ``mi_average`` five cycles after the
marker, when the carrier's last products have landed, and frozen carriers
are offered in the order in which they froze. Tones of a frozen carrier
wait at the head until ``acc_release``.

Lane priority
~~~~~~~~~~~~~

A whitening PRB is committed six cycles before its first lane decision,
because its four estimate words must be read first. Once committed it holds the
lanes for ten cycles. All other decisions follow this order.

=====  =====================================================================
Order  Lanes go to
=====  =====================================================================
1      the committed PRB
2      tones, when the FIFO holds ``TONE_THRESHOLD`` (4) entries or more
3      a ready factor step, when factorization is urgent
4      a new PRB commit, when a PRB is loaded, ``room`` is high, no tone
       is urgent and no urgent factor step is ready
5      any tone that may be served
6      any ready factor step
=====  =====================================================================

Factorization is urgent when all four slots are taken and ``mi_average``
offers another matrix, or when a slot has run for 1,023 cycles. The second
rule keeps factors moving when estimates arrive without a break. While an
urgent step is ready no PRB is committed, and the step takes the first free
decision after the running PRB. Between PRBs no lane cycle is left idle
while a tone or a ready step waits.

Tone FIFO depth and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under the traffic model a burst brings a tone every 2 cycles and each tone
takes 2.5 lane cycles, so the FIFO fills during the 32 cycles of a burst and
empties in the 64 cycles without tones. With estimates offered throughout a
symbol, whitening gets about 1,900 PRBs in whatever the threshold, because
the lanes are busy either way. We therefore set the threshold low (4) and
size the FIFO for the case that really fills it.

That case is four aligned carriers that close a subband together with
k0 = 0. Each carrier's first tone of the next subband arrives with its
marker and waits for its set. ``mi_average`` takes one close every 16
cycles and releases the set about ten cycles after taking it, so the last
carrier's tone waits about 60 cycles. Meanwhile the burst brings 16 tones
and 4 markers, and nothing more comes until 96 cycles after the first
marker. At the start of the burst at most ``TONE_THRESHOLD`` - 1 = 3 entries
wait, since below the threshold only whitening holds tones back. The FIFO
therefore never holds more than 3 + 20 = 23 entries, even if nothing left
it during the burst. The ingest drops a tone when fewer than five entries
are free, so a depth of 28 drops no tone. In simulation of this workload
with whitening running throughout, over k0 from 0 to 8 and random carrier
offsets, the largest occupancy was 18 entries.

Factor program
~~~~~~~~~~~~~~

A slot takes the shrunk matrix from ``mi_average`` in one cycle. Four
cycles later it has the alignment shift s, the whitening shift sh, the
pivot floor f and the all-zero flag. An all-zero subband goes straight to
the factor banks as the identity. Otherwise the slot runs the 35 steps
below in order. A step issues when the steps whose results it reads have
written back, and a round robin over the four slots picks one step a cycle.
The registers are updated in place, so that D0 to D3 hold a_jj and then v_j,
the L registers hold a_ij, then u_ij and then l_ij, and the W registers hold
the sum of the W row and then W_ij.

=====  ========  ============================================  =========
Steps  Kind      Terms (lane 0 | lanes 1 to 3)                 Narrowing
=====  ========  ============================================  =========
0-9    align     m * 2^s (s >= 0), or m * 1                    0, 1 or 2
10     pivot 0   a00 * 2^14                                    14, rsqrt
11-13  L col 0   u_i0 * v0                                     10
14     pivot 1   a11 * 2^14 | -l10 conj(l10)                   14, rsqrt
15-16  L sum     a_i1 * 2^14 | -l_i0 conj(l10)                 14
17     W sum     l10 * v0                                      14
18-20  L, W      u_i1 * v1, -(w10 * v1)                        10
21     pivot 2   a22 * 2^14 | -l2k conj(l2k)                   14, rsqrt
22     L sum     a32 * 2^14 | -l3k conj(l2k)                   14
23-24  W sums    l20 v0 + l21 W10, l21 v1                      14
25-27  L, W      u32 * v2, -(w20 * v2), -(w21 * v2)            10
28     pivot 3   a33 * 2^14 | -l3k conj(l3k)                   14, rsqrt
29-31  W sums    sum of l3k * W_kj                             14
32-34  W         -(w3j * v3)                                   10
=====  ========  ============================================  =========

Lane k + 1 always holds column k of L, which keeps the operand multiplexers
of the factor registers small. A step's result is written back eight cycles
after its issue decision, and a pivot's v_j about fifteen cycles after it
(six of them in ``mi_rsqrt``, whose ``LATENCY`` is 6). An isolated factorization takes 110 cycles from
accepting the matrix to its bank write, and four slots let the steps of one
subband fill the waits of another. The 72 subbands of a symbol take 2,520
lane cycles.

Whitening
~~~~~~~~~

The sequencer walks the complete PRB slots of the offered estimate bank in
order. For each PRB it loads the subband's factor into the whitening set
that is not in use, reading word 2 of both factor banks first so that sh is
known before the PRB starts. A subband without a valid factor loads the
identity without reading the banks. The load samples the subband's valid
and epoch bits, so ``wht_epoch`` is the epoch of the factor that was read.

A PRB committed in cycle K reads its four estimate words in K+1 to K+4
(data returns three cycles later), and its ten lane decisions are K+6 to
K+15. In cycle K+7 the crossbar takes port column p to lane p, antenna 0 of
word 3 straight from the read data. Every cycle broadcasts one entry of W in
row order, and row i ends after entries 0, 2, 5 and 9. The next PRB can
commit at K+10, so PRBs follow each other every ten cycles, also across a
bank change. A whitening set is loaded again only ten cycles after the
commit of the PRB that used it, when that PRB has read the entries that the
load overwrites first.

Operand loop
~~~~~~~~~~~~

The loop that we measure runs from an estimate read to the accumulation of
row 0, which uses all four words of the PRB. The first word of a PRB waits
for the other three, which sets the longest loop.

======================================  ==========  ==========
Step                                    First word  Last word
======================================  ==========  ==========
read request into the bank registers    1           1
SRAM access                             1           1
read register at the macro              1           1
wait for the other words                3           0
crossbar                                1           1
multiply                                2           2
accumulate                              1           1
Total                                   10          7
======================================  ==========  ==========

Whitening products skip the reduction register to stay within 10 cycles.
Each read carries its issue time down the pipeline. ``LOOP_LATENCY[7:0]``
holds the loop of the last PRB (its first read, 10 cycles), ``[15:8]`` the
largest since reset, and an assertion in ``mi_sequencer`` fails on a loop of
more than 10 cycles. Factor steps read their operands from flops, and their
loop from issue to the next dependent issue is 8 cycles.

Factor banks and memory reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Whitening loads, factor writes and memory reads share the single port of the
two factor banks, one whole operation at a time, with loads first, then
writes, then memory reads. A load and a write of the same subband therefore
never interleave. A write sets the subband's factor valid bit and toggles
its epoch bit when it is granted. The factors of one subband are written in
the order in which their matrices were accepted, the identity of an all-zero
subband included: a finished slot waits while an older slot holds the same
subband, and among the others the lowest slot goes first. A memory read of a
factor word (``MEM_ADDR`` bank 2 or 3) takes the port in a free cycle and
answers five cycles after it is granted. A read of a covariance word goes
through the debug port of ``mi_average``.

The top level accepts only ``LANES`` = 4 and stops elaboration with a
message for any other value.

Close and factor input
----------------------

``mi_average`` works on one real component a cycle. A close has 16: the I
and Q of the six off-diagonal entries and the I of the four diagonal ones,
whose Q is zero. Component p counts in entry order (0 is the I of entry 0,
1 and 2 the I and Q of entry 1, and so on up to 15, the I of entry 9), which
is also the order of the 16-bit fields in the covariance words. A close
passes through three slots of 16 cycles, a, b and c, in lockstep with the
closes before and after it. Cycle 0 of a close is the cycle after it leaves
the request register.

======================  =====================================================
Cycle of the close      Work
======================  =====================================================
0 to 9                  accumulator entries 0 to 9 presented, the set
                        released with entry 9
0, 3, 6                 bank 0 words 0, 1, 2 of the old average read, if it
                        is used
0, 9, 13                bank 1 word 2 (exponent) and words 0, 1 read
p + 2                   S x K + c as a sum and a carry word (radix-4 Booth
                        digits, no carry propagated), old mantissa widened
                        to O = m x 2^e
p + 3                   B bits 8:0, X = O or 0, and the terms of
                        X - rnd(Z, w)
p + 4                   B bits 24:9, X - rnd(Z, w) bits 13:0, and whether
                        the low w bits of B are all ones
p + 5                   B bits 40:25, X - rnd(Z, w) bits 27:14, and
                        floor(B / 2^w) bits 13:0
p + 6                   R bits 13:0 with the round-up of rnd(Y, w) as carry
                        in, X - rnd(Z, w) bits 39:28, and floor(B / 2^w)
                        bits 39:14
p + 7                   R bits 27:14
p + 8                   R bits 39:28
p + 9                   R into the 16-entry average buffer, and the OR of R
                        or ~R updated
25                      highest set bit of the OR in each group of five
                        bits (15 to 39)
26                      block exponent e from the groups
25 + p                  component p read back from the buffer
27 + p                  shifted right by e, and the round-up bit of
                        rnd(R, e) found
28 + p                  round-up added
29 + p                  saturated to 16 bits
30 + p                  placed in its word
31                      bank 1 word 2 (exponent) written
33, 36, 40              bank 0 words 0, 1, 2 written
43, 46                  bank 1 words 0, 1 written
45                      a close that yields a factor joins the offer queue
======================  =====================================================

The table covers all five updates of the averaging section with one
expression: X - rnd(Z, w) + rnd(Y, w). A 4x1 update with a valid average
takes X = O, Y = N - O and Z = 0, the first 2x2 step X = Z = O and Y = N, the
second step X = O and Y = N (with w = 0 when the first step did not
average), and an update without a valid average X = Z = 0, Y = N and w = 0.

No carry runs through more than 17 bits between two registers, because
synthesis may trade any adder's speed for area down to a ripple chain. Wide
sums therefore stay as a sum and a carry word and are resolved in parts from
the bottom up, and each part takes the carry of the one below a cycle later.

The roundings are folded into that sum. The constant c is 8 for S >= 0 and
7 for S < 0, which makes N = rnd(S x K, 4) a plain shift by 4, plus
16 (2^(w-1) - 1) for w > 0. The parts of cycles p + 3 to p + 5 therefore give
B = Y + 2^(w-1) - 1 directly, with -16 O added in the first of them where
Y = N - O. For w > 0,
rnd(Y, w) is floor(B / 2^w), plus one when the low w bits of B are all ones
and B >= 0. For example, with w = 2, Y = 6 gives B = 7 and rnd = 1 + 1 = 2,
while Y = -6 gives B = -5 and rnd = -2. The sign of B is known only after
its top part, so the round-up enters R as the carry into its bottom part.
Normalization needs no wide adder either. The block exponent takes two
cycles, and rnd(R, e) is the value shifted right by e plus its round-up bit.

Modulo 16 the fixed bank cycles never meet: bank 0 reads in cycles 0, 3 and 6
and writes in 1, 4 and 8, bank 1 reads in 0, 9 and 13 and writes in 15, 11
and 14. Three closes 16 cycles apart therefore share the two banks, and the
next close writes component p into the average buffer in the cycle in which
this close reads it out. While any slot is taken, a close starts only at a
slot boundary. When all three are empty it starts at once. Either way a
close is taken no earlier than its second cycle in the request register,
since the state of its subband is looked up and registered in the first.

A close that goes to averaging waits for the slot boundary, and also while
either of the following holds:

* a close of the same subband is in a slot, in the offer queue or being
  offered, since the new close would read or overwrite an average that is
  not final;
* it yields a factor and four factor closes are already in the slots or the
  offer queue.

A discarded close only changes the subband's state and releases the set. It
is taken in any cycle that is not followed by an accumulator read of slot a,
so the releases keep the order in which the closes were taken.

A factor close is offered from its words in the banks. When the output
register is free, the offer takes the oldest entry of the four-entry queue
(subband and rho), reads the six words into the output register in cycles
that the fixed accesses leave free, and shrinks the six off-diagonal entries
in place, one entry a cycle through two 16 x 9 multipliers, each with a
product stage and two add stages. ``fac_valid`` then rises. Debug reads take
the bank cycles left over after the offer, so a read of a covariance word
returns it before or after a close, never half written.

Measured in a unit simulation of ``mi_average`` with ``fac_ready`` held high.
That simulation is not kept in the repository, and the bench checks the
schedule's results.

=============================================  ========
Figure                                         Cycles
=============================================  ========
close handshake to ``acc_release``             12
spacing of closes that average, back to back   16
close handshake to ``fac_valid``, 4x1          64
``fac_valid`` spacing at one close in 16       16
discarded close, handshake to ``acc_release``  3
=============================================  ========

Workload
--------

The throughput targets are measured by the bench's workload run. It sends
one CSI-IM symbol of four-carrier FFT traffic (35,072 cycles, each carrier's
4,096 bins at one cycle in eight, the 4x1 pattern on all 273 PRBs, 4,368
kept tones) after an earlier occasion that gives the factors. During the
symbol the estimator offers every group of four subbands except group 16,
whose 64 PRBs it offers once the FFT traffic has ended.

=============================  ====================================  =====
Figure                         Meaning                               Bound
=============================  ====================================  =====
tones_dropped                  kept tones lost (TONES_DROPPED over   0
                               APB, and the covariance bit-exact)
whiten_cycles_per_prb          elapsed cycles a PRB at the ``wht_``  10
                               port over group 16, no tone waiting
whiten_port_cycles_per_prb     the same while the tones arrive       none
tones_kept, prbs_whitened      counts at the ports                   4,368
                                                                     and
                                                                     1,092
operand_loop_cycles            LOOP_LATENCY after an isolated PRB    10
=============================  ====================================  =====

Floorplan and clocking
----------------------

The die is the 1.25:1 rectangle of the outline goals, at most 51,100 um2,
with the core 2.16 um inside it. Release 1.0 set its height from the core
area that held the synthesized netlist at a starting utilization of 48%,
capped by the goal's area, with the core height cut down to whole rows
(0.27 um) and the core width rounded to 0.432 um, so that it stays on the
site and M5 track grids. That gave a die of 252.288 x 201.960 um (50,952
um2, 1.2492:1) and a core of 247.968 x 197.640 um. From release 1.1 on the
die and every pin are taken from the release 1.0 abstract instead
(``flow/minicoy_ice/release_pins.txt``, written by ``make release-pins``),
so that the block stays a drop-in replacement at the top, and a smaller
netlist simply starts below 48%. The 1.1 netlist has 17,490 um2 of cells
and 5,618 um2 of macros by the synthesis report (synth-06), 47.2% of the
core. Scan flops, the clock tree and timing repair then add cells on top
of that start.

========================  ==============  ===============================
Macro                     Place           Orientation and pins
========================  ==============  ===============================
estimate bank 0           north-west      MY, pins east
estimate bank 1           north-east      R0, pins west
covariance banks 0 and 1  south, left     MY and R0, facing across 20 um
factor banks 0 and 1      south, right    MY and R0, facing across 20 um
========================  ==============  ===============================

Every macro stands upright and flush with the core edge, so no row beside
it is shorter than 14 um, and a 2 um halo around it is a placement
blockage. The north banks sit on the M4 track just below the core top
(0.024 um under it), because the core top is on the row grid. The FFT pins
are on the west edge, the estimate pins on the north, the whitened outputs
on the east, and the APB, interrupt, scan, clock and reset pins on the
south. In the middle of the south edge ``rst_n``, ``clk``, ``pclk`` and
``presetn`` sit 2 um apart on M5 tracks of their own, the clocks at
twice the width of a signal pin, and no other pin comes within 1 um of
them.

The supply grid has M1 and M2 rails on the 0.54 um row pitch, M5 straps
every 5.4 um, M6 straps every 5.4 um and M7 straps every 10.8 um. The M7
straps are the block's supply pins, and M8 and M9 stay free for the
modem's grid. The macros get their own M5 straps over their M4 supply
pins. Signals route on M2 to M7.

Both clocks enter at the south middle. The tree is built from clock
buffers on the register sinks only, with leaf clusters of up to 40 flops
within 50 um and no dummy loads (cts-06). The SRAMs run behind their own
clock gates. Each gate's clock pin is taken off before the tree is built,
the gate is resized to ICGx5 and moved next to its macro's clock pin, and
it then gets a clock buffer of its own. That buffer is fed from the
register tree net that brings the gate 85 ps ahead of the mean leaf, or
90 ps ahead of the earliest register that launches into the macro where
that is earlier, so that the macro's 50 ps hold requirement costs few hold
cells. After the tree, each scan chain is reordered so that flops on one
clock net follow each other, which keeps most shift hops on one leaf and
saves most of the hold cells that hops across leaves, and between gated
and free registers, would need. The trunk gets a non-default rule of
double spacing at the default widths, since double-width wires broke the
rect-only rule where they met vias, the tree's wire estimate uses M5's
resistance, and the SDC is read again after the tree so that the port
budgets count from the mean clock arrival at the registers. Setup is
repaired at SS and hold at FF. Hold repair may use the kit's delay cells
(HB1xp67 to HB4xp67), which no other repair uses (cts-07), and aims 5 ps
high at scan hops within one leaf, SRAM inputs and clock gate enables,
whose estimate is close to extraction, and 15 ps high elsewhere (hold-01).

In the ``shift`` mode both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` at 1. Every flop becomes a scan flop, and eight chains are
stitched by place after global placement: chains 0 to 6 on ``clk``,
balanced within 5% (2,948 or 2,949 flops in gpl-02), and chain 7 on
``pclk`` (728 flops), so no chain crosses a clock and none needs a lockup
latch. No chain ends on the first stage of a synchronizer. The clock gates
are ``mi_clock_gate`` wrappers around the kit's ICG, with the test enable
on ``scan_en``.

Resets
------

``rst_n`` (clk) and ``presetn`` (pclk) are active low and asynchronous at the
pins. Each is synchronized by two flops into its own domain, and every
register resets synchronously from its domain's synchronized reset. A domain
is in reset from the second rising edge of its clock after its reset pin
falls until the second rising edge after it rises. Each reset must be held
low for at least 20 ns (four pclk periods), which covers the synchronizers of
both domains and the clearing of every handshake.

While the compute domain is in reset, ``est_ready`` and ``wht_valid`` are low
and FFT REs are ignored. While either domain is in reset, both ends of every
handshake between the domains are held idle. When a reset ends, the APB
domain sends its whole configuration again, arm bits included, so the engine
and the APB registers agree after a reset of either domain alone. The APB
registers stay readable and writable while only ``rst_n`` is asserted,
and the engine takes the values once its reset ends. The exception is a
``MEM_ADDR`` write, which is refused while ``STATUS`` bit 1 is set. That bit
follows the compute domain's reset through a second synchronizer. It rises
at the second pclk edge after the domain enters reset and falls at the
second pclk edge after the domain leaves it, one edge later in either case
if the synchronizer's first stage resolves late. A ``MEM_ADDR`` write whose
access phase begins up to one pclk cycle after the domain enters reset
(two, with a late first stage) therefore completes without error, and its
read is served after the reset (Memory reads). One whose access phase
begins up to one pclk cycle after the domain leaves reset (two) is refused.
While the APB domain is in reset, every APB access completes with
``apb_pslverr`` high and changes nothing.

A compute reset clears every per-subband valid bit, so whitening after it
uses the identity until new factors are written. A reset of the APB domain
alone cuts every occasion in progress, since the configuration returns to
its reset values. A 2x2 occasion cut after its first symbol leaves the
average invalid and the step set, so the next occasion of that subband
starts a new average.

Clock-domain crossings
----------------------

Every signal between ``pclk`` and ``clk`` passes through ``mi_cdc``. A single
bit crosses in ``mi_sync``, two plain flops without reset whose first stage
sees only the foreign signal and drives only the second stage. Wider data
never goes through a synchronizer. It waits in a register of the sending
domain that cannot change while its handshake is busy, and the receiving
register loads it only in the cycle in which the synchronized request or
acknowledge first shows. The enable or clock gate of every receiving
register comes from that synchronizer.

The three handshakes are four-phase. The sender loads its held register and
raises its request in the same cycle, and only when the request and the
synchronized acknowledge are both low. The receiver takes the data and raises
its acknowledge in the cycle in which the request first shows. The sender
drops the request when it sees the acknowledge, and the receiver drops the
acknowledge when it sees the request fall. A reset that forces a request low
therefore looks like the end of a transfer, never like a new one.

The table lists every crossing by the register names inside ``mi_cdc``.

==================================  ================================  ============  ========================
Source (domain)                     Destination (domain)              Scheme        Synchronizer
==================================  ================================  ============  ========================
``rst_n`` pin                       ``clk_running`` (clk)             reset         ``u_sync_rst``
``presetn`` pin                     ``pclk_running`` (pclk)           reset         ``u_sync_preset``
``pclk_running`` (pclk)             ``apb_running`` (clk)             synchronizer  ``u_sync_apb_state``
``clk_running`` (clk)               ``compute_running`` (pclk)        synchronizer  ``u_sync_compute_state``
``cfg_req`` (pclk)                  ``cfg_req_sync`` (clk)            synchronizer  ``u_sync_cfg_req``
``cfg_ack`` (clk)                   ``cfg_ack_sync`` (pclk)           synchronizer  ``u_sync_cfg_ack``
``cfg_hold`` (pclk), 91 bits        ``cfg_current`` (clk)             qualified     ``u_sync_cfg_req``
``mem_request`` (pclk)              ``mem_request_sync`` (clk)        synchronizer  ``u_sync_mem_req``
``mem_served`` (clk)                ``mem_served_sync`` (pclk)        synchronizer  ``u_sync_mem_ack``
``mem_hold`` (pclk), 10 bits        ``mem_bank``, ``mem_addr`` (clk)  qualified     ``u_sync_mem_req``
``mem_word`` (clk), 64 bits         ``mem_data`` (pclk)               qualified     ``u_sync_mem_ack``
``count_req`` (pclk)                ``count_req_sync`` (clk)          synchronizer  ``u_sync_count_req``
``count_ack`` (clk)                 ``count_ack_sync`` (pclk)         synchronizer  ``u_sync_count_ack``
``snapshot`` (clk), 416 bits        ``counter_copies`` (pclk)         qualified     ``u_sync_count_ack``
``snapshot_changed`` (clk), 4 bits  ``copies_changed`` (pclk)         qualified     ``u_sync_count_ack``
==================================  ================================  ============  ========================

Held data is launched at the same edge as its request, and the receiver
loads it at the third receiving edge after that at the earliest, which is
more than two receiving periods later. The 1.0 ns limit on every path between
the domains therefore leaves at least one ``clk`` period of margin.

Configuration
~~~~~~~~~~~~~

APB writes land in the registers of ``mi_apb_regs``. A write to ``CTRL``,
``WEIGHTS`` or a ``CARRIER`` register marks the set dirty. When the handshake
is idle, ``cfg_hold`` takes the whole set with every width limited to 273,
and the mark is cleared unless another write lands in the same cycle. The
``clk`` end loads every ``cfg_`` output from ``cfg_hold`` in one cycle.
``STATUS`` bit 0 is high while the set is dirty or the request is up.

From an idle handshake, ``STATUS`` bit 0 falls four pclk cycles after the
write. A write that just misses a transfer waits for that round trip, and
then bit 0 falls at most 12 pclk cycles after the write, counting one extra
edge at every synchronizer. Note that ``STATUS`` bits 0 and 1 learn of a
compute reset two or three pclk cycles late, so bit 0 can read 0 in that gap
when a transfer completes just as the reset starts.

Memory reads
~~~~~~~~~~~~

A ``MEM_ADDR`` write with no read pending loads ``mem_hold`` and raises the
request. The ``clk`` end copies bank and address to ``mem_bank`` and
``mem_addr`` and pulses ``mem_req`` in the next cycle, and they hold until
``mem_done``. On ``mem_done`` the word is kept in ``mem_word`` and the
acknowledge rises, so that the pclk end loads ``MEM_DATA`` and clears the
pending bit.

The pclk domain learns of a compute reset only through
``u_sync_compute_state``, so a ``MEM_ADDR`` write can be accepted after the
compute domain has entered reset. A compute reset therefore keeps a pending
read at the pclk end (``mem_busy`` and ``mem_hold``). While ``STATUS`` bit 1
is set the request is held low, and once the bit has fallen and the
acknowledge is low the request rises again, so the ``clk`` end serves the
read after the reset and ``MEM_DATA`` gets the word that was asked for.
``MEM_STATUS`` bit 0 stays high through the reset. A ``MEM_ADDR`` write
while ``STATUS`` bit 1 is set, like one while a read is pending, completes
with ``apb_pslverr`` high and changes nothing. An APB reset cancels a
pending read, but it cannot take back a read that the core has started,
because the core holds the address until ``mem_done``. The ``clk`` end
therefore waits for that ``mem_done``, drops the word, and only then serves
a new request.

Counter copies
~~~~~~~~~~~~~~

The pclk end asks for a snapshot over and over. The ``clk`` end loads all 13
counters into ``snapshot`` in one cycle, so the 13 copies always come from
the same ``clk`` cycle. One round trip takes about eight pclk cycles, and a
copy lags its counter by at most about 12 pclk cycles. The copies are 0 while
either domain is in reset, and ``mi_apb_regs`` reads them as 0 while
``STATUS`` bit 1 is set.

For ``IRQ_STATUS``, the ``clk`` end compares each of the four interrupt
counters with the value it sent last, or with 0 after a reset, and sends a
change flag with the snapshot. The flag is set when the counter differs and
is not 0, which is exactly when its copy will change to a value other than
0. ``IRQ_STATUS`` is set in the cycle after the copy changes.

Reset of the handshakes
~~~~~~~~~~~~~~~~~~~~~~~

Each reset pin feeds only the data input of its synchronizer's first stage.
``clk_rst`` and ``pclk_rst`` are the inverted synchronizer outputs, and
``apb_in_reset`` and ``compute_in_reset`` carry each domain's state to the
other through one more ``mi_sync``. The ``clk`` ends of the handshakes are
held idle by ``clk_rst`` or ``apb_in_reset``, and the pclk ends by
``pclk_rst`` or ``compute_in_reset``. For the memory read,
``compute_in_reset`` only holds the request low and keeps a pending read
(Memory reads). The held registers have no reset and
are loaded only by a running, idle pclk end, so they stay still while a
stale request passes through a synchronizer. While the pclk end is held the
set stays dirty, and it is sent again as soon as both domains run.

A reset must keep each end held until the synchronizers between the two ends
have flushed. With Tc = 1.017 ns and Tp = 5 ns, and a reset pin low for W:

==================  ===============================================  ===============================
Reset               Last stale signal is gone                        Running again, at the earliest
==================  ===============================================  ===============================
``rst_n`` alone     request at the ``clk`` end, 4 Tc + 3 Tp          ``clk`` end, W + 2 Tc
``presetn`` alone   acknowledge at the pclk end, 3 Tc + 5 Tp         pclk end, W + 2 Tp
==================  ===============================================  ===============================

Both times count from the falling pin. The first case needs W > 2 Tc + 3 Tp
= 17.0 ns and the second W > 3 Tc + 3 Tp = 18.1 ns. The minimum of 20 ns
leaves 1.9 ns over the tighter case. When both resets fall together, each
end is held at least as long as in the case of its own reset alone.
