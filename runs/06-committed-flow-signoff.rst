Full pass with the committed flow
=================================

The same RTL (f8f3672) through the committed flow at commit a8313ef, from synthesis to GDS in build ``flow``, with the routing stage's bounded repair on global-route parasitics (setup only below its margin, hold buffers capped). Unlike run 04, this block can be rebuilt from the repository with ``make gds``. Sign-off ran on it in about 10 minutes.

.. code-block:: text

   6_final, extracted parasitics
   corner check   WNS (ns)     TNS (ns)
   slow   setup     -0.511       -2.023
   slow   hold      -0.108       -0.166
   fast   hold      -0.053       -0.346
   standard cells 57979 (1069767 um2), fill cells 91935, utilization 64.5%

Global routing had no overflow (26.8% of the resources used) and detailed routing ended with no violation. Sign-off gave FAIL with the same four failing checks as run 04, at different figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 04
     - This run
   * - slack, setup at slow
     - -0.59 ns, 30 endpoints
     - -0.76 ns, 31 endpoints (split sample to the reference update in slice 0)
   * - slack, hold at slow / fast
     - -0.115 / -0.150 ns, 188 endpoints at fast
     - -0.106 / -0.058 ns, 16 endpoints at fast
   * - electrical, slew / capacitance at slow
     - 118 / 44 pins
     - 26 / 30 pins
   * - clocks, clock-pin slew at typical
     - 382 ps, 55 pins
     - 379 ps, 49 pins
   * - rtl
     - 582 registers
     - 582 registers
   * - ir
     - pass
     - pass, 0.20% (2.4 mV)
   * - power
     - 165 mW
     - 166 mW

The bounded hold repair at global route left far fewer hold misses and slew faults than run 04, and setup moved to the slice 0 update path, which the routes around the macros lengthened. The project's clock report (``scripts/clock_report.tcl``) fails on this block where it passed after the tree: skew at the port registers is 0.656 ns at slow against the plan's 0.30 ns, and three SRAM clocks lead by 1.03 to 1.40 ns against 0.80 plus or minus 0.15 ns, because routing lengthened the register tree more than the SRAM taps. Sign-off's own skew bar (500 ps from the mean with macros) is met.

On its final netlist the project's checks pass: ``scripts/scan_shift.py`` traces eight chains of 1,053 to 1,054 flops holding all 8,428 flops and shifts each at its traced length, and ``scripts/reset_xcheck.py`` sees no unknown control output in 579 cycles from the second reset edge.

This is the run of record for the README. Its misses stand in signoff/pending.
