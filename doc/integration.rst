Minicoy-ICE integration notes
=============================

The modem top level takes ``minicoy_ice`` as one hard macro of 252.288 x
201.960 um. Inside it are the whole CSI-IM covariance engine, its six SRAM
macros, the clock trees of ``clk`` and ``pclk`` and a supply grid that ends
in M7 straps. These notes describe release 1.4, the layout of pass 10
(database final-10, sign-off run signoff-15). Each figure names the run
that gave it.

Release 1.4 for the top-level owner
-----------------------------------

Release 1.4 replaces releases 1.0 to 1.3. Pass 10 gave SIGNOFF PASS in
signoff-15, with setup at +5.25 ps at SS on the input ``wht_ready`` (Open
items) and hold at +6.25 ps at FF. Its GDS breaks the short-edge rules of
M1 at 40,580 places, which the project's own deck measures, and
sign-off's drc check fails on them (signoff-17), so release 1.4 is not
signed off (Open items). Its RTL is that of release 1.3. The die, the obstructions, the M7 supply straps
and the layer, position and shape of every pin but two are unchanged.
The ``clk`` and ``pclk`` pins are 0.024 um wide on their old centres,
where releases 1.0 to 1.3 drew them 0.048 um wide (Pins), and these two
rectangles are the only difference between the abstract LEFs of 1.3 and
1.4. A floorplan and supply grid made for an earlier release need no
change. The top's wires to ``clk`` and ``pclk`` must be checked against
the narrower pins.

Release 1.3's GDS breaks two rules of the kit: M5.W.3 at the two clock
pins and M3.S.2 at the M3 pads of the core grid's ``VSS`` via stacks.
Release 1.4's GDS has no marker of either, measured over the whole die.

The Liberty views are rebuilt from pass 10, so a top that was timed with
the views of an earlier release must be timed again with the new ones
(Hand-off views). At SS the mean insertion delay at the port registers of
each interface is within 0.7 ps of 1.3's (final-10 against final-09;
Clocks). The ``clk`` pin loads 12.5 fF at SS, against 12.6 fF in 1.3.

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
     - signoff-15
   * - Core
     - 247.968 x 197.640 um, 2.16 um inside the die on every side
     - signoff-15
   * - Layers used for signals
     - M2 to M7, with 19.6% of the routed wire on M5 to M7
     - final-10
   * - Obstructions in the LEF
     - M1 to M7 and the Vt layers, each over the whole macro
     - final-10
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

A signal pin is 0.024 um wide, the minimum width of M4 and M5, and reaches
0.084 um into the macro. Pins sit on every second routing track, a pitch
of 0.096 um on the 0.048 um tracks of M4 and M5. The ``clk`` and
``pclk`` pins are 0.024 um wide too, on the centres that releases 1.0 to
1.3 gave them. In those releases they were 0.048 um wide, which breaks
the kit's rule M5.W.3: no M5 width may be an even multiple of the
minimum. The abstract of release 1.4 differs from 1.3's in these two
rectangles only. A wire that the top level brings to a pin on M5 must be
an odd number of minimum widths wide. The four clock and reset pins sit in the middle of
the south edge, about 2 um apart, and no other pin comes within 4 um of
them. The full list of pins and their directions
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
     - 21,261 flops and the six SRAM macros
     - 12.5 / 13.0 fF
   * - ``pclk``
     - 5 ns (200 MHz), 10 ns in shift
     - 746 flops (APB registers, interrupt, counter copies and the
       ``pclk`` ends of the crossings)
     - 6.5 / 6.9 fF

The pin capacitances come from the hand-off Liberty of final-10. The two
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
final-10.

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
     - 330.5 / 344.0 / 358.9
     - 197.9 / 206.8 / 216.2
   * - ``est``
     - ``clk``
     - 113
     - 334.5 / 343.6 / 349.9
     - 199.8 / 204.3 / 211.4
   * - ``wht``
     - ``clk``
     - 124
     - 340.0 / 346.6 / 352.6
     - 202.0 / 205.7 / 211.4
   * - ``scan``
     - ``clk``
     - 14
     - 338.4 / 347.4 / 355.8
     - 202.5 / 209.5 / 213.6
   * - ``apb``
     - ``pclk``
     - 159
     - 199.7 / 204.2 / 207.1
     - 117.2 / 121.4 / 123.8
   * - ``scan``
     - ``pclk``
     - 2
     - 204.2 / 204.6 / 205.1
     - 122.1 / 122.5 / 122.9

Each SRAM runs behind a clock gate of its own, which passes the clock only
in cycles that read or write the bank. The gate sits next to the macro's
clock pin and has a clock buffer of its own, fed from an early point of
the register tree, so that the macro is clocked ahead of the registers
that launch into it (Minicoy-ICE specification, Floorplan and clocking).
At SS the SRAM clocks arrive 31 to 103 ps ahead of the mean register
(final-10 and signoff-15).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SRAM
     - SS (ps)
     - FF (ps)
   * - ``u_cov_ram0.u_macro``
     - 304.9
     - 178.8
   * - ``u_cov_ram1.u_macro``
     - 307.7
     - 180.9
   * - ``u_est_ram0.u_macro``
     - 236.0
     - 142.5
   * - ``u_est_ram1.u_macro``
     - 286.9
     - 168.2
   * - ``u_fac_ram0.u_macro``
     - 280.1
     - 162.2
   * - ``u_fac_ram1.u_macro``
     - 298.1
     - 173.1

Over all registers, sign-off measured a mean arrival of 338.8 ps on
``clk`` and 197.7 ps on ``pclk`` at SS, and 202.2 ps and 116.4 ps at FF.
The skew among the port registers was 20.1 ps on ``clk`` and 9.3 ps on
``pclk`` at SS, and the worst clock slew at a register was 53.2 ps at TT,
against the 60 ps limit (signoff-15).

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
registers, which is about 339 ps after the pin at SS (signoff-15). If the
top's tree reaches that FFT register 50 ps earlier than the block's
registers, the FFT gains 50 ps for setup. Its clock to output and wire
must then take at least 50 ps at every corner, because the block's hold
was closed for data that changes no earlier than the clock edge at its
registers. The simplest
plan is to balance the top's tree at the neighbouring registers to the
insertion delays above. The hand-off Liberty carries the clock tree paths
of ``clk`` and ``pclk`` for the top's clock tree tool.

Every input was timed as driven by ``BUFx4_ASAP7_75t_L`` and every output
as loaded with 5 fF. In the hand-off Liberty of final-10 the other inputs
present 0.69 to 2.81 fF at SS, and the unread inputs
(``apb_pwdata[31:20]`` and ``test_mode``) present none. A stronger driver
or a smaller load only helps, and a weaker one must be timed with the
Liberty, which has no driver built in.

In signoff-15, with one corner loaded at a time, the tightest port paths
were the following.

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 24

   * - Check
     - Path
     - Corner
     - Slack
   * - Input setup
     - ``wht_ready`` to ``u_whiten_out.send_column[0]``
     - SS
     - +5.25 ps
   * - Output setup
     - ``u_cdc.clk_running`` to ``est_ready``
     - SS
     - +89.2 ps
   * - Input hold
     - ``apb_pwdata[2]`` to ``u_apb_regs.carrier_width[0][2]``
     - FF
     - +15.61 ps
   * - Output hold
     - ``irq`` register to ``irq``
     - FF
     - +48.6 ps

The input setup path is also the block's worst setup path. For input hold,
``scan_in[4]`` to the scan input of ``fac_ram_wdata[85]`` comes next, at
+16.41 ps. The block's worst hold path, +6.25 ps at FF, lies inside it
(the ``cov_ram_wdata[9]`` register to the write data pin ``wd_in[9]`` of
``u_cov_ram1.u_macro``).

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
       emptied. The counters are cleared and read 0 over APB, and
       ``STATUS`` bit 1 is set. A pending memory read stays pending. The
       APB registers keep their values and can be read and written.
     - The APB side sends the whole configuration again, arm bits
       included, and serves a pending memory read. Whitening uses the
       identity until new factors are written. SRAM contents are never
       reset.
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
while ``STATUS`` bit 1 is set. That bit rises one or two pclk cycles
after the compute domain enters reset and falls one or two pclk cycles
after it leaves (Minicoy-ICE specification, Resets). A ``MEM_ADDR`` write
that completes without error in the first cycles of a compute reset is
served when the reset ends, like any read that is pending during the reset.
Other accesses during a compute reset alone are served as usual.

The FFT, the estimator and the whitened-channel receiver need not change
their behaviour, because the block's ready and valid outputs are low and
its FFT input is ignored. The FFT occasion in progress during a compute
reset is lost, since the reset clears the engine's state (Minicoy-ICE
specification, Resets).

Scan
----

Every one of the 22,007 flops is a kit scan flop (``SDFH``) on one of eight
chains. Chains 0 to 6 are on ``clk`` and chain 7 on ``pclk``, so no chain
crosses a clock and none has a lockup latch. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Chains
     - Clock
     - Flops each
     - Data at ``scan_out``
   * - 0 and 3
     - ``clk``
     - 3,038
     - true, after 3,038 shift clocks
   * - 1, 2, 4, 5 and 6
     - ``clk``
     - 3,037
     - inverted, after 3,037 shift clocks
   * - 7
     - ``pclk``
     - 746
     - true, after 746 shift clocks

The chains are from final-10. Each stage passes its inverted output
(``QN``) to the next, so a chain with an odd number of flops returns its
input inverted. In the shift mode both clocks run at 100 MHz with
``scan_en`` and ``test_mode`` at 1. The clock gates take their test enable
from ``scan_en``, so every register is clocked during shift. ``test_mode``
has no reader and only marks the mode. The scan shift simulation of the
final-10 netlist (``make checks``) shifted all eight chains bit for bit,
with ``rst_n`` and ``presetn`` held high.

The modem's test controller must do the following.

* Hold ``scan_en`` and ``test_mode`` at 1 for the whole shift, and at 0 in
  functional operation.
* Run ``clk`` and ``pclk`` with a period of 10 ns or more. A full load
  takes 3,038 ``clk`` cycles for chains 0 to 6 and 746 ``pclk`` cycles for
  chain 7.
* Apply ``scan_in`` and sample ``scan_out`` within the 4 ns budgets of the
  shift mode, counted from the block's mean clock arrival.
* Expect chains 1, 2, 4, 5 and 6 to return their data inverted, and
  chains 0, 3 and 7 true.

In signoff-15 the shift mode had +369.9 ps of setup slack at SS and
+6.25 ps of hold at FF. The project has run no capture cycle and no test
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
     - 6.4
     -
   * - Registers
     - 17.4
     -
   * - Combinational logic
     - 9.8
     -
   * - SRAM macros
     - 13.0
     - estimate, see below
   * - Total
     - 46.6
     - 1,750 nJ over the window, 73.9 mA at 0.63 V

The figures are from signoff-15 on pass 10, split by group from its
instance report (clock buffers and clock gates, registers, the other
cells, and the macros with their assumed power). The SRAM figure has two parts.
The typical-only fakeram Liberty gives 2.0 mW for the six macros, whose
clocks run only in the cycles that read or write them. The sign-off adds
the assumed 1.5 mW for each 256x64 macro and 2.5 mW for each 256x128
macro at full access rate, 11.0 mW in all. Both parts are estimates, and
together they may count the SRAM access power twice. Without the assumed
11.0 mW, the cells and the SRAM
models give 23.2 mW of internal power, 9.4 mW of switching power and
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
     - 6.77 mV, 1.07%
     - ``clkbuf_5_20__f_clk_regs`` (185.1, 46.2 um)
     - 12.13 mV, 1.93% of 0.63 V
   * - ``VSS``
     - 4.04 mV, 0.64%
     - ``clkbuf_leaf_290_clk_regs`` (160.4, 13.5 um)
     - 14.86 mV, 2.36% of 0.63 V

The drops are from signoff-15 and rest on the SRAM power estimates above.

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

The top level should know the following.

* Setup at SS passes by 5.25 ps (signoff-15), on the input ``wht_ready``.
  Its 407 ps budget has almost no room left, so a receiver that drives
  ``wht_ready`` later than the budget makes the block fail setup.
* Hold at FF passes by 6.25 ps inside the block (signoff-15), on the
  write data of ``u_cov_ram1.u_macro``, a path through the SRAM estimates
  (Estimates). Hold inside a block can read a few ps worse in flat timing
  at the top than alone, so the top should check hold flat at FF with the
  netlist and SPEF.
* Release 1.3's GDS breaks two rules of the kit that its sign-off did
  not find: M5.W.3 at the ``clk`` and ``pclk`` pins, which are two
  minimum widths wide, and M3.S.2 at the M3 pads of the core grid's M2 to
  M5 via stacks of ``VSS``, which stand 21 nm from the wires of usable M3
  tracks where the rule asks 25 nm. An own deck measures M4.W.3 to
  M7.W.3 and the short-edge spacings of M1, M2 and M3 over the whole die
  (Project sign-off checks, Metal rules over the whole die). On release
  1.4's GDS it finds no marker on M2 to M7 (final-10, signoff-15).
* Release 1.4's GDS breaks M1.S.2 at 21,238 places, M1.S.4 at 13,226 and
  M1.S.5 at 6,116 (probe-03), and sign-off's drc check fails on them
  (signoff-17). 39,612 of them touch both a via and a standard cell, most
  often a V1 via, whose M1 pad is 18 x 22 nm, on a scan flop; the kit's
  cells alone break none of these rules.
  These shapes lie inside the macro, under its M1 obstruction, so they
  touch nothing of the top level, but the chip's GDS breaks the kit's
  rules there until a layout that mends them is built. Releases 1.0 to
  1.3 were not measured for these rules.
* The kit's own deck ran on 110 of the die's 546 windows in signoff-15,
  and its 49,220 markers there of the 15 rules that stock blocks also
  break were not judged. Among them are the M4 and M5 tip-to-tip and
  parallel-run rules that the technology LEF does not give the router:
  M4.S.3 (37), M4.S.4 (31), M4.S.5 (1,708) and M5.S.5 (139). They are not
  measured over the whole die and not mended.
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
arrival, measured in the flat session of each corner (338.77 ps on
``clk`` and 197.70 ps on ``pclk`` at SS, 202.15 ps and 116.41 ps at FF, in
toplevel-08, within 0.1 ps of the figures above), so every budget counts
from where the block was closed to it. The resets are bounded at
1.0 ns with no hold check, ``scan_en`` and ``test_mode`` are held at 0,
and the drivers, loads and uncertainties are the block's. In the flat
session the block's cells and nets carry its own 5% derates (10% on the
SRAMs). The model session adds none, because a timing model must bring
the block's OCV in its arcs.

Note that the flat port slacks here differ from the block's own figures,
lower at the outputs and higher at the inputs (at SS in toplevel-08,
``est_ready`` +65.99 ps against +89.2 ps in signoff-15, and ``wht_ready``
+30.89 ps against +5.25 ps). The top puts the neighbours at the nominal
mean arrival, while the block's constraints count from a reference
register whose arrival is derated with the path, late for setup and early
for hold.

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

The table gives the committed views of release 1.4, built from final-10,
judged with the SS and FF parasitics of signoff-15 (run toplevel-08). Slacks
are in ps, and the difference is model minus flat, so a positive one is
optimistic.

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
     - 268.73
     - 273.30
     - -4.57
     - 41.87
     - 43.11
     - -1.24
   * - ``est``
     - in
     - 111
     - 215.10
     - 220.02
     - -4.92
     - 43.72
     - 45.15
     - -1.43
   * - ``est``
     - out
     - 1
     - 63.94
     - 65.99
     - -2.05
     - 36.50
     - 37.20
     - -0.70
   * - ``wht``
     - in
     - 1
     - 27.77
     - 30.89
     - -3.12
     - 51.32
     - 51.03
     - +0.29
   * - ``wht``
     - out
     - 112
     - 208.64
     - 211.16
     - -2.52
     - 41.61
     - 41.95
     - -0.34
   * - ``apb_*``, ``irq``
     - in
     - 35
     - 1702.92
     - 1704.78
     - -1.86
     - 25.00
     - 24.43
     - +0.57
   * - ``apb_*``, ``irq``
     - out
     - 34
     - 2159.24
     - 2161.26
     - -2.02
     - 38.79
     - 40.37
     - -1.58
   * - ``rst_n``, ``presetn``
     - in
     - 2
     - 910.78
     - 914.46
     - -3.68
     - no check
     -
     -
   * - ``scan_in``, ``scan_out``
     - in
     - 8
     - 187.25
     - 192.08
     - -4.83
     - 29.31
     - 30.60
     - -1.29
   * - ``scan_in``, ``scan_out``
     - out
     - 8
     - 221.89
     - 224.79
     - -2.90
     - 47.47
     - 47.74
     - -0.27

Each model and flat figure is the worst over the interface's ports, and
the two can come from different ports. Port by port the model lies
between 4.92 ps pessimistic and 1.44 ps pessimistic at SS setup, and
between 1.70 ps pessimistic and 0.94 ps optimistic at FF hold
(toplevel-08, ``TOPLEVEL PASS: 19 judged interface checks``). The FF
view's input hold arcs are measured with a driven clock pin (Hand-off
views). Measured with an ideal edge, as the first views of pass 8 were,
seven ``pclk`` inputs read up to 2.15 ps optimistic and failed the check
(toplevel-05, on final-08). Views written by ``write_timing_model`` alone, as the 1.0 views
were, fail the same comparison at every timed port (toplevel-01). The 1.0
views were optimistic
by 7.9 to 40.2 ps at SS setup and 8.9 to 32.5 ps at FF hold, and by
258.5 ps on ``est_ready`` and 251.6 ps on ``wht_valid`` at FF hold. The
causes and the correction are described under Hand-off views.

The flat figures are positive at both corners, so the block meets its
budgets at the top. The SS view can be used for setup and the FF view for
hold. Neither view serves the
other check. The FF view's outputs carry the shortest paths, so setup at
FF with it reads up to 237.3 ps too good, and the SS view's outputs carry
the longest, so hold at SS reads up to 307.8 ps too good (toplevel-08). The ``shift`` mode has no Liberty and is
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
     - the same at FF, but hold with the clock pin driven by ``BUFx4`` and
       that driver's own delay taken off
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
same path. For example, ``est_ready`` in the SS view of final-10 rises
732.9 ps after the clock edge once the driver's own 18.21 ps is taken off,
where ``write_timing_model`` wrote 688.2 ps at 5 fF. In the FF view its
rising arc is 237.2 ps at 5 fF, the shortest path with the early derate,
in place of the 455.3 ps of the longest path that ``write_timing_model``
wrote.

The choice of clock edge matters for about 12 ps at ``est_ready`` at SS
(798.95 ps with an ideal edge against 811.31 ps on final-05). A slower edge at
the clock pin makes every register of the block later, which delays the
outputs and relaxes the input setup constraints but tightens the input
hold constraints. The SS view's outputs and the FF view's input hold
constraints are therefore taken with the ``BUFx4`` edge that the budgets
assume, and a weaker clock driver at the top must be timed flat. With the
ideal edge the FF view of final-08 read input hold up to 2.15 ps better
than flat timing (``apb_pwrite``, ``apb_pwdata[15]`` and ``scan_in[7]``,
toplevel-05). Everything else keeps the ideal edge of
``write_timing_model``, which is the safe side for input setup and output
hold. The SS view is for setup only and the FF view for hold only,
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
final-10, release 1.4. The LEF differs from that of releases 1.0 to 1.3
in the ``clk`` and ``pclk`` pin rectangles only, and the two Liberty files
replace theirs.
