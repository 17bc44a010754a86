synth-01: first synthesis of the block RTL
==========================================

The first synthesis of the RTL that ``design.json`` names took 157 s and 2.16 GB::

   150972 2.42E+04 cells
    21296 6.21E+03   DFFHQNx1_ASAP7_75t_L
       14    3.674   ICGx1_ASAP7_75t_L
   Chip area for module '\minicoy_ice': 24216.773180

That is three times the planned 50,000 cells and twice the planned 10,000 flops. 14,601 of the cells are BUFx2 from mapping, so the logic without buffers is about 136,000 cells. Cell area is 18,599 um2 by the Liberty and 18,713 um2 by the LEF, which with 5,618 um2 of macros at 48% gives a core of 252.288 x 200.880 um instead of the planned 185 x 148 um.

Registers by unit, from the elaborated RTL before optimization:

======================  =========  ===========
unit                    flop bits  multipliers
======================  =========  ===========
``u_ingest``            3,439      4
``u_accum``             3,235      0
``u_average``           1,909      10
``u_cdc``               1,183      0
``u_est_buffer``        895        0
four ``mi_lane``        1,024      32
``u_crossbar``          256        12
``u_rsqrt``             255        5
======================  =========  ===========

The RTL instantiates about 44 clock gates, and the netlist keeps 14. Gates whose enables synthesis found equal were merged.

Timing at the floorplan, before any wire, is already short at SS: WNS -158.6 ps and TNS -418 ns. Of the failing endpoints, 3,021 are in ``u_ingest`` (worst -158.6 ps, from ``u_ingest.carrier[0]`` through 45 cells into ``u_ingest.entries[2][53]``), 58 in ``u_whiten_out`` (-50.2 ps), 44 in ``u_average`` (-120.4 ps), 91 in the lanes (-44.2 ps), 10 in ``u_factor_regs`` (-52.3 ps), and 16 on ``pivot`` registers (-57.5 ps).
