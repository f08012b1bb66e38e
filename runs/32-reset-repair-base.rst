Reset repair, first build
=========================

The handshake outputs are now masked with the reset register's output, so no beat is transferred at E0+1 (commit 547cadf). Since that changes the base RTL, every revision was built again: a fresh clone of 547cadf with ``build/`` linked to an empty folder, ``make repair`` for the base, then ``make eco`` and ``make c-eco`` on it, and the base's sign-off with the release bars in a folder of its own. Synthesis to the routed repair took about 1 hour 26 minutes on 8 threads.

The bench with the new locked testbench passed every run on the RTL, including ``+test=reset``, and the mutants. The four-state reset check needed one change first: with the outputs masked while the reset register is low, its bad case (``m_axis_tvalid``'s register without reset) passed, because the sink raised ``m_axis_tready`` at E1 and the handshake cleared the register there. The sink now waits four edges after reset, and the bad case fails again (1f96af9).

Base sign-off
-------------

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
           fail cell_area_um2: 1.004e+06 (at most 1e+06)
   FAIL  record       15 of 16 items passed, 0 s
           fail setup_slack_ns: 0.035076, recorded as 0.2319 (within 0.145)
   SIGNOFF FAIL jalousie (not signed off): 28 passed; failed: goals, record

Every other check passed: setup +0.035 ns at slow (``m_axis_tready`` to the enable of ``u_output.g_entry[1]``'s clock gate, the 1.1 release's path), hold +0.069 / +0.057 / +0.047 ns, port skew 0.162 ns, clock-pin slew 102.2 ps, power 135.19 mW, IR drop 1.33 mV, DRC, LVS and antennas clean. The setup figure alone would only need the record renewed. The area is 1,004,036 um2, 4,036 um2 over the goal, where release 1.2 had 884 um2 to spare.

Cause
-----

The three AND gates are not the cause. The new netlist placed differently, and the tree came out with 11 levels above the registers against 9 in release 1.2, so its latest register before padding is later and every other branch needs more delay. The tree has 2,182 buffers against 2,159, but 1,855 delay pads against about 1,500 (sg13g2_buf_2, 9.07 um2 each). The pads are mostly single (639 chains of one, 251 of two, 70 of three and 107 of four to seven). The lattice and the unit rule also gave 105 spare clusters against 104.

.. list-table::
   :header-rows: 1

   * - Class, at the repaired base
     - Cells
     - um2
   * - Clock tree buffers
     - 2,182
     - 27,586
   * - Delay pads
     - 1,855
     - 16,829
   * - Hold cells (426 of them on scan hops)
     - 898
     - 14,664
   * - Spare cells, without their diodes and ties
     - 1,575
     - 27,624

A pad drives one light input. Measured over all 1,855 pads at the placement estimate, a pad of ``sg13g2_buf_1`` (7.26 um2) is 0.120 ns against 0.125 ns for ``sg13g2_buf_2``, so the smallest buffer gives the same delay at four fifths of the area. With every pad of the smallest size the largest slew at a pad's output rose from 74 to 126 ps, so a pad in front of a buffer larger than the leaf size stays of the leaf size. This saves about 3,300 um2. The spare lattice gives the other part: at 160 um it held 75 lattice clusters, and the unit rule adds clusters wherever the lattice leaves fewer than seven within 180 um of a unit's registers, so a wider lattice loses clusters only away from the units. Both changes were tried from placement, with lattices of 180 and 200 um side by side (runs/33-release-1.3.rst).

Steppings on this base
----------------------

The B stepping's ECO added 73 cells and removed 3, and built 7 of its 14 new flops from spare flops (12 of 14 in release 1.2). The C stepping's metal change used 43 spares and routed 108 nets again; one status bit fell back to a hold MUX2. Neither was signed off on this base, which was set aside for the build of run 33.
