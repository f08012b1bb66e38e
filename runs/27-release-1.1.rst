Release 1.1
===========

One ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of dd64eef, with ``build/`` linked to an empty folder, from 07:59 to 09:12 on this machine (1 hour 13 minutes, against 4 hours 34 minutes for release 1.0): synthesis to GDS with the planned clock tree, the routed repair in two rounds, every project check with its bad case, and the sign-off runs of both revisions, with the B stepping's ECO, checks and sign-off beside the base's. Nothing was set or copied by hand. The clone had the locked limits beside it, so ``lock`` was judged in both sign-off runs, and ``record`` compared the run with trial E's figures in runs/signoff.csv (run 26). ``make handoff`` followed in the same clone, and two ``--record`` sign-off runs on the same build wrote the release's own figures to runs/signoff.csv.

dd64eef is release 1.1. Its flow differs from trial E's last build (b3a2448) only by the buffer at a load with split parasitics (be88e2b) and a log line, and the run reproduced trial E's tree and routing: the same tree-stage and global-route figures and 0.180 ns of setup slack.

Clock tree
----------

.. code-block:: text

   [INFO FLW-0942] Clock tree of 2010 buffers, 316 of them repeaters on long wires, 9 levels above the registers.
   [INFO FLW-0944] Clock buffers by size: 677 sg13g2_buf_4, 29 sg13g2_buf_16, 179 sg13g2_buf_8, 1125 sg13g2_buf_2.
   [INFO FLW-0949] 1035 delay pads on early branches.
   [INFO FLW-0952] Legalization moved 0 tree cells further than 25 um, at most 14.4 um.
   [INFO FLW-0945] Register clock at the slow corner: mean 3.377 ns, 3.313 to 3.458 ns over 8428 registers.
   [INFO RSZ-0032] Inserted 285 hold buffers.

The tree has no dummy load: the gates' branches came within 0.052 ns of the mean at the clock-tree stage without one. Global route had no overflow (25.95% usage), and 170 hold endpoints took 153 cells.

Routed repair
-------------

.. code-block:: text

   [INFO FLW-0885] 1 loads of 1 nets with split parasitics buffered.
   [INFO FLW-0878] 2 delay stages added behind the SRAM clock buffers.
   [INFO FLW-0875] 25 drivers made stronger, 7 buffers beside drivers, 2 repeaters at load pins, 7 registers or tree cells left at their size.
   [INFO RSZ-0032] Inserted 207 hold buffers.
   [INFO FLW-0886] 0 registers and 0 tree cells moved.
   [INFO FLW-0885] 0 loads of 0 nets with split parasitics buffered.
   [INFO RSZ-0032] Inserted 13 hold buffers.
   [INFO FLW-0886] 0 registers and 0 tree cells moved.

The repair moved no register and no tree cell in either round. It still does two things besides sizing and hold and setup repair: it adds two trimming stages behind SRAM clock buffers 1 and 6, which it trims to within 0.08 ns of the 0.80 ns lead, and it buffers the one load whose extraction was split (runs/26-tree-room.rst).

Base
----

.. code-block:: text

   NOTE insertion: slow: 8428 registers, mean 3.638 ns, 3.481 to 3.940 ns
   PASS port_registers: slow: 569 registers from -0.157 to +0.139 ns of the mean, skew 0.297 ns, limit 0.30 ns
   PASS port_registers: fast: 569 registers from -0.082 to +0.067 ns of the mean, skew 0.150 ns, limit 0.30 ns
   PASS gate_leaves: 269 clock leaves reach u_gate and output status or pass registers, at most 5 sinks each (limit 5), 1186 free sinks in all
   The clock report rejects every fault of tests/cases/clock_bad.
   floorplan check: 0 failed, 77 passed
   RESET XCHECK PASS: 579 cycles checked from the second reset edge, no control output unknown, 256 beats out as they went in, 10 s
   SCAN SHIFT PASS: 8 chains of 1053 to 1054 flops hold all 8428 flops and shift at least 128 bits each at their traced length, 16 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jalousie: 30 passed; not applicable: frozen, rebuilt, levels, faults

The twelve SRAM clock pins lead the register mean by 0.662 to 0.827 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Slow
     - Typical
     - Fast
   * - setup, ``func``
     - +0.180 ns
     - +1.419 ns
     - +2.123 ns
   * - hold, ``func``
     - +0.069 ns
     - +0.057 ns
     - +0.046 ns
   * - setup, ``shift``
     - +32.910 ns
     - +34.149 ns
     - +34.853 ns

Clock-pin slew 102.2 ps at typical, port-register skew 0.155 ns, power 129.18 mW at the workload's activity, standard-cell area 958,640 um2, static IR drop 1.14 mV, no DRC or LVS error.

Power by class (``make power-classes`` on the run's table): registers 53.64 mW, clock-tree buffers 20.51 mW (3,059 cells: 2,166 ``sg13g2_buf_2`` 8.96 mW, 677 ``sg13g2_buf_4`` 7.34 mW, 187 ``sg13g2_buf_8`` 2.88 mW, 29 ``sg13g2_buf_16`` 1.34 mW), clock gates 0.31 mW, hold cells 0.70 mW (658 cells), macros 42.13 mW, combinational 11.91 mW. Release 1.0 (run 22): tree buffers 51.45 mW and dummy loads 2.22 mW.

Area by class (``scripts/area_report.py`` on the build), against release 1.0 as runs/14-area-growth.rst and runs/24-planned-tree-routed.rst give it:

.. list-table::
   :header-rows: 1

   * - Class (um2)
     - Release 1.0
     - Release 1.1
   * - Clock-tree buffers
     - 103,375 (2,279)
     - 25,570 (2,010)
   * - Delay buffers or pads
     - 4,400
     - 9,390 (1,035)
   * - Dummy loads
     - 10,329 (710)
     - 0
   * - SRAM clock buffers and stages
     - 
     - 243 (14)
   * - Hold cells
     - 28,034 (1,715)
     - 10,745 (658)
   * - Tie cells
     - 29,589 (4,077)
     - 9,391 (1,296)
   * - Standard cells in all (sign-off)
     - 1,077,783 (run 21)
     - 958,640

B stepping
----------

The ECO added 85 cells and removed 4 (``eco_cells`` 85), resized and moved none, and put its 14 new flops on existing leaves, which then hold 2 to 6 sinks.

.. code-block:: text

   [INFO FLW-0974] 85 cells added, 4 removed, 0 resized, 0 moved.
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 139 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jalousie-eco: 31 passed; not applicable: rebuilt, levels, faults

Setup +0.179 ns, hold +0.069 / +0.057 / +0.041 ns, power 123.65 mW, area 960,113 um2, IR drop 1.15 mV.

Hand-off
--------

``make handoff`` wrote GDS, LEF abstract, Liberty models at the three corners, netlist, SPEF at the three corners, SDC of both modes and the sign-off timing and IR reports into ``build/handoff/jalousie/`` and ``build/handoff/jalousie-eco/``, each with its ``SHA256SUMS``, after checking that both sign-off reports of the run say PASS. Its checks of the abstract, the models and the constraints passed for both, and ``make handoff-check-bad`` ended "The hand-off checks reject every fault of build/handoff/logs/bad."

Record
------

Two sign-off runs with ``--record`` on the same build (``-j 7`` for the base, ``-j 4`` for the B stepping, each with its own ``--out``) passed again (``SIGNOFF PASS jalousie: 29 passed``, ``SIGNOFF PASS jalousie-eco: 30 passed``, ``record`` written, not compared) and wrote the release's figures to runs/signoff.csv. They differ from trial E's by the split-load buffer only: setup 0.179927 against 0.179996 ns, area 958,640 against 958,664 um2.

Not checked here
----------------

The kit's extra-rules DRC deck was not run on this GDS. The stricter antenna deck of runs/21 was not run either, and is no part of the project's checks.
