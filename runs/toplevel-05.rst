toplevel-05: pass 8's first views, and the input hold fix
=========================================================

``make -j2 check-toplevel`` on pass 8 (final-08), with the views that
``make handoff`` built at commit ef18450 and signoff-10's SS and FF
parasitics (copied aside while that run went on), failed on seven
``pclk`` inputs at FF hold::

   FAIL ff hold: apb_psel model 65.83 ps, flat 63.72 ps, the model is 2.11 ps optimistic (at most 2)
   FAIL ff hold: apb_pwdata[15] model 48.56 ps, flat 46.41 ps, the model is 2.15 ps optimistic (at most 2)
   FAIL ff hold: apb_pwrite model 46.72 ps, flat 44.57 ps, the model is 2.15 ps optimistic (at most 2)
   FAIL ff hold: scan_in[7] model 25.51 ps, flat 23.36 ps, the model is 2.15 ps optimistic (at most 2)
   TOPLEVEL FAIL: 7 problems

The other four were ``apb_pwdata[14]``, ``[18]`` and ``[19]`` at 2.02 to
2.09 ps. Pass 7's views had the same kind of gap on these ports, +1.02 ps
at the worst ``apb`` input (toplevel-04), so this is no new fault of
pass 8 but a margin that it used up.

Cause. The hand-off session measured every input hold constraint with an
ideal edge at the clock port. At the top the clock port is driven by a
``BUFx4``, whose slower edge makes the first clock buffer, and with it
every capturing register, later. That raises the hold requirement of an
input, so the ideal edge is the optimistic side for input hold. The flow
comment said as much ("Input hold read at most 1.4 ps better than flat
timing at FF"), and pass 8's ``pclk`` tree took it past 2 ps.

Fix (cf0e0d6). The hold view now measures the input hold constraints with
the ports driven as the constraints drive them and takes the clock
driver's own delay off again (8.12 ps on ``clk``, 5.37 ps on ``pclk`` at
FF), since the top times the driver in front of the model. The setup view
already did this for its outputs. Input setup and output hold keep the
ideal edge, which is the safe side for them.

We tried the fix before committing it: the FF view was written from
final-08 into a scratch build folder that linked ``final.odb`` and
``final.spef`` of pass 8, with four threads, and ``make -j2
check-toplevel TOPLEVEL_VIEWS=<scratch> TOPLEVEL_BUILD=<pass 8>`` on the
same parasitics gave::

   ff     hold   apb        in      35     14.76    14.47       +0.29   +0.27  +1.13  apb_pwdata[8]
   ff     hold   scan       in       8     23.77    23.36       +0.41   -1.97  +0.41  scan_in[7]
   TOPLEVEL PASS: 19 judged interface checks within +2 / -10 ps

==============================  ==================  ==================
FF input hold, model minus      ideal clock edge    driven clock edge
flat over the ports (ps)        (toplevel-05)       (trial)
==============================  ==================  ==================
``apb`` (35 ports)              +1.28 to +2.15      +0.27 to +1.13
``scan_in`` (8 ports)           -0.74 to +2.15      -1.97 to +0.41
``fft`` (115 ports)             -0.75 to -0.55      -2.07 to -0.97
``est`` (111 ports)             -0.70 to -0.55      -2.08 to -1.84
``wht_ready``                   -1.14               -1.89
==============================  ==================  ==================

The ``clk`` inputs moved to the pessimistic side by 0.4 to 1.5 ps, well
inside the 10 ps allowed. The views that ``make handoff`` rebuilt with
cf0e0d6 in pass 8's clone are judged in toplevel-06.
