Verification
============

The testbench ``minicoy_ice_tb`` checks ``minicoy_ice`` at its ports only.
Expected results come from the reference model: ``tests/cases`` holds a
script, the generator matrices and the expected memory words and whitened
columns of each case (the formats are in Test cases, under ``tests/cases``). The
bench executes a case script, expands the FFT traffic and the channel
estimates with the same generator as the model, and compares every
covariance and factor word read through the APB memory window and every
whitened column with the model. Directed parts that the model does not
describe are checked against rules of Minicoy-ICE interface that need no
arithmetic, for example the identity factor, which returns an estimate
unchanged.

Testbench
---------

The bench is written in SystemVerilog for Verilator (``--binary
--timing``) and has seven files.

========================  ==================================================
File                      Contents
========================  ==================================================
``tb/minicoy_ice_tb.sv``  clocks, resets, the design, reset window checks,
                          the case loader and script interpreter
``tb/mi_tb_tests.svh``    the runs, included in the top module
``tb/mi_tb_apb.sv``       APB master
``tb/mi_tb_fft.sv``       FFT stream driver with the keep rule of the ingest
``tb/mi_tb_est.sv``       estimate link driver
``tb/mi_tb_wht.sv``       whitened link monitor, ``wht_ready`` policy and
                          rate measurement
``tb/mi_tb_pkg.sv``       register map, error reporting and the generator
========================  ==================================================

``clk`` runs at the period given by ``+period_ns`` (1.01725 ns by default)
and ``pclk`` at 5 ns from a start offset between 0.7 and 4 ns that the seed
selects, so the phase between the clocks keeps moving. Every run starts
with both resets held for their minimum length of 20 ns. Random choices
come from the bench's own xorshift sequence, seeded by ``+seed``.

A counter is read 1,400 cycles after the traffic that moves it: 1,000 for
closes and factorizations to finish, as the model's scripts allow, and 400
for the copy in the APB domain, which follows within 64 ``pclk`` cycles.

The bench drives its inputs and samples the outputs at falling clock edges,
which keeps it free of races with the design under Verilator and in
zero-delay gate simulation. A domain is taken to be in reset from the
second rising edge of its clock after the reset pin falls until the second
rising edge after it rises. In that window ``est_ready`` and ``wht_valid``
must be low in every cycle, ``est_ready`` must be high in the first cycle
after a compute reset (the banks are empty), and ``irq`` must be low in the
first ``pclk`` cycle after an APB reset. These checks are always on.

The whitened monitor compares each column with the next expected one
(tags, ``wht_last``, ``wht_epoch`` among the epochs that the model allows,
and the data for that epoch) and checks that every ``wht_`` output holds
while ``wht_valid`` is high and ``wht_ready`` low. A watchdog ends every
run, and every error prints what was expected and what was seen. The last
line of a run is ``BENCH PASS`` or ``BENCH FAIL``.

Running
-------

``make bench`` builds the bench with the RTL files of ``design.json`` and
the cell models in ``tb/cells``, runs every entry of the bench's plusargs
list from the project root with ``+period_ns`` of ``clk`` added, and
prints one line per run and a closing count. Logs are in ``build/bench``.
A single run is repeated with, for example::

    build/bench/obj/minicoy_ice_tb +test=resets +seed=5 +period_ns=1.01725

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 34 38 16

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - Case ``workload``: two 4x1 occasions of full four-carrier FFT traffic
       (35,072 cycles each, bin k of carrier c in cycle 8k + 2c). Groups 0 to
       15 and 17 are offered during the second occasion, group 16 (64 PRBs)
       after it.
     - Every covariance and factor word after each occasion, every whitened
       column by its epoch, all counters. ``LOOP_LATENCY`` reads 10 for the
       last PRB and 10 as the largest since reset. The figures below.
     - DR-1, DR-2, R2-1, R2-2, R2-4, sustained workload, bit-exact results
   * - ``pivots``
     - Case ``pivots``, then one PRB of subband 0 with nothing else running.
     - Words and columns of the case. ``LOOP_LATENCY`` after the isolated PRB
       is 1 to 10 and below the port latency from ``est_last`` to the first
       column, and its largest since reset is at most 10.
     - DR-8, operand loop bound
   * - ``twobytwo``
     - Case ``average_2x2``. Then the first symbols of its first occasion, a
       compute reset, the second symbols, and the first occasion again from its
       seeds. After one more compute reset, case ``average_low``, and after a
       third, case ``mixed``.
     - Words, columns and counters of the three cases. No tone kept and no
       close after the reset. The replayed occasion gives the case's first
       averages, as after power-up. In ``mixed`` carriers 0 and 2, and 1
       and 3, run different patterns in the same symbols, and every close
       must follow the pattern of its own carrier.
     - DR-3, R2-3, patterns mixed across carriers
   * - ``narrow``
     - Case ``narrow``: widths of 106, 300, 100 and 51 PRBs, with last subbands
       of 10, 1, 4 and 3 PRBs.
     - Words, columns and counters, so the 16/n scaling of the short last
       subbands.
     - R2-1
   * - ``short``
     - Case ``short``: REs missing from a subband, a compute reset in
       mid-symbol.
     - Short closes discarded, invalid subbands whitened with the identity.
     - DR-7
   * - ``toneburst``
     - Case ``narrow`` with only the bins that matter sent: bursts of 16 tones
       at one RE a cycle, 128 cycles apart. A burst into an empty FIFO cannot
       reach the drop level, and the gap covers the covariance of the burst and
       a close of four carriers.
     - Words and counters of the case, no drop, ``COV_CYCLES`` / ``TONES_KEPT``
       from 2.5 to 2.55.
     - DR-4
   * - ``backpressure``
     - Case ``workload`` with ``wht_ready`` low for 1 to 48 cycles and high for
       1 to 32, and the words checked after the second occasion only. Once,
       ``wht_ready`` is held after PRB 1 of a subband until the stream has
       passed the subband's close by 128 bins. Meanwhile covariance and factor
       words of the subbands being closed are read through the memory window.
       Last, after a compute reset, a carrier of one PRB closes subband 0
       twice within a few cycles, once with the lanes idle and once while
       PRBs of subband 0 are whitened without pause.
     - Every word and column, no drop. The held subband shows the old epoch at
       PRB 0 and the new one at PRB 15. Each word read during the closes is
       that of the first occasion or that of the second, and both are seen.
       After the two quick closes ``FACTORS`` reads 2, and the six factor
       words with whitening equal those without.
     - DR-5, R2-2, requests that meet
   * - ``resets``
     - Case ``pivots``, then ``presetn`` at bin 100 of a four-carrier occasion
       with one RE every 6 cycles, so that some carriers bring no RE during the
       reset, while a bank is whitened, ``rst_n`` at column 21 of a subband of
       a fill while another bank is whitened and an occasion arrives, a quiet
       ``rst_n`` followed by the case without its configuration writes, and
       both resets in traffic followed by the whole case.
     - First access after each reset. After ``presetn``: ``OCCASIONS_CUT`` = 4,
       registers at their reset values, no tone kept while unarmed, stored
       words and factors kept. After ``rst_n``: a column taken in the first
       cycle, only the PRBs complete after the reset whitened (identity, epoch
       0), counters cleared, and the case passes on the configuration that the
       registers hold.
     - DR-6, DR-7, DR-9, resets in traffic
   * - ``reset_min``
     - 129 resets of 20 ns after a write of ``CARRIER0``, at 43 offsets from 0
       to 90 ns, for ``rst_n``, ``presetn`` and both. Each write changes the
       width, l0 and k0, so a stale configuration keeps no tone.
     - First access after each reset (an APB read or an estimate column in the
       first cycle), ``STATUS[0]`` clears, registers as the reset leaves them,
       tones kept and closes exactly as the APB registers name.
     - DR-6, DR-9, resets at their minimum length in each cycle of a transfer
   * - ``reset_random``
     - Random initial values in the design (``+verilator+rand+reset+2``),
       random configuration and traffic, then ``rst_n``, ``presetn`` and both
       at 20 ns, in random order and at random times.
     - Quiet windows, first APB access, registers and counters after each
       reset, then case ``short`` bit-exact.
     - DR-6, DR-9, resets from a random start state
   * - ``registers``
     - Every register, patterns on the RW registers, writes to RO registers and
       outside the map, a second ``MEM_ADDR`` write, each interrupt source: a
       cut occasion, subbands with antennas 2 and 3 silent (one of them right
       after the cut occasion of its carrier), a column outside its group, and
       200 tones at one RE a cycle. Then a width change and a cleared arm bit
       during an occasion, a width of 0, APB accesses during a long compute
       reset, a ``MEM_ADDR`` write just as a compute reset starts, and reads
       and writes inside and outside the map during a long APB reset.
     - Reset values, exact RW fields, RO writes ignored, ``apb_pslverr``
       outside the map and on the second ``MEM_ADDR`` write, ``STATUS[0]`` set
       by the write and cleared within 16 ``pclk`` cycles, each counter and its
       ``IRQ_STATUS`` bit, W1C, ``irq`` as the enabled bits. Four dead pivots
       show that sums start again after a cut. The running occasion keeps its
       width and finishes after its arm bit is cleared, and a width of 0 keeps
       nothing. During the compute reset ``STATUS[1]`` is set, counters read 0,
       registers take writes, a ``MEM_ADDR`` write completes with an error
       and changes nothing, and ``MEM_DATA`` keeps the word read before the
       reset. A ``MEM_ADDR`` write whose access phase follows the fall of
       ``rst_n`` by less than one pclk cycle, with the compute domain already
       in reset, either completes with an error and changes nothing, or
       completes without error and leaves its own word in ``MEM_DATA`` once
       the reset is over. During the APB reset every read and write, inside
       the map and outside it, completes with ``apb_pslverr`` high, and the
       registers are unchanged afterwards.
     - register map, interrupt, configuration transfer
   * - ``estlink``
     - Three groups with the output held, bad tags, a shuffled group with a
       missing and a repeated column, the same group twice, random gaps and
       ``wht_ready``.
     - ``est_ready`` low with both banks busy, three tag errors, columns at
       their tags, the incomplete PRB skipped, the repeated column overwriting,
       identity results.
     - DR-7, estimate link

Figures
-------

The workload run prints the figures of the specification's throughput
targets, the pivots run prints the operand loop and the toneburst run the
covariance rate.

================================  ==========================================================  ===========
Figure                            Meaning                                                     Bound
================================  ==========================================================  ===========
``tones_dropped``                 ``TONES_DROPPED`` at the end, which must agree with the     0
                                  covariance words
``whiten_cycles_per_prb``         cycles from the first column of the first PRB of group 16   10
                                  to that of its last PRB, over 63
``whiten_port_cycles_per_prb``    the same over the PRBs that leave while the second          reported
                                  occasion's REs arrive
``tones_kept``                    kept REs sent in the second occasion                        4,368
``prbs_whitened``                 PRBs at the ``wht_`` port from the second occasion's        1,092
                                  groups
``operand_loop_cycles``           ``LOOP_LATENCY[7:0]`` after the isolated PRB                10
``covariance_cycles_per_tone``    ``COV_CYCLES`` / ``TONES_KEPT``                             2.5 to 2.55
================================  ==========================================================  ===========

Mutants
-------

The sign-off mutant check (``signoff run signoff/minicoy_ice.toml --only
mutants``) must catch 26 of the 30 mutants drawn over all modules and 14 of
the 20 drawn in control logic. The draw follows the RTL. On the release 1.2
RTL it catches 29 of 30 and 18 of 20 (signoff-10), and so does the
release 1.3 RTL, which release 1.4 keeps (signoff-12, signoff-15). The table lists the
survivors by the check's own numbers.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Outcome
   * - 2
     - ``hit_first`` of ``mi_accum`` no longer cleared by the compute reset
     - Not observable. ``cov_valid`` is cleared at the first edge of a
       reset, so the hits are 0 from the second edge on. The one stray
       write that the mutant allows lands in a set whose fresh bits the
       reset holds at 1, so the next product of that entry replaces it.
   * - 91
     - ``phase == PhaseNew`` dropped from ``marker_skip`` in ``mi_sequencer``
     - Not observable. The phase leaves ``PhaseNew`` only for a tone at the
       head, and while it is elsewhere the only pop moves the head to the next
       tone. The head is therefore never a marker outside ``PhaseNew``.
   * - 109
     - ``second_to_ring`` stuck at 1 for ring slot 4 of ``mi_ingest``
     - Not caught, and observable by our reading. Slot 4 is then written
       whenever the write pointer stands at slot 3. It holds an entry still
       to be read at that moment only when the tone FIFO holds 27 or 28
       entries, and that entry is then lost unless a pop takes it in the
       same cycle. No bench run reaches that state at that pointer. A test
       for it needs a new case in the locked testbench, so the mutant stays
       open.

Earlier draws left survivors that better tests now catch. The largest
``LOOP_LATENCY`` since reset is held to 10 by ``workload`` and ``pivots``
(a mutant of the whitening issue tokens made one loop read 13), case
``average_low`` keeps the stored exponent at 6 so that the rounding of
rnd(O, w) in a 2x2 close reaches the mantissas, and case ``mixed`` in
``twobytwo`` runs carrier 2 as 2x2 beside a 4x1 carrier 0, which catches a
marker that takes another carrier's pattern bit.

Unread registers
----------------

``make dead-registers`` runs ``scripts/dead_registers.py`` on
``build/minicoy_ice/synth.v``, so ``make synth`` must come first. We read
that netlist because the floorplan stage replaces every flop by a scan flop
and then chains each one to the next, after which no register looks unread.
The script takes the pin directions from the kit's Liberty and walks back
from every output port and every macro input through all cells, clock pins
and clock gates included. A register that the walk never reaches is listed
under its RTL name with its bits, so one that only feeds itself, or only
other unreached registers, shows up. It stops with an error on a line that it
cannot parse, a cell without Liberty or a netlist without registers. With
``DEAD_REGISTERS_ARGS=--fail-on-dead`` any listed register also fails the
target. ``make checks-selftest`` gives it the hand-written netlists in
``tests/cases/checks/dead_registers``: ``one_dead.v`` must list
``spare_count[0]`` alone and fail, and ``garbled.v`` must stop at line 33.

On the synthesis of release 1.0 and of every step below, the script lists no
register (22,549 of 22,549 reached before, 21,989 of 21,989 after, runs
synth-04 and synth-06). Synthesis already removes a register that nothing
reads at all. What is left unused hides behind a select that reaches a port
in the netlist but never passes the register on for any value that the
design produces. We found those by reading the readers in the RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 7 43 20

   * - Register
     - Bits
     - Why unused
     - Outcome
   * - ``u_accum.g_set[c].g_entry[e].value[63:32]``, e = 0, 2, 5, 9
     - 512
     - Q half of a diagonal covariance sum. The products x_i conj(x_i) have
       zero Q, and ``mi_average`` keeps the Q of ``acc_data`` for
       off-diagonal entries only (``OFF_DIAGONAL``).
     - Removed. The entry keeps 32 bits and reads with Q = 0.
   * - ``u_average.fac_matrix``, Q of entries 0, 2 and 5
     - 48
     - ``mi_factor_regs`` takes only the I half of a diagonal entry, and the
       shrink reads entries 1, 3, 4, 6, 7 and 8. Synthesis kept them
       because the shrink's part-select at a variable offset can address
       entries 0 to 8.
     - Removed, as below.
   * - ``u_average.fac_matrix[319:304]``, Q of entry 9
     - 16
     - As above. The part-select never reaches entry 9, so synthesis
       already removed it.
     - Removed from the RTL as well. A diagonal entry of ``fac_matrix``
       now keeps 16 bits.
   * - ``u_sequencer.u_program.align[n][3]``, n = 0 to 3
     - 4
     - The pivot narrowing reads the sign and the low three bits of the
       signed alignment shift.
     - Kept in the RTL as one signed value. Synthesis removes the bit, so it
       costs no cell.

No register was kept for a test or debug reader. The counters,
``LOOP_LATENCY`` and the memory window serve APB reads, so they reach
``apb_prdata`` and are not candidates.

Open points
-----------

Only the whitened columns of the identity are checked without the model,
so the directed parts of the reset runs compare data only where the
identity applies or a case command is replayed. The random traffic of
``reset_random`` is checked for protocol only. Scan shift is not driven
here (``scan_en`` and ``test_mode`` are held at 0).
