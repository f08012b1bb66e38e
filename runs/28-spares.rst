Run 28: spare cells in the base, and the C stepping on spares
==============================================================

Run 28 is the development build of release 1.2 in a worktree of its own. It put spare clusters into the base (flow/spares.tcl), rebuilt the base from placement to the routed repair, made the B stepping on it with the ECO of release 1.1, and then the C stepping from spares on the B stepping's database with flow/eco_metal.tcl. Each revision was signed off with ``--record`` and its own ``--out``, and runs/signoff.csv took these figures, which release 1.2 was then compared with (run 29).

Four attempts led to it.

First placement
---------------

The first build with spares stopped in the timing-driven spread that follows the gate's room::

    [ERROR EST-0104] inconsistent parasitics state

The spares' new nets had left the estimated parasitics stale. ``estimate_parasitics -placement`` after the spares cured it.

First routed repair
-------------------

The next build reached the routed repair and stopped on its first edit::

    [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'spare_020_nor0/B'

A tie net that fed spare inputs had a split extraction, and the repair puts a buffer at such a load, which a dont_touch spare refuses. A tied load with split parasitics now gets a tie cell of its own, with the flag lifted for the connection, and no repeater goes in front of a dont_touch load (flow/routed_repair.tcl). The spare report of that build also found every spare flop's data input behind a buffer (``spare_000_flop0/D through place26586``): placement repair had buffered each cluster's single tie net of 30 loads, and only the flops were free to take the buffer. Ties are now made in groups of eight, the kit's fanout limit.

Spare report
------------

On the placed database the report found three units short of a change of the B stepping's size within 200 um, although flow/spares.tcl had placed seven clusters within reach of each. The spares had been counted before the gate's room was spread, and the spread moved the units' registers by up to 100 um. flow/spares.tcl now runs again after the spread, adding only what is short, judges units by their registers, which keep their names, and keeps 20 um inside the report's reach. The ramp buffer's registers are mostly data banks along the SRAM pin rows, so its control is its registers without those banks, and a unit with no bin at 5% is judged at its densest bin, as the report judges it.

C stepping
----------

The first C stepping run stopped in its antenna step (``Antenna report names , which is not a net``): the script had sorted the report's (line, name) pairs apart. It now reads each net with its first failing pin, and the nearest free diode joined three nets::

    [INFO FLW-0989] spare_090_diode0 joins spare_033_flop1_scan_q beside spare_090_mux0/A0.
    [INFO FLW-0989] spare_090_diode1 joins spare_033_flop0_scan_q beside spare_090_mux1/A0.
    [INFO FLW-0989] spare_093_diode1 joins spare_093_flop0_scan_q beside spare_093_flop1/SCD.
    [INFO ANT-0002] Found 0 net violations.

Results
-------

This build's spares came from a 150 um lattice, 104 clusters with the second pass (1,768 cells, 28,493 um2). The base then stood at 997,243 um2, 2,757 um2 under the 1,000,000 um2 goal, and the B stepping at 998,722 um2. Against release 1.1 the spares added 28,493 um2, the tie cells 3,208 um2 and the clock tree 5,652 um2 (2,160 buffers in 10 levels against 2,010 in 9), because the 208 spare flops are sinks of their own ungated leaves. The lattice was therefore opened to 160 um for the release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - B stepping
     - C stepping
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
     - see below
   * - Setup, slow (ns)
     - +0.131
     - +0.130
     -
   * - Hold, worst corner (ns)
     - +0.044
     - +0.045
     -
   * - Port skew in sign-off (ns)
     - 0.154
     - 0.149
     -
   * - Clock-pin slew (ps)
     - 102.7
     -
     -
   * - Power (mW)
     - 133.48
     - 127.94
     -
   * - Standard-cell area (um2)
     - 997,243
     - 998,722
     -
   * - Cells added, removed, moved
     -
     - 86, 4, 0
     - 0, 0, 0 (49 spares used)

The C stepping used 15 spare flops, 21 MUX2, 5 AND2, 2 NAND2 with 2 inverters standing in for two AND2 at the ports, one more inverter and 3 buffers, each within 4 to 183 um of the point it was taken for, and routed 103 nets again. The project's GDS comparison found no cell instance and no base or grid layer changed, and nine masks changed: Metal1 to Metal5 and Via1 to Via4 (Metal5 by 3 shapes added and 6 removed, 143 um2 of XOR). The scan shift and the four-state reset simulation pass on its final netlist.
