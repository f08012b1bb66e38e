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

So the split itself is kept, and the fault is fixed where it lies: ``flow/route_global.tcl`` now ends the global-route repair with a full legalization and a full global route, with the first route's congestion iterations, and the stock incremental step after it has nothing left to route (commit ee8ce96). Both versions went into a run of record from a clean clone, 67328b0 without the split and ee8ce96 with it and the full route, so that one of them would land whatever the outcome.
