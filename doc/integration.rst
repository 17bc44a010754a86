Minicoy-ICE integration notes
=============================

The modem top level takes ``minicoy_ice`` as one hard macro of 252.288 x
201.960 um. Inside it are the whole CSI-IM covariance engine, its six SRAM
macros, the clock trees of ``clk`` and ``pclk`` and a supply grid that ends
in M7 straps. The notes were written from the layout of pass 5 (database
final-05, sign-off run signoff-04), release 1.0, which is signed off
(release run signoff-05). The clocks, power, IR drop, scan and hand-off
figures are now those of pass 7 (final-07, signoff-08), release 1.1,
which is signed off (see Release 1.1 below). Each figure names the run
that gave it.

Release 1.1 for the top-level owner
-----------------------------------

Release 1.1 keeps the footprint of 1.0. The die, every pin's layer,
position and shape, the obstructions and the M7 supply straps are the
same: the floorplan places the pins from a list taken from the 1.0
abstract, the floorplan check compares them, and the abstract LEF of
pass 7 equals 1.0's. The FFT at the west edge and the top's routing need
no change.

What changes is inside:

* The six SRAMs run behind clock gates of their own, and the clock tree
  was rebuilt with larger leaf clusters. The mean insertion delay at the
  port registers of each interface came 1 to 15 ps earlier at SS, the
  earliest port register of ``fft`` and ``est`` up to 23 ps earlier
  (Clocks), and the clock pin loads 13.9 fF instead of 15.0 fF at SS.
* Power on the workload at SS falls from 72.1 mW to 46.5 mW, most of it
  in the clock tree and the SRAM clocks (Power). The worst static IR drop
  inside the block rises from 0.60% to 0.84% on ``VDD``, so the top keeps
  2.16% of the 3%.
* The Liberty views are written differently. Each arc now carries the
  block's 5% derates, the SS view's clock-to-output arcs count from a clock
  driven by ``BUFx4``, and the FF view's from the shortest path to each
  output (Hand-off views). The 1.0 views were optimistic against flat
  timing by up to 40 ps at SS setup and 258 ps at FF hold (toplevel-01).
  A top that was timed with the 1.0 views must be timed again.


Outline and layers
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Value
     - Run
   * - Die (LEF size, origin at the lower left)
     - 252.288 x 201.960 um, 50,952 um2, 1.2492:1
     - final-05
   * - Core
     - 247.968 x 197.640 um, 2.16 um inside the die on every side
     - final-05
   * - Layers used for signals
     - M2 to M7, with 22.5% of the routed wire on M5 to M7
     - signoff-04
   * - Obstructions in the LEF
     - M1 to M7 and the Vt layers, each over the whole macro
     - final-05
   * - Left to the modem
     - M8 and M9, for the supply grid only
     -

We block every layer that the block uses over its whole area rather than
describe its wiring in the abstract. The modem routes no signal across the
macro, since M8 and M9 over it belong to the modem's supply grid. Signals
of the top level therefore go around it.

Pins
----

Each interface has its pins on the edge that faces its neighbour. The FFT
abuts the west edge, which is what its short input budget assumes.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 8 34

   * - Edge
     - Ports
     - Layer
     - Pins
     - Extent (um, along the edge)
   * - West
     - ``fft_*``
     - M4
     - 115
     - y = 52.956 to 110.748
   * - North
     - ``est_*``
     - M5
     - 112
     - x = 23.964 to 228.348
   * - East
     - ``wht_*``
     - M4
     - 113
     - y = 99.996 to 110.748
   * - South
     - ``apb_*``, ``irq``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - M5
     - 100
     - x = 112.188 to 140.124
   * - South
     - ``rst_n``, ``clk``, ``pclk``, ``presetn``
     - M5
     - 4
     - x = 123.132, 125.148, 127.164 and 129.132

A signal pin is 0.024 um wide and reaches 0.084 um into the macro. Pins sit
on every second routing track, a pitch of 0.096 um on the 0.048 um tracks
of M4 and M5. The ``clk`` and ``pclk`` pins are 0.048 um wide, twice a signal
pin, and each has a free track on either side. The four clock and reset
pins sit in the middle of the south edge, about 2 um apart, and no other
pin comes within 4 um of them. The full list of pins and their directions
is in Minicoy-ICE interface, section Ports.

Supply
------

The block's grid has M1 and M2 rails on the 0.54 um row pitch, M5 and M6
straps every 5.4 um, and M7 straps every 10.8 um. The M7 straps are the
supply pins of the macro, ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - Net
     - Straps
     - Width
     - Pitch
     - Position
   * - ``VSS``
     - 23
     - 0.544 um
     - 10.8 um
     - x = 3.888 + 10.8 k um for k = 0 to 22 (left edge), y = 2.151 to
       199.809 um
   * - ``VDD``
     - 23
     - 0.544 um
     - 10.8 um
     - x = 4.976 + 10.8 k um for k = 0 to 22 (left edge), y = 2.151 to
       199.809 um

The straps run north to south over the full core height, so the modem's
horizontal M8 straps cross all 46 of them. The modem drops V7 vias where
its M8 crosses a strap of the same net and feeds M8 from its vertical M9.
Our IR-drop analysis held every M7 strap at the ideal supply over its
whole length, so the modem's M8 must reach every strap of both nets and
at a pitch that keeps the drop along the straps inside its own share (see
Power). Note that our own V6 arrays needed a cut pitch of 0.078 um,
because the spacing that the grid generator chose broke the deck's
0.045 um rule. V7 arrays onto the straps can meet the same rule.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 30 36 24

   * - Clock
     - Period
     - Registers
     - Pin capacitance, SS / FF
   * - ``clk``
     - 1017.25 ps (983.04 MHz), 10 ns in shift
     - 21,245 flops and the six SRAM macros
     - 13.9 / 14.4 fF
   * - ``pclk``
     - 5 ns (200 MHz), 10 ns in shift
     - 744 flops (APB registers, interrupt, counter copies and the
       ``pclk`` ends of the crossings)
     - 5.2 / 5.6 fF

The pin capacitances come from the hand-off Liberty of final-07. The two
clocks are asynchronous. Every crossing between them is synchronized
inside the block (Minicoy-ICE specification, Clock-domain crossings) and
bounded at 1.0 ns by the block's own constraints, so the top level needs no
phase relation between them and should time them as asynchronous.

Both trees start at the pins in the middle of the south edge. The table
gives the insertion delay from the clock pin to the registers that each
interface's ports reach directly (the first register behind an input, the
last one in front of an output), with extracted parasitics and one corner
loaded at a time. An arrival is taken midway between its early and late
value, as the sign-off takes it, so that the 5% derates cancel. The
``apb`` group includes ``irq``, and the ``scan`` group holds ``scan_in`` and
``scan_out`` only, since ``scan_en`` reaches every flop.
``scripts/integration_figures.tcl`` measures them, and the figures are from
final-07.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 33 33

   * - Ports
     - Clock
     - Registers
     - SS, min / mean / max (ps)
     - FF, min / mean / max (ps)
   * - ``fft``
     - ``clk``
     - 115
     - 333.0 / 349.2 / 358.3
     - 198.8 / 209.4 / 216.0
   * - ``est``
     - ``clk``
     - 113
     - 332.5 / 354.2 / 368.1
     - 197.8 / 211.2 / 220.7
   * - ``wht``
     - ``clk``
     - 124
     - 348.8 / 359.1 / 366.6
     - 206.6 / 213.4 / 218.5
   * - ``scan``
     - ``clk``
     - 14
     - 341.8 / 350.4 / 353.4
     - 206.5 / 210.4 / 215.5
   * - ``apb``
     - ``pclk``
     - 155
     - 190.5 / 194.6 / 200.4
     - 112.4 / 116.5 / 121.1
   * - ``scan``
     - ``pclk``
     - 2
     - 193.9 / 194.4 / 194.9
     - 116.1 / 116.4 / 116.7

Each SRAM runs behind a clock gate of its own, which passes the clock only
in cycles that read or write the bank. The gate sits next to the macro's
clock pin and has a clock buffer of its own, fed from an early point of
the register tree, so that the macro is clocked ahead of the registers
that launch into it (Minicoy-ICE specification, Floorplan and clocking).
At SS the SRAM clocks arrive 27 to 106 ps ahead of the mean register.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SRAM
     - SS (ps)
     - FF (ps)
   * - ``u_cov_ram0.u_macro``
     - 314.0
     - 184.7
   * - ``u_cov_ram1.u_macro``
     - 304.7
     - 178.4
   * - ``u_est_ram0.u_macro``
     - 235.1
     - 140.2
   * - ``u_est_ram1.u_macro``
     - 266.9
     - 157.9
   * - ``u_fac_ram0.u_macro``
     - 298.4
     - 174.5
   * - ``u_fac_ram1.u_macro``
     - 294.4
     - 171.7

Over all registers, sign-off measured a mean arrival of 340.9 ps on
``clk`` and 191.0 ps on ``pclk`` at SS, and 203.4 ps and 112.8 ps at FF.
The skew among the port registers was 27.2 ps on ``clk`` and 9.4 ps on
``pclk`` at SS, and the worst clock slew at a register was 52.3 ps at TT,
against the 60 ps limit (signoff-08).

Port budgets
~~~~~~~~~~~~

The block was closed to the budgets below. Each input and output delay
counts from the clock's arrival at the block register whose arrival is
nearest the mean of all registers of that clock, so it is measured after
the block's insertion delay and not at the clock pin. The minimum delay is
0 at every port. The last column is what a port path has inside the block
after the 31 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 14 40

   * - Ports
     - Clock
     - Input
     - Output
     - Inside the block
   * - ``fft_*``
     - ``clk``
     - 458 ps
     -
     - 1017.25 - 458 - 31 = 528 ps
   * - ``est_*`` (``est_ready`` out)
     - ``clk``
     - 509 ps
     - 509 ps
     - 477 ps
   * - ``wht_*`` (``wht_ready`` in)
     - ``clk``
     - 407 ps
     - 407 ps
     - 579 ps
   * - ``apb_*``, ``irq``
     - ``pclk``
     - 2.5 ns
     - 2.5 ns
     - 2,469 ps
   * - ``scan_in``, ``scan_out``, functional mode
     - own chain's
     - half the period
     - half the period
     - no data in this mode
   * - every port, shift mode
     - ``clk`` or ``pclk``
     - 4 ns
     - 4 ns
     - 5,969 ps
   * - ``rst_n``, ``presetn``
     - own
     - 0
     -
     - 1.0 ns to the first synchronizer stage, no hold check

For example, the FFT's output register must deliver ``fft_data`` at the
pin within 458 ps of the moment the same ``clk`` edge reaches the block's
registers, which is about 374 ps after the pin at SS. If the top's tree
reaches that FFT register 50 ps earlier than the block's registers, the
FFT gains 50 ps for setup. Its clock to output and wire must then take at
least 50 ps at every corner, because the block's hold was closed for data
that changes no earlier than the clock edge at its registers. The simplest
plan is to balance the top's tree at the neighbouring registers to the
insertion delays above. The hand-off Liberty carries the clock tree paths
of ``clk`` and ``pclk`` for the top's clock tree tool.

Every input was timed as driven by ``BUFx4_ASAP7_75t_L`` and every output
as loaded with 5 fF. Data inputs present 0.69 to 2.75 fF at SS, and the
unread inputs (``apb_pwdata[31:20]`` and ``test_mode``) present none. A
stronger driver or a smaller load only helps, and a weaker one must be
timed with the Liberty, which has no driver built in. On final-05 (release 1.0), with
one corner loaded at a time, the tightest port path was ``est_ready``,
from ``u_cdc.clk_running``, with +29.2 ps of setup slack at SS. The
tightest input hold was +16.0 ps at FF (``scan_in[1]``) and the tightest
output hold +50.5 ps at FF (``scan_out[3]``).

Resets
------

``rst_n`` resets the compute domain (``clk``) and ``presetn`` the APB domain
(``pclk``). Both are active low and may be asserted and released at any
time, because each enters a two-flop synchronizer of its own domain and the
top needs no synchronizer of its own. Every register resets synchronously,
so a domain is in reset from the second rising edge of its clock after its
pin falls until the second rising edge after it rises (Minicoy-ICE
specification, Resets).

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While the domain is in reset
     - When it ends
   * - ``rst_n`` alone
     - ``est_ready`` and ``wht_valid`` are low and FFT REs are ignored. The
       valid state of every subband is cleared and the estimate banks are
       emptied. The counters are cleared and read 0 over APB, ``STATUS``
       bit 1 is set, and a pending memory read is cancelled. The APB
       registers keep their values and can be read and written.
     - The APB side sends the whole configuration again, arm bits
       included. Whitening uses the identity until new factors are
       written. SRAM contents are never reset.
   * - ``presetn`` alone
     - The APB registers return to their reset values, and every occasion
       in progress is cut and counted in ``OCCASIONS_CUT``. The engine
       keeps its stored averages and factors.
     - The reset configuration is sent to the engine. Its arm bits are 0,
       so no occasion starts until software programs and arms the block
       again.

Each reset must be held low for at least 20 ns, alone or together with the
other. The specification derives this from the synchronizers of both
domains and the clearing of every handshake. A reset of ``rst_n`` alone
needs W > 2 Tc + 3 Tp and one of ``presetn`` alone W > 3 Tc + 3 Tp, with
Tc = 1.017 ns and Tp = 5 ns, so 20 ns leaves 1.9 ns over the tighter case.
During a reset the top must hold the following.

* Both clocks run at their functional periods, since the reset takes
  effect on clock edges and the minimum assumes those periods. With slower
  clocks the reset must be longer, by the same formula.
* ``scan_en`` and ``test_mode`` stay at 0.

An APB access whose access phase falls in an APB reset completes with
``apb_pslverr`` high and changes nothing, and so does a ``MEM_ADDR`` write
during a compute reset. Other accesses during a compute reset alone are
served as usual.

The FFT, the estimator and the whitened-channel receiver need not change
their behaviour, because the block's ready and valid outputs are low and
its FFT input is ignored. The FFT occasion in progress during a compute
reset is lost, since the reset clears the engine's state (Minicoy-ICE
specification, Resets).

Scan
----

Every one of the 22,549 flops is a kit scan flop (``SDFH``) on one of eight
chains. Chains 0 to 6 are on ``clk`` and chain 7 on ``pclk``, so no chain crosses a clock and none has a lockup latch. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Chains
     - Clock
     - Flops each
     - Data at ``scan_out``
   * - 0 to 6
     - ``clk``
     - 3,035
     - inverted, after 3,035 shift clocks
   * - 7
     - ``pclk``
     - 744
     - true, after 744 shift clocks

The chains are from final-07. Each stage passes its inverted output
(``QN``) to the next, so a chain with an odd number of flops returns its
input inverted. In the shift mode both clocks run at 100 MHz with
``scan_en`` and ``test_mode`` at 1. The clock gates take their test enable
from ``scan_en``, so every register is clocked during shift. ``test_mode``
has no reader and only marks the mode. The scan shift simulation of the
final netlist (``make checks`` on the database of signoff-08) shifted all
eight chains bit for bit, with ``rst_n`` and ``presetn`` held high.

The modem's test controller must do the following.

* Hold ``scan_en`` and ``test_mode`` at 1 for the whole shift, and at 0 in
  functional operation.
* Run ``clk`` and ``pclk`` with a period of 10 ns or more. A full load
  takes 3,035 ``clk`` cycles for chains 0 to 6 and 744 ``pclk`` cycles for
  chain 7.
* Apply ``scan_in`` and sample ``scan_out`` within the 4 ns budgets of the
  shift mode, counted from the block's mean clock arrival.
* Expect chains 0 to 6 to return their data inverted and chain 7 true.

In signoff-08 the shift mode had +343.1 ps of setup slack at SS and
+7.20 ps of hold at FF. The project has run no capture cycle and no test
pattern, only the shift.

Power
-----

Power was computed at SS on the final netlist with extracted parasitics,
with the activity of the bench's four-carrier workload (``+test=workload``)
over its second occasion, 37,600 ns at the functional clocks. The activity
comes from a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Power (mW)
     - Note
   * - Clock tree
     - 6.3
     - 17.0 in release 1.0
   * - Registers
     - 17.3
     - 17.1
   * - Combinational logic
     - 9.8
     - 10.4
   * - SRAM macros
     - 13.0
     - 27.7, estimate, see below
   * - Total
     - 46.5
     - 72.1 in release 1.0; 1,748 nJ over the window, 73.8 mA at 0.63 V

The figures are from signoff-08 on pass 7. The SRAM figure has two parts.
The typical-only fakeram Liberty gives 2.0 mW for the six macros, down from
16.7 mW in release 1.0, because each macro's clock now runs only in the
cycles that read or write it. The sign-off adds the assumed 1.5 mW for each
256x64 macro and 2.5 mW for each 256x128 macro at full access rate, 11.0 mW
in all. Both parts are estimates, and together they may count the SRAM
access power twice. Without the assumed 11.0 mW, the cells and the SRAM
models give 23.2 mW of internal power, 9.3 mW of switching power and
3.0 mW of leakage.

The static IR drop inside the block was computed at that power with every
M7 strap held at the ideal supply. The limit is 3% a rail, shared between
the levels of the hierarchy because their drops add, so the modem's grid
may lose what the block leaves of it between its supply and the block's
M7 straps.

.. list-table::
   :header-rows: 1
   :widths: 10 22 30 38

   * - Rail
     - Drop in the block
     - Worst place
     - Left for the modem's grid
   * - ``VDD``
     - 5.30 mV, 0.84%
     - ``clkbuf_leaf_353_clk_regs`` (67.0, 46.2 um)
     - 13.60 mV, 2.16% of 0.63 V
   * - ``VSS``
     - 2.61 mV, 0.41%
     - ``clkbuf_leaf_295_clk_regs`` (160.3, 43.2 um)
     - 16.29 mV, 2.59% of 0.63 V

The drops are from signoff-08 and rest on the SRAM power estimates above.

Estimates
---------

The six SRAMs are the kit's ``fakeram_256x64`` and ``fakeram_256x128``,
which exist only as abstracts. Each has a LEF and one Liberty at the
typical corner (0.7 V, 25 C), and no layout. Three things rest on them and
are estimates.

* Every timing path through an SRAM. The block times the macros with the
  typical view at every corner and a derate of 10% (0.90 early, 1.10 late)
  instead of the 5% of the other cells. The hand-off SDC carries the same
  derates.
* The SRAM power, and with it the IR drop.
* The layout. The GDS holds empty cells where the macros sit, and our DRC
  and LVS took the macros as black boxes by their LEF pins. The chip's
  layout needs the real SRAM layouts merged in.

Real SRAM views will change timing, power and layout, and the block must
then be closed again.

Open items
----------

Release 1.0 is signed off: the release run (signoff-05) and the run
before it (signoff-04) both gave SIGNOFF PASS on the same database, with
setup at +14.6 ps at SS and hold at +4.65 ps at FF. Release 1.1 (pass 7)
is signed off with +27.2 ps and +7.20 ps (signoff-08), and
signoff/pending is empty.

The top level should also know the following.

* Hold at FF passes by 7.20 ps inside the block in release 1.1 (4.65 ps in 1.0). Hold inside a block can
  read a few ps worse in flat timing at the top than alone, so the top
  should check hold flat at FF with the netlist and SPEF.
* The DRC deck ran on 110 of the die's 546 windows, and the markers of
  the 16 rules that stock blocks also break were not judged.
* The kit has no antenna rules and no LVS deck, so antennas were not
  checked and LVS traced metal to the cell pins without extracting
  devices.

Top-level timing check
----------------------

We time the block inside a small stand-in top, ``minicoy_ice_top``
(``scripts/toplevel/``), whose ports carry the block's ports one to one
and whose clocks drive ``clk`` and ``pclk``. Each corner is timed in two
``sta`` sessions with the same top constraints: once with the hand-off
Liberty as the block, and once flat with the final netlist and sign-off's
extracted SPEF of that corner, read with ``read_spef -path u_ice``.
That command leaves the port nets partly unannotated, because their
drivers or loads are the top's ports, so the check reads them a second
time from a copy named from the top. The SS view is judged for setup and the FF view for hold, which is what each
is for. The LEF is not read, because nothing is placed. ``make -j2
check-toplevel`` runs both corners and the comparison in about five
minutes. ``TOPLEVEL_BUILD`` (default ``build/minicoy_ice``) and
``TOPLEVEL_VIEWS`` (default ``views``) point it at another build.

The budgets of the table above become input and output delays on two
virtual clocks, ``clk_top`` and ``pclk_top``, which stand for the
neighbours' registers. Their latency is the block's mean register
arrival, measured in the flat session of each corner (359.64 ps on
``clk`` and 186.20 ps on ``pclk`` at SS in toplevel-01, within 0.1 ps of
the figures above), so every budget counts from where the block was
closed to it. The resets are bounded at
1.0 ns with no hold check, ``scan_en`` and ``test_mode`` are held at 0,
and the drivers, loads and uncertainties are the block's. In the flat
session the block's cells and nets carry its own 5% derates (10% on the
SRAMs). The model session adds none, because a timing model must bring
the block's OCV in its arcs.

Note that the flat port slacks here read lower than the block's own
figures above (``est_ready`` +6.5 ps at SS against +29.2 ps). The top
puts the neighbours at the nominal mean arrival, while the block's
constraints count from a reference register whose arrival is derated
with the path, late for setup and early for hold.

The comparison is made port by port. The model's slack minus the flat
slack must lie between -10 and +2 ps. The model comes from the same
netlist and parasitics, so it should only differ where it simplifies:
its arcs assume an ideal edge at ``clk`` and at every input, where the
top gives them the slew of a ``BUFx4`` (51 ps at ``clk`` at SS). With the
derates left out of the flat session, the model lay between 7.4 ps
pessimistic and 0.8 ps optimistic at SS setup, and within 1.6 ps at FF
hold on the inputs. So 10 ps of pessimism is allowed, and 2 ps of
optimism covers that and rounding. A model that is more optimistic hides
a failure at the top. The check also fails on a port that is timed in one
view only, on an interface without a timed port, and on a missing or
unreadable report. ``make check-toplevel-selftest`` shows each of these
on bad inputs, among them a setup view whose ``est_ready`` arc was made
30 ps faster.

The views that ``make handoff`` writes pass it on the final-05 database
(run toplevel-02), pass 6's on final-06 (toplevel-03), and the committed
views of release 1.1 on final-07 (toplevel-04, which the table gives).
Slacks are in ps, and the difference is model minus flat, so a positive
one is optimistic.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 10 10 10 10 10 10

   * - Interface
     - Direction
     - Ports timed
     - SS setup, model
     - SS setup, flat
     - Difference
     - FF hold, model
     - FF hold, flat
     - Difference
   * - ``fft``
     - in
     - 115
     - 272.17
     - 277.12
     - -4.95
     - 38.95
     - 39.31
     - -0.36
   * - ``est``
     - in
     - 111
     - 221.86
     - 226.95
     - -5.09
     - 36.00
     - 36.46
     - -0.46
   * - ``est``
     - out
     - 1
     - 92.34
     - 94.77
     - -2.43
     - 51.01
     - 51.46
     - -0.45
   * - ``wht``
     - in
     - 1
     - 74.45
     - 78.98
     - -4.53
     - 23.99
     - 24.88
     - -0.89
   * - ``wht``
     - out
     - 112
     - 182.61
     - 186.10
     - -3.49
     - 43.68
     - 43.52
     - +0.16
   * - ``apb_*``, ``irq``
     - in
     - 35
     - 1733.88
     - 1734.52
     - -0.64
     - 19.75
     - 18.73
     - +1.02
   * - ``apb_*``, ``irq``
     - out
     - 34
     - 2290.42
     - 2292.75
     - -2.33
     - 44.27
     - 45.21
     - -0.94
   * - ``rst_n``, ``presetn``
     - in
     - 2
     - 909.77
     - 913.63
     - -3.86
     - no check
     -
     -
   * - ``scan_in``, ``scan_out``
     - in
     - 8
     - 192.71
     - 197.74
     - -5.03
     - 24.65
     - 25.00
     - -0.35
   * - ``scan_in``, ``scan_out``
     - out
     - 8
     - 216.91
     - 220.36
     - -3.45
     - 49.69
     - 49.53
     - +0.16

Each model and flat figure is the worst over the interface's ports, and
the two can come from different ports. Port by port the model lies
between 5.14 ps pessimistic and 0.60 ps pessimistic at SS setup, and
between 1.45 ps pessimistic and 1.69 ps optimistic at FF hold
(toplevel-04). The
committed 1.0 views, written by ``write_timing_model`` alone, failed the
same comparison at every timed port (toplevel-01): they were optimistic
by 7.9 to 40.2 ps at SS setup and 8.9 to 32.5 ps at FF hold, and by
258.5 ps on ``est_ready`` and 251.6 ps on ``wht_valid`` at FF hold. The
causes and the correction are described under Hand-off views.

The flat figures are positive at both corners, so the block meets its
budgets at the top, and the corrected SS view can be used for setup and
the FF view for hold. Neither view serves the other check. The FF view's
outputs carry the shortest paths, so setup at FF with it reads up to
217 ps too good, and the SS view's outputs carry the longest, so hold at
SS reads up to 261 ps too good (toplevel-04). The ``shift`` mode has no Liberty and is
not compared. ``apb_pready`` (tied), ``apb_pwdata[31:20]`` and
``test_mode`` (unread) and ``scan_en`` (held) have no timed path in either
view. The neighbours' own OCV and the top's wires are not modelled.

Hand-off views
--------------

``make handoff`` builds the views from the final database into
``build/minicoy_ice/handoff/``. They are built again when the database,
``flow/handoff.tcl``, ``flow/handoff_arcs.py``, the flow's shared
procedures and block settings, or either mode's constraints change. Each
OpenROAD session loads exactly one corner, because a session with several
gives the fast Liberty the slow corner's clock to output, which would hide
hold misses at the top level.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - Use
     - Written by
   * - ``minicoy_ice.lef``
     - abstract for the modem's floorplan, grid and router
     - session ``handoff_model_ss`` (``write_abstract_lef`` with every
       used layer blocked)
   * - ``minicoy_ice_ss.lib``
     - timing model for setup at the top level
     - session ``handoff_model_ss``, then ``flow/handoff_arcs.py``
   * - ``minicoy_ice_ff.lib``
     - timing model for hold at the top level
     - session ``handoff_model_ff``, then ``flow/handoff_arcs.py``
   * - ``minicoy_ice_func.sdc``
     - the functional constraints, for flat timing with the netlist and
       SPEF
     - session ``handoff_sdc_func``
   * - ``minicoy_ice_shift.sdc``
     - the same for the shift mode
     - session ``handoff_sdc_shift``
   * - ``minicoy_ice.gds``
     - layout for the chip's stream and its DRC and LVS
     - copy of the GDS that the stream stage writes from the final DEF
   * - ``minicoy_ice.v``
     - netlist for flat timing, gate-level simulation and LVS
     - copy of the finishing stage's netlist
   * - ``minicoy_ice.spef``
     - parasitics for flat timing, one extraction used at SS and FF
     - copy of the finishing stage's extraction

The two Liberty files start from ``write_timing_model``, run in a session
with one corner, the extracted parasitics and the functional constraints,
read with their input driving cells and their derates held back. With the
drivers the model would carry our assumed ``BUFx4`` in every input arc, and
the top would time its own driver on top of it. ``write_timing_model``
leaves out the derates whether they are set or not, and it gives each
output one arc, from its longest path, so the model as written is
optimistic at every port (run toplevel-01). The same session therefore
times every port twice, once as the model sees it and once with the
derates, and ``flow/handoff_arcs.py`` shifts the tables of each arc by
the difference.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Arc
     - ``minicoy_ice_ss.lib``
     - ``minicoy_ice_ff.lib``
   * - Input setup and hold
     - worst path of each edge, data late and clock early for setup and
       the reverse for hold, ideal clock edge
     - the same at FF
   * - Clock to output
     - longest path of each edge, late, with the clock pin driven by
       ``BUFx4`` and that driver's own delay taken off
     - shortest path of each edge, early, ideal clock edge
   * - Clock tree paths of ``clk`` and ``pclk``
     - as written, nominal
     - as written, nominal

An output table is shifted so that it gives the derated figure at the
constraints' load of 5 fF. A constraint is a single value, and the
correction stops the build if the value measured without derates differs
from the model's by more than 0.05 ps, since the two must describe the
same path. For example, ``est_ready`` in the SS view rises 831.55 ps after
the clock edge with the clock driven and 811.31 ps once the driver's own
20.24 ps is taken off, where ``write_timing_model`` wrote 768.6 ps at 5 fF.
In the FF view its rising arc is 252.6 ps at 5 fF, the path from
``u_est_buffer.ready`` with the early derate, in place of the 533.1 ps of
the path from ``u_cdc.clk_running`` that ``write_timing_model`` wrote.

The choice of clock edge matters for about 12 ps at ``est_ready`` at SS
(798.95 ps with an ideal edge against 811.31 ps). A slower edge at
the clock pin makes every register of the block later, which delays the
outputs and relaxes the input setup constraints but tightens the input
hold constraints. The SS view's outputs are therefore taken with the
``BUFx4`` edge that the budgets assume, and a weaker clock driver at the
top must be timed flat. Everything else keeps the ideal edge of
``write_timing_model``, which is the safe side for input setup and output
hold. Input hold is the exception: with ``BUFx4`` on ``clk`` the FF view
read up to 1.37 ps better than flat timing (``apb_pwdata[19]``,
toplevel-02), inside the check's 2 ps, and a weaker clock driver would
widen that. The SS view is for setup only and the FF view for hold only,
outputs included.
There is no Liberty of the shift mode, so shift timing at the top level
is done flat.

Each SDC comes from its own session, which reads the mode's full
constraints with the driving cells and writes them back with
``write_sdc``, derates included. The written file sources nothing and states
every delay as a plain number, but its port delays refer to a register
clock pin inside the block (``-reference_pin``), so it must be read with
the block's netlist.

The LEF and the two Liberty files committed in ``views/`` are those of
final-07, release 1.1, written with the corrected arcs. The 1.0 views, at
commit 6d95ffa, were written before the arcs were corrected and fail the
top-level check (toplevel-01).
