probe-01: APB transfers and factor writes around the 1.2 RTL change
===================================================================

Commit d42c116 refused APB transfers during an APB reset and ordered the
factor writes of one subband. Before its layout run we probed both changes
with two directed Verilator benches outside the repository, on the RTL of
that commit and of 33bdf35, at three threads. Neither bench is part of the
project's tests, since the locked testbench holds the checks of both
faults.

MEM_ADDR writes at the edges of a compute reset
-----------------------------------------------

The APB probe wrote ``MEM_ADDR`` with its access phase in each of the six
``pclk`` cycles after ``rst_n`` falls, and in each of the six after the
compute domain leaves reset. At d42c116 the refusal was decided from
``compute_in_reset`` (``STATUS`` bit 1) in the setup phase::

   [980000] 4.1 MEM_ADDR write in access: compute domain in reset 1, compute_in_reset seen 1, pslverr 0, MEM_ADDR 100 -> 101, mem_pending 0
   [1605000] 5.0 MEM_ADDR write in access: compute domain in reset 0, compute_in_reset seen 0, pslverr 1, MEM_ADDR 101

In 4.1 the setup phase held the edge at which ``STATUS`` bit 1 rises, so
the write landed with no error and started no read, and ``MEM_DATA`` kept
an older word. In 5.0 the first write after the reset was refused. Commit
33bdf35 registers a ``MEM_ADDR`` write in its setup phase and takes
``compute_in_reset`` in the access phase::

   [980000] 4.1 MEM_ADDR write in access: compute domain in reset 1, compute_in_reset seen 1, pslverr 1, MEM_ADDR 100 -> 100, mem_pending 0
   [1605000] 5.0 MEM_ADDR write in access: compute domain in reset 0, compute_in_reset seen 0, pslverr 0, MEM_ADDR 140

======  ==========================  ==========================
Case    d42c116                     33bdf35
======  ==========================  ==========================
4.0     accepted, read cancelled    accepted, read cancelled
4.1     accepted, no read, no error refused, unchanged
4.2-4.5 refused, unchanged          refused, unchanged
5.0     refused                     accepted
5.1-5.5 accepted                    accepted
======  ==========================  ==========================

Case 4.0 stays: its access phase falls after the compute domain has
entered reset but before ``STATUS`` bit 1 rises, two to three ``pclk``
edges later. The write is accepted, and its read is cancelled as any
pending read is (interface, Where requests meet). The interface states
the refusal in terms of ``STATUS`` bit 1 for that reason, and the window
is listed in the README's open items.

The same probe found sound, at both commits: a write whose setup phase is
in the APB reset and whose access phase follows it lands without error,
an ``ID`` read in that position returns the ID, a transfer whose access
phase falls in the APB reset is refused, and back-to-back transfers after
an error behave as usual. ``scripts/four_state.py`` passed on d42c116.
The probe's bench judges against the compute domain's own reset, so it
still prints one mismatch (4.0) at 33bdf35.

Factor write order
------------------

The factor probe ran ``mi_factor_program``, ``mi_factor_port`` and
``mi_rsqrt`` of d42c116 with one or two subbands, all-zero matrices,
random lane grants, lane stalls long enough to reach the age limit,
whitening loads in up to 80% of the cycles, memory reads and random
compute resets: about 58,000 matrices over 14 seeds. Every subband's
factors were written in the order of acceptance, the identity included,
the epoch toggled once for each write, and every accepted matrix was
written. With ``!held`` removed from the store choice the probe saw writes
out of order, and with ``!leaving`` removed it saw a deadlock, so both
terms are exercised. Whether ``mi_average`` and ``mi_whiten_control`` have
another path that writes a factor was read in the RTL, not simulated:
only ``mi_factor_port`` writes the factor banks.
