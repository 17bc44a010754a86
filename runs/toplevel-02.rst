toplevel-02: corrected timing views against flat timing at the top
====================================================================

Run toplevel-01 found the 1.0 Liberty views optimistic at every port,
because ``write_timing_model`` ignores ``set_timing_derate`` and gives
each output a single arc from its longest path. ``make handoff`` now
corrects both. Each model session reads the functional constraints with
the input driving cells and the derates held back, writes the model, and
then times every port twice: once as the model sees it, and once with the
derates. ``flow/handoff_arcs.py`` shifts the tables of every setup, hold
and clock-to-output arc by the difference, so that each arc gives the
block's derated timing at the constraints' 5 fF load. The SS view takes
the longest path to each output and the FF view the shortest.

At commit b16dd29 we built the two Liberty views of the final-05 database
(the release 1.0 build) into a scratch build folder that linked
``final.odb``, ``final.v`` and ``final.spef`` of that build, with two
threads. The later commits change only comments and documents::

   make BUILD=<scratch>/build/minicoy_ice NUM_THREADS=2 -o <scratch>/build/minicoy_ice/final.odb \
     <scratch>/build/minicoy_ice/handoff/minicoy_ice_ss.lib <scratch>/build/minicoy_ice/handoff/minicoy_ice_ff.lib
   make check-toplevel TOPLEVEL_BUILD=<scratch>/build/minicoy_ice TOPLEVEL_VIEWS=<scratch>/build/minicoy_ice/handoff TOPLEVEL_DIR=<scratch>/toplevel02
   make check-toplevel-selftest (same settings) CHECKS_DIR=<scratch>/toplevel02/checks
   make handoff-selftest CHECKS_DIR=<scratch>/toplevel02/checks

The flat sessions read sign-off's SS and FF SPEF of final-05 through a
link beside the scratch build folder. The two model sessions took 375 s
and 333 s (265 s and 242 s of them measuring 1,394 arcs each) and peaked
at 2.8 GB and 2.3 GB. The check ran its corners one after the other in 479 s, 138 s
and 146 s of it being the flat path searches.

Result
------

The check passed::

   handoff_model_ss_func: clk driver delay 20.24 ps at the clock port
   handoff_arcs: setup_rising: 544 tables shifted by +9.63 to +41.19 ps
   handoff_arcs: rising_edge: 310 tables shifted by +8.82 to +42.71 ps
   handoff_arcs: rising_edge: 310 tables shifted by -280.49 to -18.77 ps      (FF view)
   TOPLEVEL PASS: 19 judged interface checks within +2 / -10 ps

Model minus flat slack in ps, worst port of each interface against worst
port, before (the committed 1.0 views, toplevel-01) and after:

=============================  =====  ==============  ==============  ==============  ==============
Interface                      Dir    SS setup 1.0    SS setup now    FF hold 1.0     FF hold now
=============================  =====  ==============  ==============  ==============  ==============
``fft``                        in     +21.06          -3.72           +12.87          -0.91
``est``                        in     +24.07          -4.01           +12.46          -0.91
``est`` (``est_ready``)        out    +39.22          -3.49           +258.48         -0.30
``wht`` (``wht_ready``)        in     +33.30          -4.58           +13.16          -0.45
``wht``                        out    +36.22          -3.90           +28.78          -0.05
``apb_*``, ``irq``             in     +40.22          -0.92           +9.50           +1.12
``apb_*``, ``irq``             out    +11.93          -2.50           +17.88          -1.55
``rst_n``, ``presetn``         in     +13.29          -4.32           no check        no check
``scan_in``, ``scan_out``      in     +18.85          -4.07           +12.80          -0.97
``scan_in``, ``scan_out``      out    +23.56          -3.85           +27.60          -0.19
=============================  =====  ==============  ==============  ==============  ==============

Port by port the model now lies 0.82 to 4.95 ps pessimistic at SS setup
and between 1.88 ps pessimistic and 1.37 ps optimistic at FF hold
(``apb_pwdata[19]``, the largest). The flat slacks and the mean register
arrivals (359.64 ps and 186.20 ps at SS, 214.78 ps and 110.36 ps at FF)
are those of toplevel-01 to the digit, since the database and the check
are unchanged. The model and flat slacks of each interface are in the
integration notes (Top-level timing check).

``est_ready`` shows both corrections::

   model ss, max:  22.15 ^ u_ice/clk (minicoy_ice)
                  833.85 ^ u_ice/est_ready (minicoy_ice)             slack 3.04 (1.0 view: 45.75)
   model ff, min:  10.82 ^ u_ice/clk (minicoy_ice)
                  263.62 ^ u_ice/est_ready (minicoy_ice)
   flat ff, min:  263.92 ^ est_ready (out)                           slack 41.14

How it was found
----------------

The first correction measured every arc with an ideal clock edge and set
each table to the derated figure. Its constraints matched the model's to
within 0.05 ps without derates, which showed that the session measures
the same paths as ``write_timing_model``. FF hold then passed at every
port, but the SS outputs were 3.4 to 8.9 ps optimistic (``est_ready``
+8.88, 155 ports failed). The top drives ``clk`` through ``BUFx4``, and the
slower edge makes every register of the block later. In a scratch session
``est_ready`` rose at 798.95 ps with an ideal edge and at 831.55 ps with
the driver on ``clk``, of which 20.24 ps is the driver's own delay to the
first clock buffers and the rest is the slower edge. So the SS view's
outputs are now measured with the clock driven and that delay taken off.
The top adds 22.15 ps for the same driver into the model's lumped pin
capacitance, and the SS outputs end 0.9 to 5.0 ps pessimistic.
The input constraints and the FF view keep the ideal edge, the safe side
for input setup and output hold. For input hold it is not: a later clock
edge raises the hold constraint, and the FF view's inputs read up to
1.37 ps better than flat timing (``apb_pwdata[19]``), inside the 2 ps
tolerance, because the slower data edge from the inputs' own ``BUFx4``
mostly offsets it.

``write_timing_model``'s own output tables lie 7.1 to 15.2 ps above the
paths that the session measures at 5 fF without derates, at SS. That is
about the size of the slower edge's effect, which probably explains why
toplevel-01 found the SS setup figures within 0.8 ps optimistic once the
derates were taken out of the flat session. The correction does not rely
on it, because each table is shifted from its own value at the load. The model written with the derates held back
equals the committed 1.0 views apart from the first line, as it should.

Self-tests
----------

``make handoff-selftest`` passed its small model and caught all three bad
arc files (``tests/cases/checks/handoff/``): a missing fall arc, a
constraint measured 1 ps off the model's, and an arc of a pin that the
model lacks::

   handoff_arcs: pin q: no measured arc for rising_edge cell_fall of clk
   handoff_arcs: pin d: setup_rising rise_constraint is -80.00000 ps in the model, -81.00000 ps as measured without derates
   handoff_arcs: 1 measured arcs have no arc in the model, first: e clk setup_rising rise_constraint
   HANDOFF SELFTEST PASS: 3 bad inputs caught

``make check-toplevel-selftest`` with the corrected views passed in 231 s.
Its bad model is now the corrected SS view with ``est_ready`` 30 ps early,
which fails where the corrected view passes::

   edit_model: est_ready rising_edge: 2 tables shifted by -30 ps
   selftest fast_output: est_ready setup at SS, model minus flat -3.49 ps with the committed view, +26.51 ps with the edited one
   TOPLEVEL SELFTEST PASS: 6 bad inputs caught

The message says "committed view" for the view that ``TOPLEVEL_VIEWS``
names, here the corrected one.

Not checked
-----------

- The corrected views are not committed in ``views/``, which still holds
  the 1.0 copies. The rebuilt Liberty now differs from them, so sign-off's
  comparison of the rebuilt views will fail on the 1.0 database until the
  release 1.1 build commits its own with ``make views``. Sign-off was not
  run here.
- The SS view's outputs assume the clock pins driven as by ``BUFx4``. A
  weaker clock driver at the top makes them late beyond the model, and it
  also raises the input hold constraints beyond the FF view's. Measuring
  the input hold constraints with the driven clock edge as well would
  make them safe for any driver at least as strong as ``BUFx4``; it was
  not tried.
- Hold at SS and setup at FF with the views, which the check prints but
  does not judge. The FF outputs carry the shortest paths and the SS
  outputs the longest, so each view reads far too good for the other
  check (up to 299 ps at FF setup and 367 ps at SS hold).
- The ``shift`` mode, which has no Liberty view. The clock tree path arcs
  stay nominal, as ``write_timing_model`` wrote them.
- ``apb_pready``, ``apb_pwdata[31:20]``, ``test_mode`` and ``scan_en`` have
  no timed path in either view, as in toplevel-01.
