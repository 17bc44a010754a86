gpl-01: first global placement of the block, and the halo fault
================================================================

This run placed the RTL of commit af96010 (the bench fixes, before any
timing work), synthesized with ABC's fanout buffering taken out. Global
placement took 150 s and 1.8 GB at eight threads. The early sign-off passed
every group it runs on this database::

   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   figures: timed_endpoints=85500 exceptions=16 excepted_endpoints=2316 max_delays_ns=1

The floorplan check failed one item::

   FAIL keepout: 207 cells within the 2.0 um macro halo
     _130493_ inside the halo of u_est_ram0.u_macro

The halos existed only as tap-cell halos, and global placement is not legal,
so inverters that drive SRAM pins sat over the halo. We made each halo a
placement blockage at the floorplan and ended the global placement stage
with a detailed placement, so the check sees cells where they stay. The same
netlist then passed every item of the check (starting utilization 48.25%,
outline 1.251:1, 0 cells in halos).

The placement repair that followed on this netlist was stopped: electrical
repair took 25 minutes on 134,000 unbuffered nets, and timing repair started
from -1,031 ps on ``u_whiten_out.slot_column``, where the output rounding ran
in one cycle. Both causes were fixed before gpl-02 (synth-02).
