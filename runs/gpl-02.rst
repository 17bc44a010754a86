gpl-02: legal global placement of synth-02
==========================================

Global placement of synth-02, with the halos as blockages and a detailed
placement at the end, took 181 s and 2.0 GB at eight threads. The
floorplan check passed every item (starting utilization, outline 1.25:1,
macro places and orientations, no cell in a halo, pin sides, eight chains,
M2 to M7), and the early sign-off passed lock, placement, exceptions,
constrained and sdc::

   gpl: setup WNS -1093.5 ps, TNS -1102212.7 ps, hold WNS -7.7 ps, SLVT 0.0%
   Design area 25690 um^2 51% utilization.
   scan: chain 0 on clk, 2949 flops
   scan: chain 7 on pclk, 728 flops

The slack is before any electrical or timing repair. The worst path starts
at ``u_cdc.clk_running``, the compute domain's out-of-reset flag, whose
fanout of about 21,000 synchronous resets ran through ABC's buffers. After
electrical repair in the placement stage the worst slack was -888.7 ps over
3,762 endpoints, led by the lane operand registers::

   _271713_/QN (SDFHx1_ASAP7_75t_L)          127.8
   _173312_/Y (BUFx2_ASAP7_75t_L)   fanout 10 234.2
   ... nine more BUFx2, fanout 10 each ...
   _189075_/Y (BUFx2_ASAP7_75t_L)   fanout 10 1465.3
   g_lane[1].u_lane.b_q[15]$_DFF_P_/D        1846.7   slack -888.6

``_271713_`` is a copy of ``read_slot[0]``, a select of the lanes' operand
multiplexers. ABC's fanout buffering builds chains of ten-fanout buffers
rather than trees, so a select with a few hundred loads crosses eleven
buffers. The fix is to remove the synthesis buffers at the floorplan and
let the placer's electrical repair build trees on placed cells.
