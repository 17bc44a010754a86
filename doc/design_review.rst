Design review
=============

The plan was reviewed before any design work by reading it against the
requirements, with concrete cases worked through it: ordinary operation,
limits and mode changes, and budgets. A second reading of the plan added
cases R2-1 to R2-4. Each row gives the case that broke the plan, its
severity, the fix now in the specification, and the run that covers it. Run
names are the bench's ``+test=`` values (Minicoy-ICE verification).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Four-carrier 4x1 tones need 1.25 MACs a cycle. Whitening at 10
       cycles a PRB takes all four lanes, so with tones served the port
       sees about 14.5 to 17 cycles a PRB. A figure of grant cycles per
       PRB would read 10 by construction and hide this.
     - high
     - Shared-lane schedule stated. ``whiten_cycles_per_prb`` is elapsed
       cycles per PRB at the ``wht_`` port over a bank whitened with no
       tone waiting (bound 10), and ``whiten_port_cycles_per_prb`` during
       tone arrival is reported beside it.
     - workload
   * - DR-2
     - One row sum a cycle makes whitening 16 cycles a PRB (rows of 1 to
       4 products, 16 outputs).
     - high
     - Lane p takes port column p, W(i,j) is broadcast and each lane
       accumulates its own row, so rows take 1 + 2 + 3 + 4 = 10 cycles.
       A row-to-column turn in ``mi_whiten_out``.
     - workload
   * - DR-3
     - A 2x2 occasion needs the half sums of all 72 subbands between its
       symbols: 720 words against 160 spare.
     - high
     - Two-step close in the stored average, one average per occasion,
       rounding of the intermediate value defined by the model.
     - twobytwo
   * - DR-4
     - With only the FIFO head visible, covariance takes 3 cycles a tone
       and a symbol needs 13,104 lane cycles.
     - high
     - The crossbar sees the two oldest FIFO entries, and entry e is
       written by lane e mod 4 or (e + 2) mod 4.
     - toneburst
   * - DR-5
     - A 2-entry output skid cannot take the columns in flight when
       ``wht_ready`` falls, and stalling the lanes overflows the tone FIFO.
     - medium
     - Output FIFO of three PRBs (12 columns), and a PRB starts only when
       four columns are free beyond those in flight. Eight columns were
       planned, but rows reach the formatter 20 cycles after a PRB starts,
       so two PRBs in flight gave 11.97 cycles a PRB in the workload run.
     - backpressure
   * - DR-6
     - A reset of one domain alone leaves the engine's configuration and
       the APB view apart, and a write during a compute reset raises a
       request that cannot be acknowledged.
     - high
     - Reset states synchronized into the other domain, both ends of every
       handshake held idle by either reset, full configuration sent again
       when a reset ends, transfer register loaded only when idle. A memory
       read stays pending through a compute reset and is served after it.
     - resets, reset_min
   * - DR-7
     - With bank addresses from an arrival count, a reset in mid-subband
       makes the rest of the subband land early, and an FFT subband closed
       with half its tones is marked valid.
     - medium
     - ``est_prb`` and ``est_port`` tags, addresses from tags, tag errors
       counted. An occasion starts only at subcarrier 0 of the armed
       symbol, and a short close is discarded.
     - resets, estlink
   * - DR-8
     - Two dead antennas give zero pivots, rank 1 with no shrinkage can
       round a pivot below zero, and the shared exponent crushes the live
       entries.
     - medium
     - Pivot floor at 1/256 of the largest normalized diagonal, a dead
       pivot gives a zero row, the all-zero subband gives the identity,
       each counted.
     - pivots
   * - DR-9
     - Synchronous reset behind a synchronizer takes two edges, so the
       ports were not quiet while ``rst_n`` was low.
     - medium
     - A domain is in reset from the second edge after its reset falls
       until the second edge after it rises, and the ports are quiet in
       exactly that window.
     - resets
   * - R2-1
     - Sums were not scaled by tone count, so the 1-PRB last subband of a
       273-PRB carrier came out 12 dB hotter than the others.
     - high
     - Each close scales its sums by 16/n with the constant K[n] before
       averaging, in both steps of a 2x2 occasion.
     - narrow, workload
   * - R2-2
     - Which occasion's factor whitens a subband depended on internal
       timing, and a load overlapping a write could mix two factors.
     - high
     - Factor load and write of a subband exclude each other, and each
       whitened column carries the factor's epoch bit on ``wht_epoch``.
     - workload, backpressure
   * - R2-3
     - A 2x2 occasion cut between its symbols left a half-updated average
       marked valid.
     - medium
     - Separate average and factor valid bits. The first step clears the
       average's bit and the second sets it again, so a cut occasion
       restarts the average.
     - twobytwo
   * - R2-4
     - One four-word estimate register limits whitening to a PRB every 13
       cycles.
     - high
     - A second four-word estimate register is filled during the current
       PRB.
     - workload
