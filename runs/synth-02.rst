synth-02: retimed RTL mapped for 800 ps
=======================================

Synthesis of commit a760c82 took 251 s and 2.1 GB::

   148289 2.38E+04 cells
    21365 6.23E+03   DFFHQNx1_ASAP7_75t_L
    12358  900.898   BUFx2_ASAP7_75t_L
   Chip area for module '\minicoy_ice': 23849.167640

Two changes stand behind it. The RTL was retimed (commit a7d410f): the
output rounding takes two stages, the narrowing in the factor registers
shifts before it rounds, the rsqrt square comes from a table, and counter
events are registered. In an ideal-clock STA of the mapped netlist at SS
with the 5% late derate the worst register path went from -81.6 ps to
+20.8 ps. Second, ABC's script had no delay placeholder, so it ignored the
period and its area recovery let every path grow to the longest one. It now
maps for 800 ps, leaving room for wires, skew and derates, and buffers high
fanout itself.

=================================  =========  =========
Figure                             synth-01   synth-02
=================================  =========  =========
cells                              150,972    148,289
flops                              21,296     21,365
cell area, um2 (without macros)    18,599     18,231
setup WNS at the floorplan, ps     -158.6     0.0
=================================  =========  =========

The design stays at about three times the planned 50,000 cells with LANES at
4, the only setting that keeps one lane for each port column. The flops come
mostly from the tone FIFO (28 entries of 106 bits), the four accumulator
sets, the four factor slots and the close pipeline.
