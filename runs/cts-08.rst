cts-08: clock gating of the enable registers, judged at the clock stage
=======================================================================

Two trial builds ran from synthesis through the clock stage at the same
flow (delay cells for hold repair, the SRAM clock gates aimed from their
launching registers, stage threads 8 and 6), one on each candidate RTL:

- p6a: release 1.0's RTL with the SRAM clock gates (commit 4c12a91);
- p6b: the same with the clock gates on the enable registers of synth-05
  (five commits, 129 gates over 6,574 flops).

Both still had the wrapper's ICGx1 driving each macro clock pin, which
clocked the macros 50 to 80 ps late in both (fixed afterwards in commit
33ca272), so the comparison between them stands.

=========================================  ===============  ===============
Figure                                     p6a              p6b
=========================================  ===============  ===============
synthesis, Liberty area with macros        23,756.7 um2     22,539.3 um2
placement, setup WNS / TNS at SS           -41.8 / -4,144   -43.4 / -1,260
clock stage, endpoints missing hold        3,464            4,463
clock stage, hold cells inserted           3,862            5,921
hold left after repair                     met              -3.8 ps
setup WNS / TNS after the clock stage      -39.1 / -1,608   -21.2 / -415
=========================================  ===============  ===============

The gates cost 999 more hold endpoints and 2,059 more hold cells, 53%
more, and the repair gave up on the last ones (RSZ-0064)::

   final |  2 |  91 |  0 |  +2.3% |  -3.804 |  -11.397 | u_whiten_out.wht_data[85]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst of them sit where a gated group meets a free one, for example
the whitened slot rows feeding the free ``wht_`` port registers, and the
FFT port registers' scan inputs. Most gated groups of synth-05 read from
free registers and write to free ones, so every such path shares only the
tree above its gate. The release aims at 3,000 hold cells, and p6a's
figure is already close to that, so the gates are not taken into release
1.1. The SRAM clock gates, which carry most of the power saving, stay.
A gating that keeps whole pipelines on one gate would need the RTL
reworked group by group, which this release does not do.
