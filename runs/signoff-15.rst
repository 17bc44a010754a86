signoff-15: release 1.4 sign-off, pass 10
=========================================

``signoff run signoff/minicoy_ice.toml -j 12 --record`` ran in pass 10's
clone at commit d6616d8, which adds pass 10's views to the commit pass 10
was built from, 010cc58 (route-10), beside the locked limits. The later
commits in between change documents and run records only. ``make
hold-count excerpts`` and ``make -j2 check-toplevel`` ran beside it on
its SS and FF parasitics once the parasitics check had written them.
``make checks`` had run on the same database before (route-10). The run
took 5,245 s (1 h 27 min) and 13.6 GB at its peak, the routing check
longest::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 534 s
   PASS  gatesim      24 of 24 items passed, 583 s
   PASS  drc          4 of 4 items passed, 1423 s
   PASS  slack        36 of 36 items passed, 2747 s
   PASS  clocks       16 of 16 items passed, 4461 s
   PASS  ir           2 of 2 items passed, 4676 s
   PASS  routing      6 of 6 items passed, 5225 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS minicoy_ice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its drc check ran the own metal rules deck over the whole die (item
``own/metal``: 12 rules ran, no marker), held the GDS to the database,
and ran the kit's deck on 110 of the die's 546 windows of the default
seed with no judged marker. Those windows hold 49,220 markers of the 15
rules that stock blocks break too, which the check does not judge:
GATE.ACTIVE.S.4 27, LIG.LISD.S.7 152, LIG.S.4-5 5,001, M1.S.2 5,545,
M1.S.6 199, M4.S.3 37, M4.S.4 31, M4.S.5 1,708, M5.S.5 139, V0.S.1 40,
V1.S.4 1,154, V2.M3.AUX.2 6,580, V4.M5.AUX.2 13,210, V5.M6.AUX.2 5,697
and V6.M7.AUX.2 9,700 (counted from the check's marker list).

``make hold-count`` counts 1,866 hold cells (runs/hold_buffers/final-10.txt).
``make excerpts`` wrote runs/excerpts/final-10.txt. ``make
check-toplevel`` passed with 19 judged interface checks within +2 / -10
ps (toplevel-08).

=======================================  =====================  =====================
Figure                                   signoff-12 (1.3)       signoff-15 (1.4)
=======================================  =====================  =====================
verdict                                  PASS, 29 passed        PASS, 29 passed
setup slack, func SS                     +1.2 ps                +5.25 ps
setup slack, shift SS                    +365.7 ps              +369.9 ps
hold slack, FF                           +5.04 ps               +6.25 ps
worst slew at SS (limit 320 ps)          287.2 ps               290.3 ps
clock slew at TT (limit 60 ps)           58.0 ps                53.2 ps
port skew clk at SS                      20.0 ps                20.1 ps
power on the workload at SS              46.5 mW                46.6 mW
static IR drop, VDD / VSS                1.08% / 0.64%          1.07% / 0.64%
cell area                                20,549.6 um2           20,549.8 um2
hold cells in the final netlist          1,866                  1,866
wire length                              959,176 um             959,347 um
mutants                                  29/30, 18/20           29/30, 18/20
coverage, lines / branches               99.6% / 98.8%          99.6% / 98.8%
=======================================  =====================  =====================

The worst setup path at SS runs from ``wht_ready`` to
``u_whiten_out.send_column[0]``, as in release 1.3. The worst hold path
at FF runs from the ``cov_ram_wdata[9]`` register to the write data pin
``wd_in[9]`` of ``u_cov_ram1.u_macro``, a path through the SRAM
estimates. The survivors are mutants 2, 91 and 109, as in release 1.3
(verification plan, Mutants). Power and IR drop rest on the SRAM
estimates. Power splits into 6.4 mW of clock buffers and clock gates,
17.4 mW of registers, 9.8 mW of other cells and 13.0 mW of SRAM (2.0 mW
from the macros' Liberty and 11.0 mW assumed), summed from the power
check's instance report by cell name and type.

The own deck of this run had no M1 rules. With them, the drc check fails
on the same GDS (signoff-17).
