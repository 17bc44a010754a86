synth-03: accumulators and whitening output mapped on their own
===============================================================

ABC maps a flat block against the required time of its slowest path. In
synth-02 that was 804 ps in ABC's unloaded-gate delays, well over the
delay target, so area recovery let every faster path grow up to it, and
the accumulator adds became ripple chains (gpl-03). synth-03 keeps
``mi_accum`` and ``mi_whiten_out`` as modules of their own through ABC and
flattens them afterwards, and the accumulator hits are registered in the R
stage (RTL). Synthesis took 190 s and 1.5 GB::

   151742 2.43E+04 cells
   Chip area for module '\minicoy_ice': 24251.633960

ABC's worst delay per module, in ps::

   mi_accum        505.15
   mi_whiten_out   418.59
   minicoy_ice     802.71   (everything else, flat)

Each trial was judged by an OpenSTA run on the netlist at SS with 2 fF on
every net and ideal clocks, which is no placed figure but reads the gate
structure in seconds. Two other trials were dropped. Mapping all fourteen
large units apart made 193,369 cells and a worst slack of -307 ps, because
the sequencer's path into the reciprocal square root crosses two units
unregistered and each side was mapped as if it had the whole cycle. Leaving
the small tables in as modules of their own (the first attempt of that
trial) gave 347,794 cells, since constants then no longer crossed into the
64 square tables of the reciprocal square root.

The "flat" column is synth-02's script on the same RTL.

=================================  =========  ===========  =========
Figure                             flat       all units    synth-03
=================================  =========  ===========  =========
cells                              148,297    193,369      151,742
cell area, um2                     23,875     28,753       24,252
worst slack, 2 fF a net, ps        -223       -307         -235
endpoints within 150 ps            4,873      1,958        2,242
worst unit                         ingest     rsqrt        average
accumulator endpoints in that set  1,459      0            0
=================================  =========  ===========  =========

The remaining near-critical endpoints are in the close pipeline
(mi_average, 633), the lanes (683), the sequencer (306) and the ingest
(290). Their depth is in the RTL, and placement with Vt swap is the next
judge of how far they are off.
