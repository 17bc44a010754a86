place-01: first placement of the full pass, with bounded setup repair
=====================================================================

The full pass starts from commit f45e842 (synth-04: the crossbar's
negations moved into the lanes and the ingest decision split by carrier,
on top of synth-03). Synthesis gave 150,117 cells, 21,396 flops and
24,165 um2 of cells. The floorplan kept the core of 250.992 x 200.880 um,
and global placement took 140 s.

The placement stage took 1,490 s at ten threads and 1.4 GB. Electrical
repair inserted 7,054 buffers and resized 1,027 cells, and left the design
at -577.1 ps over 5,703 endpoints, led by the factor registers' diagonal
words. Setup repair then worked on the worst 5% of the endpoints::

      0* | -577.059 |  -186803.0 | -1140271.0 |   5703 | u_factor_regs.diagonal[1][8]
     10* | -438.235 |  -148211.2 |  -908842.9 |   5703 | u_average.product_low[36]
    584* | -192.509 |   -73533.3 |  -187557.7 |   5703 | fifo_next[100]
   final | -176.439 |   -68501.1 |  -146405.2 |   2127 | u_average.c_rho[2]
   place: setup WNS -176.4 ps, TNS -146727.5 ps, hold WNS 0.0 ps, SLVT 1.7%
   Design area 26577 um^2 53% utilization.

The earlier attempt of this stage (gpl-04, synth-03's netlist) ran setup
repair over every violating endpoint and showed no progress line in 26
minutes, so it was stopped. The repair now stops after 300 moves a stage,
and this run took 16 minutes for it.

=====================================  ===========  ==========
Figure                                 gpl-03       place-01
=====================================  ===========  ==========
worst setup slack after electrical     -670.3       -577.1
repair, ps
worst setup slack after setup repair   not run      -176.4
violating endpoints at the end         5,322        2,127
SLVT share                             0%           1.7%
=====================================  ===========  ==========

The worst paths left are the close pipeline's request lookup
(``request_subband`` to ``c_rho``) and its wide adds, and the first lane
stage's partial products (``b_i`` to ``ii_low``), both at -173 to -176 ps.
The close pipeline was rebuilt after this commit (4d5d3a8), and the lane,
reciprocal square root, sequencer and FIFO pop paths are being reworked;
this placement goes on to the clock tree and routing as the first full
pass.
