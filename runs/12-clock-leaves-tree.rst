Clock leaves across a macro, fixed at the tree
==============================================

Run 10's routed repair moved 188 registers and 64 leaf buffers that the tree builder had left away from their leaf. That is a fault of the tree stage, so we looked for its cause there. On run 10's tree, 18 leaves fed 32 registers across a macro from their buffer (an L-shaped route either way meets a macro). All of them are small gated trees: the ramp buffer's pairing and stage registers of lanes 0 and 3 and its tag registers, and one scaler stage leaf. The tree builder gives such a tree an H-tree whose last buffers take the registers nearest to them without sink clustering (``clkbuf_3_1__f_u_ramp_buffer.g_lane[0].even_clk``, for example, feeds two registers in the slice channel at y = 686 um and two in the north band at y = 852 to 860 um, across the 1P macro). The other strays of the repair's count are registers more than 100 um from the rest of their leaf on the same side of every macro.

The fix is ``flow/clock_leaves.tcl``, run after ``flow/clock_fanout.tcl`` in the tree stage. The registers across a macro from their leaf buffer get a copy of that buffer at their centre, fed from the same parent net, so one wire goes round the macro instead of one per register, and a leaf whose registers all lie across a macro moves there. The tree stage of this run (commit a8867fa, from run 11's placement):

.. code-block:: text

   [INFO FLW-0937] 50 registers across a macro from their leaf buffer: 7 leaves split, 10 moved.
   [INFO FLW-0922] sram_clock_buffer_2: SRAM clock at 2.313 ns, 0.746 ns ahead of the mean, 4 delay stages.

SRAM clock leads stayed at 0.746 to 0.837 ns, hold at the tree at 0.00 ns with 874 hold buffers (871 without the split), and setup at +0.05 ns.

Global routing failed
---------------------

The first global route had no overflow (27.8% of the resources used), as in run 11. The timing repair that follows then ran about 800 hold iterations, stuck at -0.407 ns on a scan input of a scaler delay register, and the incremental route after it stopped:

.. code-block:: text

   [WARNING GRT-0304] Fail to restore routing segments from guides for net u_ramp_buffer.g_lane\[0\].odd_q\[5\]. The following pins are not covered: hold27728/A .
   [WARNING GRT-0304] Fail to restore routing segments from guides for net net1133. The following pins are not covered: u_ramp_buffer.g_lane\[2\].u_sram.u_macro_1133/L_LO .
   [WARNING GRT-0304] Fail to restore routing segments from guides for net net6861. The following pins are not covered: u_input.bin_data\[2\]$_DFF_P__6861/L_HI .
   global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

This is the failure of b2051ff (runs/08-clock-leaves.rst) again, where the same warnings came before it. The stage stops at the error and writes neither the congestion report nor a database, so we ran the same stage again with the incremental routes allowed to finish with overflow, to read the congested state. At two threads instead of eight the hold repair took another course (it stopped after fewer iterations at -1.40 ns of hold TNS, with no GRT-0304 warning), and the incremental route passed with no overflow. So the congestion map of the failing state could not be read. What both failures share is the 39 nets that GRT-0304 names: tie cells at the SRAM pins of lanes 1 and 2 and hold buffers on lane 0's pairing registers in the slice channels, and a tie in the north band, all cells that legalization moved after the repair. The incremental route reroutes only such nets, with little room to negotiate, and where it can't fit them it stops. The first, full route of the same netlist had no overflow, and run 11 (without the split, whose repair took a shorter course) passed.

We then made ``flow/route_global.tcl`` end the global-route repair with a full legalization and a full global route, with the first route's congestion iterations, so that the stock incremental step after it has nothing left to route (commit ee8ce96), and ran that from a clean clone beside the run of record without the split (67328b0). The hold repair took the same long course as in the failed run, and the full route after it is where the congested state could finally be read. Its congestion reports, written every five of its extra iterations, show only vertical overflow, all of it in global-route cells of zero vertical capacity, that is over the macros:

.. code-block:: text

   violation type: Vertical congestion
   	srcs: net:g_channel\[3\].u_reference.sample\[22\]
   	comment: capacity:0 usage:1 overflow:1
   	bbox = (1994.4000, 799.2000) - (2001.6000, 806.4000) on Layer -

.. list-table::
   :header-rows: 1

   * - Report (iteration)
     - Overflowing cells
     - Places
     - Nets
   * - 5
     - 531, all vertical, capacity 0
     - y 700 to 900 um over the 1P macros of slices 0 and 3 (x 0 to 250, 1,500 to 2,130 um), some at y 300 to 400 over those of slices 1 and 2
     - reference sample buses (224), scaler delay registers (48), tree delay nets (48), reference stage clock leaves, lane pairing clocks and registers, ramp buffer stage data
   * - 25
     - 433, 432 vertical
     - the same, most at x 1,500 to 2,000 um
     - reference sample buses (320), scaler delay registers (80), scan inputs, lane clocks and read data

These are the nets that run between a slice and the north band. No vertical layer passes over a macro, so each must go round through the spine. After the repair moved and added cells on them, the incremental route left their new segments over the macros, and only a full route with its congestion iterations moved them back round: after 30 extra iterations the full route ended with no overflow (28.1% of the resources used), and the incremental steps after it passed. We stopped that run during its antenna repair, once it was clear it could not finish before the run of record, so it has no timing figures.

The run of record therefore went without the split and without the full route (commit 67328b0, runs/13-run-of-record.rst), and the stray registers are still moved in the routed repair. The split and the full route are kept in ee8ce96 for the next rebuild, with the diagnosis above.

Judged at global route
----------------------

We ran the split and the full route once more to global route, from a clone of c0af375 with ee8ce96 on top (placement reused from a build of the same inputs, six threads), beside run 17, whose flow to global route is that of run 13. Both routed globally with no overflow. The figures are those of the flow's global-route report, with sign-off's corner capacitance:

.. list-table::
   :header-rows: 1

   * - At global route
     - Run 17 (no split)
     - Split and full route
   * - setup WNS / TNS, slow
     - -0.487 / -15.5 ns
     - -1.809 / -31.4 ns
   * - hold WNS / TNS
     - -0.066 / -0.15 ns
     - -0.270 / -4.04 ns
   * - slew / capacitance / fanout violators
     - 1 / 0 / 2
     - 19 / 15 / 3
   * - hold endpoints that the repair found
     - 659
     - 691
   * - resources used after the last route
     - 27.8%
     - 28.1%

Two causes show in the worst paths:

.. code-block:: text

   u_stage_gate.u_cell/GCLK (sg13g2_slgcp_1)                       0.94
   clkbuf_leaf_98_g_channel[2].u_scaler.stage_clk/A   slew 1.22   1.96
   ...                                                            -0.27   slack (VIOLATED)

   u_ramp_buffer.g_lane[0].sample_q[17]$_SDFF_PN0_/Q   0.47 pF   slew 2.94   4.79
   ...                                                            -1.81   slack (VIOLATED)

- The split runs after the step that puts a buffer beside each clock gate whose tree starts far away. A leaf buffer that the split moved across a macro is then driven straight from its gate (`sg13g2_slgcp_1`) over the long wire: 1.22 ns of slew and 0.64 ns of wire, which the hold repair chased for hundreds of iterations (the scaler delay register's scan input at -0.407 ns, then -0.27 ns left).
- The full route after the repair moves nets that the repair had sized for the first route: a ramp buffer sample register then drives 0.47 pF at 2.94 ns of slew. The stock incremental step only reroutes what the repair touched, so the repair's sizing still holds there.

So the split at the tree, as written, makes both timing and electrical figures worse at global route, and the full route after the repair undoes part of the repair. The run of record keeps the tree as it is and the move in the routed repair, which now also takes registers across a macro from their leaf buffer (c0af375, runs/17-run-of-record.rst). A tree-stage split would have to run before the gate-buffer step and be followed by a repair on the final routes, which we have not tried.
