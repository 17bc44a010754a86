Minicoy-ICE interface
=====================

This page specifies what is seen at the ports and registers of
``minicoy_ice``, fully enough to verify the block from its ports. The
arithmetic behind the results is in Minicoy-ICE specification.

Ports
-----

Every data port is registered at its pin inside the block. Samples are
12-bit two's complement, and antenna a of a 96-bit word holds I in bits
[24a+11:24a] and Q in bits [24a+23:24a+12].

==================  =====  =====  ======  =====================================
Port                Dir    Width  Clock   Function
==================  =====  =====  ======  =====================================
clk                 in     1              compute clock, 983.04 MHz
rst_n               in     1              compute reset, active low
pclk                in     1              APB clock, 200 MHz
presetn             in     1              APB reset, active low
fft_valid           in     1      clk     an RE is presented
fft_carrier         in     2      clk     carrier of the RE
fft_symbol          in     4      clk     OFDM symbol of the RE within the slot
fft_subcarrier      in     12     clk     FFT bin, 0 to 4095
fft_data            in     96     clk     four antennas of the RE
est_valid           in     1      clk     an estimate column is presented
est_ready           out    1      clk     the column is taken at this edge
est_data            in     96     clk     four antennas of one port column
est_subband         in     7      clk     subband, 0 to 71
est_prb             in     4      clk     PRB within the subband, 0 to 15
est_port            in     2      clk     port column, 0 to 3
est_last            in     1      clk     last column of a four-subband group
wht_valid           out    1      clk     a whitened column is presented
wht_ready           in     1      clk     the column is taken at this edge
wht_data            out    96     clk     four whitened outputs of one column
wht_subband         out    7      clk     subband of the column
wht_prb             out    4      clk     PRB within the subband
wht_port            out    2      clk     port column
wht_last            out    1      clk     last column of a bank
wht_epoch           out    1      clk     epoch bit of the factor used
apb_psel            in     1      pclk    APB select
apb_penable         in     1      pclk    APB enable
apb_pwrite          in     1      pclk    APB write
apb_paddr           in     12     pclk    APB byte address
apb_pwdata          in     32     pclk    APB write data
apb_prdata          out    32     pclk    APB read data
apb_pready          out    1      pclk    always 1
apb_pslverr         out    1      pclk    error response
irq                 out    1      pclk    interrupt, active high, level
scan_en             in     1      both    scan shift enable
test_mode           in     1      both    test mode
scan_in             in     8      both    scan chain inputs
scan_out            out    8      both    scan chain outputs
==================  =====  =====  ======  =====================================

In functional operation ``scan_en`` and ``test_mode`` are held at 0.

FFT tones
~~~~~~~~~

An RE is taken at each rising edge of ``clk`` where ``fft_valid`` is high.
There is no back-pressure. Which REs are kept, and when a subband closes,
is given in the ingest section of Minicoy-ICE specification. REs are ignored while the
compute domain is in reset.

Channel estimates
~~~~~~~~~~~~~~~~~

A column is transferred at a rising edge of ``clk`` where ``est_valid`` and
``est_ready`` are both high. The estimator sends the columns of one group
of four subbands (subbands 4g to 4g+3) and marks the last with
``est_last``. The block fills one estimate bank with the group while it
whitens the other.

The first column after a bank becomes free sets the bank's group to
``est_subband / 4``. A column whose subband lies outside that group, or is
72 or above, is taken, counted in ``EST_TAG_ERRORS`` and not written. A
column with ``est_last`` ends the fill and queues the bank for whitening.
``est_ready`` is low while both banks are full or being whitened, and while
the compute domain is in reset. A PRB is whitened only if all four of its
port columns arrived in the fill. A column sent twice in one fill
overwrites the first.

Whitened channels
~~~~~~~~~~~~~~~~~

A column is transferred at a rising edge of ``clk`` where ``wht_valid`` and
``wht_ready`` are both high. While ``wht_valid`` is high and ``wht_ready``
low, every ``wht_`` output holds. A bank is whitened in order of subband,
PRB and port, four columns a PRB, and ``wht_last`` marks the last column of
the bank. Output g_i of a column is in antenna slot i of ``wht_data``.

``wht_epoch`` is the epoch bit of the subband's factor when the PRB loaded
it. The bit is 0 after a compute reset and toggles at every factor write of
the subband, so a checker that knows the factors in order of writing can
tell which one was used. A PRB whitened with the identity reports the
subband's epoch bit as it stands. ``wht_ready`` never stalls the lanes: a
PRB starts only when the output FIFO has room for its four columns.

APB
---

The APB slave follows the AMBA 3 APB protocol with no wait states
(``apb_pready`` is always 1). Read data is registered from the address in
the setup phase and is valid in the access phase. ``apb_pslverr`` is high
in the access phase of an access to an address outside the map, of a write
to ``MEM_ADDR`` while a memory read is pending or ``STATUS`` bit 1 (compute
domain in reset) is set, and of every access whose access phase falls while
the APB domain is in reset. Such a transfer changes nothing. The first
access whose access phase follows the end of either reset completes as
usual, except a ``MEM_ADDR`` write while ``STATUS`` bit 1 still reads 1, up
to two pclk cycles after a compute reset ends. Because ``STATUS`` bit 1
learns of a compute reset through a synchronizer, a ``MEM_ADDR`` write can
also complete without error in the first pclk cycle or two of the reset,
and its read is then served when the reset ends. Writes to read-only
registers are ignored without error. Unused bits read 0. A write of 1 to an ``IRQ_STATUS`` bit in the cycle in which its
event sets the bit leaves it set.

=======  ==============  ====  ============================================
Address  Register        Type  Contents
=======  ==============  ====  ============================================
0x000    ID              RO    0x4D494345
0x004    CTRL            RW    [3:0] arm bit of each carrier
0x008    WEIGHTS         RW    [2:0] average shift w, [15:8] shrink weight
                               rho, [19:16] output gain G
0x010    CARRIER0        RW    [8:0] width in PRBs, [9] pattern (0 4x1,
                               1 2x2), [13:10] first symbol l0, [19:16]
                               subcarrier offset k0
0x014    CARRIER1        RW    as CARRIER0
0x018    CARRIER2        RW    as CARRIER0
0x01C    CARRIER3        RW    as CARRIER0
0x020    STATUS          RO    [0] configuration not yet taken by the
                               engine, [1] compute domain in reset, [2]
                               memory read pending
0x024    IRQ_STATUS      W1C   [0] tone dropped, [1] estimate tag error,
                               [2] dead pivot, [3] occasion cut
0x028    IRQ_ENABLE      RW    [3:0] enables of IRQ_STATUS
0x040    TONES_KEPT      RO    tones written into the tone FIFO
0x044    TONES_DROPPED   RO    kept tones lost at a full FIFO
0x048    CLOSES_FULL     RO    subband closes taken into the average
0x04C    CLOSES_SHORT    RO    subband closes discarded
0x050    OCCASIONS_CUT   RO    occasions cut before their last close
0x054    DEAD_PIVOTS     RO    pivots below the floor
0x058    ZERO_SUBBANDS   RO    factorizations of an all-zero subband
0x05C    FACTORS         RO    factor writes
0x060    PRBS_WHITENED   RO    PRBs whitened
0x064    IDENTITY_PRBS   RO    PRBs of a subband with no valid factor
                               (a PRB of an all-zero subband does not
                               count)
0x068    EST_TAG_ERRORS  RO    estimate columns with a bad tag
0x06C    LOOP_LATENCY    RO    [7:0] last operand loop in cycles, [15:8]
                               largest since reset
0x070    COV_CYCLES      RO    lane cycles spent on covariance
0x080    MEM_ADDR        RW    [7:0] word address, [9:8] bank (0, 1
                               covariance, 2, 3 factor); a write starts a
                               read of that word
0x084    MEM_STATUS      RO    [0] memory read pending
0x088    MEM_DATA_LO     RO    bits [31:0] of the last word read
0x08C    MEM_DATA_HI     RO    bits [63:32] of the last word read
=======  ==============  ====  ============================================

Every RW register resets to 0 on ``presetn``. A width above 273 acts as
273, and a width of 0 never starts an occasion.

Counters are 32 bits, count in the compute domain, wrap, and are cleared by
``rst_n``. An APB reset adds one to ``OCCASIONS_CUT`` for each occasion in
progress that it ends. The APB domain holds a copy of each counter, which
follows the engine's count within 64 pclk cycles and reads 0 while the
compute domain is in reset. ``IRQ_STATUS`` bit n is set when the copy of its counter
(``TONES_DROPPED``, ``EST_TAG_ERRORS``, ``DEAD_PIVOTS``, ``OCCASIONS_CUT``)
changes to a value other than 0. ``irq`` is high while any enabled status
bit is set.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

``CTRL``, ``WEIGHTS`` and the ``CARRIER`` registers are copied to the
engine as one set. A write to any of them starts a transfer, and
``STATUS`` bit 0 is high from that write until the engine holds the set
that includes it. A transfer takes at most 16 pclk cycles when neither
domain is in reset. Writes during a transfer are sent in the next one.

Where requests meet
-------------------

==========================================  ================================
Case                                        Outcome
==========================================  ================================
Memory read of a covariance word during a   The read waits for a free bank
close of that subband                       cycle. It returns the word
                                            before or after the close, never
                                            a mix. The order is free.
Factor write of a subband while a           Loading the six words and
whitening PRB loads that subband's factor   writing them exclude each other.
                                            The PRB uses the old or the new
                                            factor whole, and ``wht_epoch``
                                            tells which.
Configuration transfer during an occasion   Pattern, symbol, offset and
                                            width apply from the carrier's
                                            next occasion. w and rho are
                                            taken when a close starts, G
                                            when a factorization starts.
                                            Clearing an arm bit starts no
                                            new occasion and lets the
                                            running one finish.
Estimate column while both banks are busy   ``est_ready`` is low until the
                                            whitened bank is released.
Estimate fill of a group still being        Allowed. The banks are
whitened in the other bank                  independent.
APB access during a compute reset           Registers read and write as
                                            usual. Counters read 0. A
                                            write to ``MEM_ADDR`` while
                                            ``STATUS`` bit 1 is set
                                            completes with ``apb_pslverr``
                                            high and changes nothing. A
                                            memory read that is pending
                                            during the reset stays pending
                                            and is served when the reset
                                            ends. The configuration is
                                            sent when the reset ends.
APB reset alone                             Every APB access completes with
                                            ``apb_pslverr`` high and
                                            changes nothing. The
                                            configuration returns to its
                                            reset values, every occasion in
                                            progress is cut, and the engine
                                            keeps its stored averages and
                                            factors.
Compute reset alone                         All per-subband state is
                                            cleared, the estimate banks are
                                            emptied, and the APB registers
                                            keep their values, which are
                                            sent again when it ends.
==========================================  ================================
