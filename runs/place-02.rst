place-02: frozen RTL placed within the setup target
===================================================

The RTL of commit 789cabe (the close pipeline, the FIFO pop path, the
lanes and the reciprocal square root reworked after place-01) was placed
with the placement stage of commit 3b843c4, which lifts the scan case
analysis while the port buffers and the electrical repair go in. It ran in
a build folder of its own at three threads.

Synthesis gave 143,484 cells, 22,123 flops and 23,460 um2, and the
floorplan a core of 248.400 x 198.720 um. Placement took 1,222 s::

   [INFO RSZ-0038] Inserted 7667 buffers in 1905 nets.
   [INFO RSZ-0094] Found 1669 endpoints with setup violations.
        0* | -535.500 |   -87471.9 |  -213882.4 |   1669 | u_factor_regs.diagonal[0][14]
     final |  -43.798 |   -31006.4 |    -4185.3 |    211 | u_rsqrt.y0_1[8]
   place: setup WNS -43.8 ps, TNS -4240.4 ps, hold WNS 0.0 ps, SLVT 0.8%
   Design area 26122 um^2 53% utilization.

=====================================  ==========  ==========
Figure                                 place-01    place-02
=====================================  ==========  ==========
cells at synthesis                     150,117     143,484
cell area at synthesis, um2            24,165      23,460
worst setup slack after electrical     -577.1      -535.5
repair, ps
worst setup slack at the end, ps       -176.4      -43.8
total negative slack, ps               -146,728    -4,240
violating endpoints                    2,127       211
SLVT share                             1.7%        0.8%
=====================================  ==========  ==========

The worst paths left are the reciprocal square root's input stage from
the pivot register (-43.8 ps) and the factor program's accept into the
diagonal words of the factor registers (-42.1 ps). The electrical repair
now adds one more input buffer than in place-01, for ``scan_en``.

A rework of the sequencer (the whitening start decision registered a
cycle early, one-hot step codes, counters in bytes with registered carry
flags) took every path of the netlist above +150 ps in the unloaded-wire
model of synth-03 and was cycle-exact on all twelve bench runs. It was not
taken: the flat mapping then met a shorter worst path and mapped every
path for speed, giving 169,210 cells, of which 156,400 are not buffers or
ties. The sign-off size check allows 150,000. Mapping the sequencer on its
own did not change that (167,696 cells).

This placement was not taken on to the clock tree and routing in this
session; the full pass (place-01 onwards) runs the RTL of commit f45e842.
