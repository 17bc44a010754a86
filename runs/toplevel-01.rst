toplevel-01: the 1.0 timing views against flat timing at the top
=================================================================

This was the first top-level timing run with the hand-off views. At commit
faad2ad we ran::

   make -j2 check-toplevel TOPLEVEL_BUILD=<pass 5 build>/minicoy_ice TOPLEVEL_DIR=<scratch>
   make check-toplevel-selftest TOPLEVEL_BUILD=<pass 5 build>/minicoy_ice TOPLEVEL_DIR=<scratch> CHECKS_DIR=<scratch>/checks

The build was that of pass 5 (final-05), which signoff-04 and signoff-05
judged. The flat sessions read its ``final.v`` and the SS and FF SPEF that
sign-off extracted from it, which the check finds beside the build folder.
The views were the committed ``views/minicoy_ice_ss.lib`` and
``views/minicoy_ice_ff.lib``, unchanged since e88cb41. With two jobs the
check took 299 s, 167 s of each flat session being the path searches of
442 ports, and each flat session peaked at 2.36 GB. The self-test took
320 s.

Result
------

The check failed on every timed port of both judged checks, 427 at SS
setup and 425 at FF hold::

   FAIL ss setup: apb_paddr[2] model 1797.96 ps, flat 1757.74 ps, the model is 40.22 ps optimistic (at most 2)
   FAIL ss setup: est_ready model 45.75 ps, flat 6.53 ps, the model is 39.22 ps optimistic (at most 2)
   FAIL ff hold: est_ready model 299.62 ps, flat 41.14 ps, the model is 258.48 ps optimistic (at most 2)
   FAIL ff hold: wht_valid model 321.93 ps, flat 70.30 ps, the model is 251.63 ps optimistic (at most 2)
   TOPLEVEL FAIL: 852 problems

The table per interface is in the integration notes (Top-level timing
check). Every flat slack is positive: the worst are +6.53 ps at SS setup
(``est_ready``, from ``u_cdc.clk_running``) and +19.40 ps at FF hold
(``apb_pwdata[19]``). The flat sessions measured mean register arrivals
of 359.64 ps (``clk``) and 186.20 ps (``pclk``) at SS, and 214.78 ps and
110.36 ps at FF, within 0.1 ps of signoff-04's.

Diagnosis
---------

Two scratch experiments, not part of the check, found the causes.

First, we wrote the SS model twice in one OpenROAD session on final-05,
with the steps of ``flow/handoff.tcl`` (final database, extracted SPEF,
functional constraints without the driving cells): once as read, with the
5% and 10% derates, and once after setting every derate to 1.0. The two
files were equal, and equal to the committed SS view apart from the first
line and the library name. ``write_timing_model`` ignores
``set_timing_derate``.

Second, we ran both corners again with the six ``set_timing_derate`` lines
of the flat session taken out of a copy of ``timing.tcl``. Model minus
flat slack over the ports, in ps:

==========================================  ===================  ==================
Judged check and ports                      toplevel-01          block derates out
==========================================  ===================  ==================
SS setup, all 427                           +7.87 to +40.22      -7.39 to +0.82
FF hold, 270 inputs                         +8.89 to +13.82      -1.60 to +1.21
FF hold, 153 outputs                        +17.88 to +32.54     +9.57 to +15.95
FF hold, ``wht_valid`` and ``est_ready``    +251.63, +258.48     +236.85, +245.23
==========================================  ===================  ==================

Without the derates, setup at SS and hold at FF on the inputs agree to
within the slew effects, which sets the tolerances. Hold on the outputs
does not. The model has one arc per output, the longest path, where the
flat hold check takes the shortest. For ``est_ready`` the long path
starts at ``u_cdc.clk_running`` and the short one at
``u_est_buffer.ready``::

   flat ff, min:   202.71 ^ u_ice/u_est_buffer.ready$_SDFF_PN1_/CLK (SDFHx1_ASAP7_75t_L)
                   263.92 ^ est_ready (out)                          slack 41.14
   model ff, min:   10.82 ^ u_ice/clk (minicoy_ice)
                   522.40 v u_ice/est_ready (minicoy_ice)            slack 299.62

``write_timing_model`` has no option for either (it takes only a scene,
a library name and a cell name), so the views need another way of being
written before the top can time with them. Until then the top should time
the block flat.

The check's own first run
-------------------------

The first flat sessions read only ``read_spef -path u_ice``, and
``report_parasitic_annotation`` found 431 drivers partly unannotated:
every port net, whose driver (an input) or load (an output) is a port of
the top, not a pin that the block's SPEF names. Their wires were missing
from the timing, the ``clk`` root net among them. ``port_spef.py`` now
copies the port nets out of the same SPEF, named from the top, and the
flat session stops if any driver stays partly unannotated.

==================================  ==================  ===================
Flat SS session                     ``-path`` only      with the port nets
==================================  ==================  ===================
partly unannotated drivers          431                 0
mean register arrival, ``clk``      325.87 ps           359.64 ps
``fft_data[3]`` net capacitance     0.52 fF             1.07 fF
==================================  ==================  ===================

The 2,253 drivers that stay unannotated have no load: 2,240 cell outputs
(2,194 of them unconnected in the netlist, 46 on dangling nets in the
lanes) and the 13 unread inputs. The same 2,253 are unannotated when the
block is read alone.

A first version also read each port's slack as a pin property, which gave
0 ps for ports under case analysis and -2,686 ps for unread inputs. The
check now searches the worst path from or to each port, and a port without
one reads ``none``.

Self-test
---------

The hand-written reports gave the expected verdicts: the good pair passed,
and a garbled line, a cut report, missing scan ports, a port without a
model arc and a missing corner each failed. The setup view with the
``est_ready`` arc 30 ps early (``tests/cases/checks/toplevel/fast_output.edit``)
failed with the port 30.00 ps further out than the committed view::

   edit_model: est_ready rising_edge: 2 tables shifted by -30 ps
   FAIL ss setup: est_ready model 75.75 ps, flat 6.53 ps, the model is 69.22 ps optimistic (at most 2)
   TOPLEVEL FAIL: 427 problems
   selftest fast_output: est_ready setup at SS, model minus flat +39.22 ps with the committed view, +69.22 ps with the edited one
   TOPLEVEL SELFTEST PASS: 6 bad inputs caught

Because the committed view fails too, the self-test also requires the
edited port to move by exactly the recipe's amount.

Not checked
-----------

- The ``shift`` mode, which has no Liberty view.
- Hold at SS and setup at FF with the views. The check prints them but
  does not judge them, because neither view is meant for them.
- ``apb_pready`` (tied high), ``apb_pwdata[31:20]`` and ``test_mode``
  (unread) and ``scan_en`` (held at 0) have no timed path in either view.
- The top's own wires, clock tree OCV and crosstalk. The neighbours sit at
  the nominal mean arrival with no common clock path.
- The SRAM paths rest on the typical-only fakeram views, so they are
  estimates, but no port path passes through an SRAM.
