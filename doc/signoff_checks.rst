Project sign-off checks
=======================

``minicoy_ice`` is signed off by the ``signoff`` command together with three
short checks of our own and an own rules deck that the command runs
(Metal rules over the whole die). They cover what the command leaves to the project:
the scan chains of the final netlist, unknown outputs after reset in the
RTL, and the floorplan, threshold-voltage and clock targets of the
specification that the command does not measure. ``make signoff`` runs them
after ``signoff run``, and the design is signed off only when both pass.

Running them
------------

The make targets come from ``scripts/checks.mk``, which the top Makefile
includes. Every check prints one line per item with its figure and exits
non-zero on any miss. A missing input, a report that cannot be parsed, a
tool that fails or a run that times out is a failure too. The output is
also kept in ``build/checks/NAME.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 60

   * - Target
     - Reads
   * - ``check-four-state``
     - the RTL files of ``design.json`` and the cell models in ``tb/cells``
   * - ``check-scan``
     - ``build/minicoy_ice/final.v`` and the flow's ``scan_chains_ordered.txt``
   * - ``check-targets``
     - ``final.odb``, ``final_ss.spef``, ``final_ff.spef`` and ``synth.v``,
       and the modes of ``signoff/minicoy_ice.toml``
   * - ``checks``
     - all three, each run even if another fails
   * - ``checks-selftest``
     - the bad inputs in ``tests/cases/checks``
   * - ``dead-registers``
     - ``synth.v`` and the kit's SS Liberty. It lists unread registers after
       ``make synth`` (Unread registers in the verification plan) and is not
       part of ``checks``

The inputs can be pointed elsewhere with ``CHECKS_NETLIST``,
``CHECKS_CHAINS``, ``CHECKS_ODB``, ``CHECKS_SPEF``, ``CHECKS_SYNTH`` and
``CHECKS_CONFIG``. The simulators and OpenROAD use at most
``CHECKS_THREADS`` threads (4).

Scan shift
----------

``scripts/scan_shift.py`` simulates the final netlist in shift mode with
Verilator: ``scan_en`` and ``test_mode`` high, ``clk`` and ``pclk`` at
100 MHz and every other input at 0. The standard cells are modelled from
their functions in the SS Liberty (Yosys ``read_liberty``), which leaves out
the clock gate, so ``tb/cells/ICGx1_ASAP7_75t_L.v`` stands in for every ICG
size and flavor. The fakeram models also come from ``tb/cells``. All
run-time copies are written under ``build/checks/scan``.

Each chain gets its own random stream, so a chain wired to another port
cannot match by accident. Flops start at random values. The stream is as
long as twice the longest chain plus 576 bits. Because the ASAP7 scan flop
(SDFH) has only QN, every stage inverts, and a chain of n flops must give

  ``scan_out[t] = scan_in[t - n] xor (n mod 2)``

for every bit from the n-th on, with n taken from the flow's chain report
(``scan_chains_ordered.txt``). The report's flop names must all be in the netlist.
When a chain fails, the script searches for the delay that the stream does
fit, which tells a wrong report from a broken chain. These two lines come
from the bad inputs below::

  chain 5 clk       4 stages true       292 of   584 bits match  FAIL, no delay fits
  chain 1 clk       3 stages inverted   290 of   585 bits match  FAIL, the stream fits 4 stages true

Four-state simulation
---------------------

``scripts/four_state.py`` runs the RTL of ``design.json`` in Icarus
(``iverilog -g2012``, four-state) with the kit cell models of ``tb/cells``.
Both clocks run at their functional periods, every input is 0, and both
resets are held low for their minimum length of 20 ns from time zero. A
domain leaves reset at the second rising edge of its clock after its reset
pin rises. From that edge on, and for 400 ``pclk`` cycles (2 us), the
outputs below are sampled at every clock edge and at every change, and any
X or Z fails.

===============  ===================================
Output           Checked from the end of reset of
===============  ===================================
``est_ready``    ``clk``
``wht_valid``    ``clk``
``wht_last``     ``clk``
``apb_pready``   ``pclk``
``apb_pslverr``  ``pclk``
``irq``          ``pclk``
``scan_out``     both
===============  ===================================

Icarus does not support concurrent assertions, so the RTL is compiled with
``-gsupported-assertions`` and such assertions are left out here. Verilator,
which runs the bench, checks them.

Targets
-------

``scripts/check_targets.py`` reads the final database in OpenROAD, once for
the layout and once for each mode and corner with that mode's SDC and the
flow's parasitics of that corner. Latency and slew use the late (max)
analysis with the SDC's derates.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Item
     - Figure
     - Bound
   * - ``start_utilization``
     - SS Liberty area of the cells in ``synth.v`` plus the macros' area,
       over the core area
     - 48%, within 1 point
   * - ``outline_aspect``
     - die width over height
     - 1.25, within 1%
   * - ``core_aspect``
     - core width over height
     - 1.25, within 1%
   * - ``slvt_share``
     - SLVT cells over all logic cells (taps, fill and decap left out)
     - at most 35%
   * - ``latency GROUP MODE CORNER``
     - clock arrival at the registers on the ports of each group (``fft_``,
       ``est_``, ``wht_``, ``apb_``): least, largest and mean, and their
       spread as skew
     - reported
   * - ``clock_slew CLOCK MODE CORNER``
     - slew at every pin of the clock network (buffers, gates, clock pins),
       and the worst pin
     - the SDC's ``-clock_path`` limit

Port registers are the registers that the group's inputs reach and those
that reach its outputs, traced through every arc, so that both modes judge
the same registers. The specification sets no bound on their skew, and the
``signoff`` command judges skew at port registers itself, so these lines are
information.

The clock slew item is judged only where an SDC sets
``set_max_transition -clock_path``. The script records that command as the
SDC is read, since OpenSTA cannot be asked for the limit afterwards. At
present neither SDC sets one, and the item prints as N/A with that reason
while the worst clock slews are still reported.

Metal rules over the whole die
------------------------------

The kit has no sign-off deck, and the ``signoff`` command's drc check runs
the flow's KLayout deck on a sample of the die's 10 um windows, 110 of
546 for this die, which a seed draws. That deck codes the spacing rules of
M1 to M3 at short edges (design rule manual, M1-M3 rules S.2 to S.5) so
that it drops each marker that touches an edge outside the rule's class,
which leaves tip-to-side and tip-to-tip gaps unmarked. ``rules/metal.drc``
measures these rules, and W.3 of M4 to M7, over the whole die. The
command runs it in the same drc check as an own deck (``[decks]`` in
``signoff/minicoy_ice.toml``), and each of its rules is an item
``own/metal/RULE`` that allows no marker.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rules
     - Measured
   * - M4.W.3 to M7.W.3
     - a width across the routing direction of two, four and so on
       minimum widths, up to the layer's maximum width, between two facing
       edges of one shape (M4 and M6 run horizontally, M5 and M7
       vertically); pin shapes count as metal
   * - M1.S.2, M2.S.2, M3.S.2
     - 25 nm from an edge of 36 nm or less to a facing edge over 36 nm
   * - M1.S.3, M2.S.3, M3.S.3
     - 27 nm between two facing edges of 24 to 36 nm
   * - M1.S.4, M2.S.4, M3.S.4
     - 31 nm between two facing edges under 24 nm
   * - M1.S.5, M2.S.5, M3.S.5
     - 31 nm from an edge under 24 nm to a facing one of 24 to 36 nm

Edges face each other where their projections overlap; corner to corner
spacing is left to the kit's deck. On M1 the block's shapes are the
cells', the supply rails and the M1 pads of the V1 vias that the router
and the grid generator drop. ``make metal-rules-library`` runs the deck on
a sheet that places each cell of the kit's R, L and SL libraries once, so
that the cells are judged alone (``build/metal_rules/library.txt``).
``scripts/marker_cells.py GDS LYRDB`` counts the markers of a report by
the instances that they touch, vias and standard cells. ``make
metal-rules`` runs the deck on any GDS (``METAL_RULES_GDS``, default
``build/minicoy_ice/final.gds``) and counts the markers of each rule in
``build/metal_rules/die.txt``. ``make check-metal-rules-case``, part of
``make ci``, runs it on the bad and good shapes that
``tests/cases/metal_rules/layout.py`` writes (Bad inputs).

Bad inputs
----------

``make checks-selftest`` runs each check on the inputs below and passes only
when every one makes its check fail with the lines given in the case's
``.expect`` file. The square case is built at run time from its netlist by
``square_block.tcl``, database and parasitics alike.

The metal rules deck has its own cases. ``tests/cases/metal_rules/layout.py``
writes 25 bad shapes and 29 good ones: every even and odd width from one to
five minimum widths on M4 to M7, the two-track M5 clock pin of release 1.3
under a one-track wire, on M1, M2 and M3 a 30 nm stub and a via stack's
pad beside a long wire, two stubs on next tracks and two line ends on one
track, and on M1 a V1 via's 18 x 22 nm pad beside a cell pin, each at a
failing and at a passing distance. ``make check-metal-rules-case`` passes
only when each bad shape is marked by its own rule and nothing else is
marked; with S.2 set at 20 nm instead of 25 nm, the three stack pad cases
go unmarked and it fails.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Case
     - Input
     - Caught as
   * - ``scan_broken_chain``
     - ``scan/broken_chain.v``: eight short chains, chain 5 cut at its third
       stage, clock gates on chains 3 and 7
     - chain 5 fails and no delay fits, the other seven pass
   * - ``scan_short_report``
     - ``scan/short_report.txt``: chain 1 listed one stage short
     - chain 1 fails, and the stream fits 4 stages
   * - ``scan_garbled_report``
     - ``scan/garbled_report.txt``: a chain without its stage count
     - error, cannot parse
   * - ``scan_missing_netlist``
     - a netlist that is not there
     - error, missing
   * - ``four_state_unreset``
     - ``four_state/unreset_irq.sv``: ``irq`` from a register without
       reset, ``wht_last`` undriven
     - ``irq`` and ``wht_last`` fail, the other five pass
   * - ``four_state_missing_design``
     - a ``design.json`` that is not there
     - error, missing
   * - ``targets_square``
     - ``targets/square_block.v`` on a square die at 0.5%, 6 of its 8 cells
       SLVT, and a clock slew limit of 5 ps (``tight_clock_slew.sdc``)
     - utilization, both aspects, SLVT share and clock slew at SS and FF fail
   * - ``targets_missing_database``
     - a database that is not there
     - error, missing
   * - ``dead_registers_one_dead``
     - ``dead_registers/one_dead.v``: a flop at a port, one at a macro's
       ``ce_in`` and a toggle flop that feeds only itself, run with
       ``--fail-on-dead``
     - ``spare_count[0]`` listed alone, exit 1
   * - ``dead_registers_garbled``
     - ``dead_registers/garbled.v``: the same netlist with a behavioural
       line
     - error, cannot parse line 33
   * - ``dead_registers_missing_netlist``
     - a netlist that is not there
     - error, missing
