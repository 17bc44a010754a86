synth-04: registers keep their RTL names
========================================

Sign-off's RTL check pairs the registers of the final netlist with those of
the RTL by name and proves their next-state functions. In signoff-01 it
left 4,931 of 22,261 registers and 64 of 578 macro inputs unproved, while
the final netlist was equivalent to the synthesized one. Its points.txt
listed 2,151 registers whose function differed, 2,780 without a partner,
262 undecided, 528 found only in the RTL and 73 only in the netlist
(unnamed flops such as ``_221275_``). Most of the differing and unmatched
registers read one of the badly named ones, so a few causes in synthesis
spread through the list:

- Register arrays were widened into one row under the name of their first
  element (``Widening base width of memory u_crossbar.est_next ... by
  factor 4``, 19 arrays). ``est_next[1]`` and ``est_next[2]`` then existed
  only in the RTL, and ``kept``, ``row_staged`` and others followed.
- Address registers were drawn into memory read ports and came back as
  unnamed copies. ``_221275_`` had the same D input as ``read_slot[1]``,
  and all 15 unnamed flops were such copies.
- Equal flops were merged, for example the sign bits 12 to 15 of
  ``est_ram_wdata`` into bit 11, which left the 64 macro inputs unproved.
- A one-hot state register was recoded and took the binary register's
  names, and constant flops were folded (283 bits).

From commit 5eb044a, synthesis maps register arrays to flops right after
flattening and runs the generic steps of ``synth`` written out, with
``-keepdc`` on every optimization, ``fsm -norecode`` and ``memory -nomap
-nordff``. Booth encoding, the two units mapped on their own, the flop
renaming and ABC are unchanged.

The RTL change of commit 654a474 (copies of ``read_slot`` and of the
covariance tags, for the worst setup paths of signoff-01) was synthesized
with this script in pass 3 at commit cbcf016, in 230 s and 1.5 GB.
``signoff run --only rtl,equiv`` on that synthesis, taken through the
floorplan stage so that the flops are scan flops, passed both checks: the
RTL check in 248 s, where signoff-01 took 1,429 s to fail.

====================================  ==========  =================
Figure                                signoff-01  pass 3
====================================  ==========  =================
cells after synthesis                 143,484     145,342
Liberty area with macros (um2)        23,460.5    23,740.5
flops                                 22,123      22,549
registers not proved against the RTL  4,931       0
macro inputs not proved               64          0
====================================  ==========  =================

Of the 426 extra flops, 370 are registers that synthesis used to merge or
fold, and 56 are the read slot copies. The RTL check still lists 20 RTL
registers without a partner (``fac_matrix[304..319]`` and
``u_sequencer.u_program.align[0..3][3]``) that synthesis removes as
unread; it compares nothing that reads them, and why each one goes was not
traced.
