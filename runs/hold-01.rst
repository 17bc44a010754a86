hold-01: clock-stage hold estimate against extraction, by endpoint class
=========================================================================

Pass 5 inserts 7,595 hold buffers at the clock stage, and release 1.1 aims
at 3,000 in all. We wanted to know where the clock stage's 15 ps hold
margin is surplus and where it is not, so we timed every hold endpoint of
pass 5 twice at FF in the ``func`` mode:

- estimate: ``cts.odb`` as ``flow/cts.tcl`` times it after its hold repair
  (both corners loaded, placement parasitics with the corrected signal
  wire values, the SDC read with the tree built);
- extracted: ``final.odb`` with the FF SPEF that signoff-05 extracted from
  the same database, one corner in the session and the SDC read after the
  SPEF, as sign-off does.

The clock-stage session then took its 7,595 hold buffers out again and
timed the endpoints without them (bare slack below). Commands, one
OpenROAD session each at one thread::

   FLOW_SDC=constraints/minicoy_ice_func.sdc HOLD_STAGE=cts HOLD_REMOVE=1 \
     HOLD_OUTPUT=cts_func openroad -exit scripts/hold_endpoints.tcl
   FLOW_SDC=constraints/minicoy_ice_func.sdc HOLD_STAGE=final HOLD_SPEF=FF.spef \
     HOLD_OUTPUT=final_func openroad -exit scripts/hold_endpoints.tcl
   scripts/hold_compare.py --estimate cts_func.timed --bare cts_func.bare \
     --extracted final_func.timed

``BUILD_DIR`` pointed at a scratch folder holding links to pass 5's
databases. Both sessions found the 45,655 endpoints that have a hold
check, and their worst slacks agree with the flow and with sign-off::

   worst slack min 11.96     (cts.odb, estimate)
   worst slack min -78.09    (cts.odb without hold buffers; the flow's repair started from -78.41)
   worst slack min 4.65      (final.odb, extracted; signoff-04 and signoff-05 read +4.65)

Classes
-------

An endpoint is classed on the netlist, looking back through buffers and
inverters from the pin. Hold buffers are counted with ``make hold-count``
(``runs/hold_buffers/final-05.txt``), which classes each buffer by the
endpoints behind it.

=============  ================================================================
Class          Endpoints
=============  ================================================================
shift_leaf     scan input whose launching flop is on the same clock net
shift_cross    scan input whose launching flop is on another clock net
sram           input pin of a macro
gate           enable of a clock gate
func           any other register input
port           output port, or register input fed from an input port
=============  ================================================================

The difference is extracted minus estimated slack, in ps. The 25 endpoints
behind buffers that routing or the ECO added are left out of it, since
their paths changed after the clock stage.

=============  =========  =======  =======  ======  ========  =========  =======
Class          Endpoints  Min      1%       Median  Estimate  Extracted  Hold
                                                    worst     worst      buffers
=============  =========  =======  =======  ======  ========  =========  =======
shift_leaf     19,222     -34.7    -2.3     +0.0    14.9      13.5       428
shift_cross    3,319      -108.4   -43.9    -0.1    13.5      4.65       2,506
sram           572        -37.3    -17.4    +5.7    15.0      10.7       2,071
gate           45         -56.2    -47.2    -7.7    105.0     98.4       0
func           22,110     -63.1    -18.6    +0.2    13.6      6.9        744
port           387        -41.9    -26.9    +1.9    12.0      16.0       1,328
=============  =========  =======  =======  ======  ========  =========  =======

Another 558 hold buffers serve endpoints of more than one class, mostly a
register output that feeds both a functional input and the next scan
input (hold-count lists them). The large negative differences sit on
endpoints with plenty of slack. What matters is the difference where the
repair leaves an endpoint near its margin, and the sweep below takes that
into account.

Cause of the -0.5 ps
--------------------

The miss belongs to the shift hops across clock nets. The ECO's first
line on route-05's extraction names the endpoint, a scan input whose
launching flop is on another clock net::

   [INFO RSZ-0046] Found 17 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.528 |  -0.528 | counters[243]$_SDFFE_PN0P_/SI

All ten worst extracted endpoints of final-05 are of the same class. The
worst is ``counters[350]/SI`` at +4.65 ps, launched from
``u_cdc.snapshot[272]`` behind the clock gate ``u_cdc.u_gate_snapshot``
and captured on the free register tree, estimated at +15.84 ps. For such
a hop the slack depends on the skew between two branches of the tree, and
the placement estimate of the tree's wires misses that skew by up to
tens of ps. Hops within one leaf share their clock and keep within
-2.3 ps at the 1st percentile. Of the 40 buffers that routing and the ECO
added, 20 serve this class.

Margins by class
----------------

After a repair at margin m, an endpoint is estimated at about max(m, bare
slack), and once extracted at that plus its difference. This ignores the
overshoot of the last buffer, so it is pessimistic. Buffers are counted
as the deficit over the median gain of one hold buffer in that class
(9 to 11 ps). At 15 ps this model gives 7,637 buffers against the flow's
7,595. The table gives, per class, the lowest clock-stage margin at which
the predicted worst extracted endpoint stays at +5 ps or more.

=============  =========  ===============  =========  ==================  ================
Class          Lowest     Proposed margin  Buffers    Buffers (model)     Under +5 ps once
               margin     (from 15 ps)     (model)    at the proposal     extracted
                                           at 15 ps
=============  =========  ===============  =========  ==================  ================
shift_leaf     0 ps       5 ps             417        5                   0
sram           0 ps       5 ps             2,166      1,787               0
gate           any        5 ps             0          0                   0
port           13 ps      15 ps            1,278      1,278               0
func           18 ps      15 ps            1,022      1,022               5
shift_cross    22 ps      15 ps            2,754      2,754               37
=============  =========  ===============  =========  ==================  ================

The leaf hops and the SRAM pins have surplus: with no margin at all
their worst extracted endpoint is predicted at +10.7 and +9.4 ps. The
SRAM figures rest on the macro's typical-only Liberty, so they are
estimates. Ports
could go to 13 ps, which saves about 40 buffers and is not worth its
own call. Functional inputs and cross hops need more than 15 ps to keep
+5 ps by the clock stage alone (18 and 22 ps), which would add about 360
and 1,860 buffers. We keep them at 15 ps and leave the few endpoints
under +5 ps to the ECO, as pass 5 did (17 endpoints, 19 buffers). A hold
buffer on a scan input carries no setup risk, so the cross hops are the
cheapest class to leave to the ECO. Lowering them to 10 ps would save
about 880 clock-stage buffers and hand the ECO about 95 endpoints.

Routing repairs hold again at 15 ps on placement parasitics, so the same
split must be made there, or it puts the buffers back.

Margins alone cannot reach 3,000. With every class at 0 ps the model
still needs 3,870 clock-stage buffers and leaves 758 endpoints under
+5 ps. The floor comes from three groups whose bare slack is far below
zero:

- 257 SRAM inputs, the write data of both estimate banks and one write
  enable, at down to -78 ps (about 1,630 buffers at 0 ps). Their
  registers sit on the gated write-data clocks of ``u_est_buffer``,
  ahead of the macro's clock.
- 232 registers behind input ports, at -43 to -54 ps (about 960 buffers).
- 482 cross hops under 0 ps, down to -54 ps (about 990 buffers).

These need changes to the clock tree, the chain order or the hold cell,
not to the margin. A hold buffer (``BUFx2``) gains 9 to 11 ps at FF.

Two margins in one stage
------------------------

``repair_timing`` takes one hold margin. We tried the split on a copy of
the clock stage in memory (pass 5's ``cts.odb`` with its hold buffers
taken out, nothing written), with the classes of the table above:

1. ``set_false_path -hold -to`` the leaf, SRAM and gate endpoints,
   ``repair_timing -hold -hold_margin 15``, then ``unset_path_exceptions
   -hold -to`` the same pins. Reading the SDC again would not remove the
   exception.
2. ``repair_timing -hold -hold_margin 5`` on every endpoint.
3. Call 1 again, for the strict endpoints that call 2 pulled down.
4. Call 2 again, which found nothing to repair.

==================================  ===========  ==============================
Run on the copy                     Hold         Worst estimate after it, ps
                                    buffers
==================================  ===========  ==============================
one call at 15 ps, as the flow      7,544        15.0 in every class
call 1                              4,969        15.0 (cross, func, port)
call 2                              +1,904       sram 5.1, leaf 5.8, cross 7.1
call 3                              +2           cross 15.0, sram 5.0
call 4                              +0           no violation found
calls 1 to 4                        6,875        15.0 (cross, func, port),
                                                 5.0 (sram), 5.8 (leaf)
==================================  ===========  ==============================

The single call on the copy gave 7,544 buffers, against the flow's 7,595,
so the copy stands for the clock stage. The split saved 669 buffers
(8.9%), close to the model's 790. Note that a buffer inserted for one
branch of a net takes load off the other branches and makes them faster.
Call 2 pulled two cross hops from 15.0 to 7.1 ps that way, and in a first
try in the reverse order (low margin first, with the strict classes
excepted) the strict call pulled an SRAM pin from 5 ps down to -4.7 ps.
The flow should therefore run the strict call, the relaxed call on every
endpoint, and the strict call once more, and then check that every class
holds its margin. The routing stage needs the same sequence.

Not run
-------

- The ``shift`` mode was timed the same way, but the flow's OpenSTA leaves
  the registers behind clock gates untimed there (scan_en holds the gate's
  SE at 1), so it saw 30,194 endpoints and a worst of +8.13 ps. Sign-off
  times them and reads +4.65 ps in both modes. The timed ones show the
  same differences as ``func`` (1st percentile -42.3 ps for cross hops,
  -2.1 ps within a leaf).
- route-05 was not timed on its own extraction here. The -0.5 ps comes
  from the ECO's log.
- Buffer counts at other margins are the model's, apart from the two runs
  on the copy. No flow stage was run with the split, and the extracted
  result of the split is a prediction.
