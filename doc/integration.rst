Integration notes
=================

Jalousie is one hard block, ``jalousie``, for the radar SoC's range path. It sits between the range FFT and the Doppler stage's corner turn on two AXI4-Stream interfaces of 128 bits and runs on one clock at 137.5 MHz. This note gives what chip integration needs beyond the interface specification (doc/interface.rst).

Clock and reset
---------------

``clk`` carries the functional clock (7.27 ns) and, during scan shift, the tester's 40 ns clock. There is no other clock and no asynchronous input. Every port is timed against ``clk`` at the block's pins, with budgets counted from the mean clock arrival at the block's registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay outside the block (ns, max)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - in
     - 2.9
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - out
     - 2.9
   * - ``s_axis_tready``, ``m_axis_tready``
     - out, in
     - 3.6
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 3.6

The minimum delay outside is 0 on every port. The SoC's clock tree should deliver ``clk`` to the pin with its insertion delay balanced to the neighbouring blocks' registers, because the block's own tree is built from the pin and its mean register arrival is reported with each release.

``rst_n`` is synchronous and active low. It is sampled by one register, so it needs no synchronizer, but it must meet the 3.6 ns budget like any other input. Assert it for at least two clock edges after scan shift before functional traffic.

Test
----

``scan_en`` high selects shift in every scan flop and opens every clock gate. The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` at 25 MHz. In function mode ``scan_en`` must be held at 0.

Sign-off holds ``scan_en`` constant in each mode (0 in ``func``, 1 in ``shift``), so the tester's own timing of its changes is not signed off there. ``make scan-enable`` times a change of ``scan_en`` on each revision's final layout instead, against the ``clk`` edge at the pin, with the flow's extraction at sign-off's scale for each corner and one corner a session. Its buffer tree reaches the SCE pin of every scan flop and clock gate. The table gives how long before the ``clk`` edge that first uses the new value ``scan_en`` must be settled at the pin, in both directions, with the 0.22 ns setup uncertainty, and how long after the edge that still uses the old value it must stay, with the 0.05 ns hold uncertainty. These figures come from run 33 (release 1.3).

.. list-table::
   :header-rows: 1

   * - Revision
     - Enables reached
     - Settle before the edge, slow / fast (ns)
     - Stable after the edge, slow / fast (ns)
   * - Base
     - 8,691
     - 5.23 / 2.11
     - 3.69 / 1.47
   * - B stepping
     - 8,695
     - 5.23 / 2.11
     - 3.69 / 1.47
   * - C stepping
     - 8,695
     - 5.23 / 2.11
     - 3.69 / 1.47

The latest enable is a ramp buffer read gate's, and the earliest a scaler output register's. ``scan_en`` must therefore stay unchanged from 5.3 ns before to 3.7 ns after a rising ``clk`` edge at the pin. The window reaches that far past the edge because the registers' clocks arrive about 4.4 ns after it at the slow corner.

A tester that changes ``scan_en`` on the falling edge of the 40 ns shift clock leaves about 15 ns of margin on both sides.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V. Its grid uses Metal1 rails, horizontal Metal5 straps (also over the macros, where they join the macros' Metal4 supply stripes) and vertical TopMetal1 straps, and its supply pins are the TopMetal1 straps. TopMetal2 is left empty for the SoC. The SoC's TopMetal2 straps must cross the block's TopMetal1 pins at a pitch of 100 um or less, with a via stack at every crossing. The block's static IR drop is judged with the supply fed only at such crossings, at a 100 um pitch. The SoC's 3% (36 mV) limit per rail is shared between the levels, because their drops add. The block's share is 12 mV (1%) per rail, from its TopMetal1 pins down to the cells, and the other 24 mV belong to the SoC's grid from its supply down to the feed points on the block's pins. The block's sign-off configuration holds its measured drop to the 12 mV share as a goal. Measured with feed points 100 um apart in run 33 (release 1.3), the drop is 1.36 mV (0.11%) at 133.4 mW in the base, 1.36 mV at 127.9 mW in the B stepping and 1.36 mV at 127.8 mW in the C stepping.

Revisions
---------

Three revisions ship. The base, ``jalousie``, freezes the reference for a ramp that fails the gate. The B stepping, ``jalousie-eco``, is the base's routed block changed by a functional ECO, and it also freezes the reference for the next ``hold_ramps`` well-formed ramps (configuration bits 74:72, reset value 2). The C stepping, ``jalousie-c``, is the B stepping's block changed in metal and via layers alone, and it also reports the hold counter as ``hold_remaining`` in ``m_axis_tuser[6:4]`` on each ramp's last beat. doc/interface.rst specifies both changes (Reference hold, Hold report). All three have the same ports, pins, pin order, outline, supply pins, clock tree cells and port budgets, so one integration serves them all. What differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - B stepping
     - C stepping
   * - Configuration bits 74:72
     - reserved, ignored
     - ``hold_ramps``, 0 to 7, reset value 2
     - as the B stepping
   * - Status bit ``frozen``
     - set for an interfered ramp
     - also set for each held ramp
     - as the B stepping
   * - ``m_axis_tuser[6:4]``
     - 0
     - 0
     - ``hold_remaining`` on a ramp's last beat
   * - Flops, with the spare flops
     - 8,624 (8,428 and 196 spare)
     - 8,628 (8,442 and 186 spare)
     - 8,628 (8,457 and 171 spare)
   * - Scan chain lengths
     - 1,078 each
     - 1,078 to 1,079
     - 1,078 to 1,079, as the B stepping
   * - Clock tree
     - as built
     - the same cells and places, with the new flops on existing leaves
     - the same cells and places, with the used spare flops moved to existing leaves

Software cannot read which revision it drives. With ``hold_ramps`` at 1 or more, a clean well-formed ramp right after an interfered one reports ``frozen`` 1 in the steppings and 0 in the base, and only the C stepping sets ``m_axis_tuser[6:4]``. Setting ``hold_ramps`` to 0 in every configuration beat gives the base's behaviour on the B stepping, and on the C stepping apart from bits 6:4, which then stay 0. Reset, test and the supply's IR share are the same for all three. The scan test program must use each revision's own chain lengths, which ``make check-scan``, ``make check-eco`` and ``make check-c-eco`` print from the final netlists.

Placement
---------

Both streams enter on the north edge, channel by channel with input and output bits alternating, in the order of the pin-order file (flow/jalousie.pins). Clock, reset and scan pins are on the west edge. The block blocks Metal1 to Metal5 over its whole area for SoC routing.

Hand-off views
--------------

We deliver each revision of the block as one folder, ``build/handoff/<revision>/``, which ``make handoff`` builds from the revision's final routed and repaired database and from the reports of its sign-off run. It is never committed. ``SHA256SUMS`` in the folder lists every file it holds.

.. list-table::
   :header-rows: 1

   * - Revision
     - Make target
     - Final database
     - Sign-off reports
   * - ``jalousie`` (base)
     - ``handoff-base``
     - ``make repair``, ``build/flow/repair/results/ihp-sg13g2/jalousie/base/``
     - ``make signoff``, ``build/signoff/jalousie/``
   * - ``jalousie-eco`` (B stepping)
     - ``handoff-eco``
     - ``make eco``, ``build/eco/layout/results/ihp-sg13g2/jalousie/base/``
     - ``make signoff``, ``build/signoff/jalousie-eco/``
   * - ``jalousie-c`` (C stepping)
     - ``handoff-c``
     - ``make c-eco``, ``build/c/layout/results/ihp-sg13g2/jalousie/base/``
     - ``make signoff``, ``build/signoff/jalousie-c/``

Every file below is also a make target of its own, which writes that view again alone. ``<revision>`` is ``jalousie``, ``jalousie-eco`` or ``jalousie-c``, and every view keeps the top's name, ``jalousie``, for the cell. The Liberty libraries are named ``jalousie_<corner>``, ``jalousie_eco_<corner>`` and ``jalousie_c_<corner>``. The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

.. list-table::
   :header-rows: 1

   * - View
     - File in the revision's folder
     - Source
   * - Layout
     - ``gds/<revision>.gds``
     - final GDS with the SRAM macros merged
   * - LEF abstract
     - ``lef/<revision>.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - Timing models
     - ``lib/<revision>_<corner>.lib``
     - ``write_timing_model`` on the final database and the corner's SPEF, one session a corner
   * - Netlist
     - ``verilog/<revision>.v``
     - final netlist, without supply ports
   * - Parasitics
     - ``spef/<revision>_<corner>.spef``
     - final extraction with its capacitance unit scaled to 1.12 (slow), 1 (typical) and 0.88 (fast), as sign-off reads it
   * - Constraints
     - ``sdc/<revision>_func.sdc``, ``sdc/<revision>_shift.sdc``
     - the block's constraints in each mode, written out by the timer
   * - Timing reports
     - ``reports/timing/<mode>/<corner>/*.rpt``
     - sign-off run, copied
   * - IR drop reports
     - ``reports/ir/``
     - sign-off run, copied, with its ``report.json`` in ``reports/``

The hand-off stops when the sign-off run did not pass, when a report is missing, or when the run judged another database or GDS than the final ones (by the hashes of its inputs).

The abstract has the signal pins on Metal3 (west edge) and Metal4 (north edge) and the supply pins ``VDD`` and ``VSS`` on the TopMetal1 straps. Metal1 to TopMetal1 are obstructed over the bounding box of the block's shapes, which in the base runs from 0 to 2145.265 um in x and from 10.71 to 1353.24 um in y. TopMetal2 is not used. ``make handoff`` rejects an abstract in which a port of the netlist has no pin, a supply pin lies off TopMetal1, a layer from Metal1 to Metal5 is not obstructed or TopMetal2 appears, and a timing model that lacks a port.

The timing models are written from the ``func`` mode's constraints, timed on the hand-off SPEF of the same corner. In the base, models written from the ``shift`` mode had the same arcs within 0.5 ps, so one model a corner serves both modes. ``scan_en`` has no arc, because both modes hold it constant. The constraints give every input an ``sg13g2_buf_2`` driver, but the models are written without it on ``clk``, because the SoC's tree drives that pin and the timer would count the driver into every arc. The models carry no derate and no clock uncertainty, which the SoC applies at its own level. ``VDD`` and ``VSS`` appear in them as plain inputs with no capacitance.

The constraint files are the ones sign-off times, with the clock propagated, in ns and pF. They load without the project's scripts, and ``make handoff`` reads each in the bare timer with only the netlist and the kit's typical views, and rejects a warning. Their port budgets count from the clock pin of one register (``-reference_pin``). We choose the register nearest the block's mean clock arrival at all three corners together (``u_sorter.entry_q[434]`` in the base of release 1.3). Sign-off picks the nearest one at each corner on its own, and apart from that register the files equal the constraints that sign-off read at every corner.
