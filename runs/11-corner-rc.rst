Sign-off's wire capacitance in the flow
=======================================

Sign-off extracts nominal RC and reads the slow corner with the wire capacitance scaled by 1.12 and the fast corner by 0.88 (the ``*C_UNIT`` line of its corner SPEFs). The flow's placement, tree and global-route estimates used the platform's nominal layer RC at both corners, so every repair before routing worked on a slow corner that was too fast and a fast corner that was too slow. Run 10 made up the difference in the routed repair, on SPEF scaled to the corners.

The fix is ``flow/layer_rc.tcl`` (``LAYER_PARASITICS_FILE``), which reads the platform's nominal figures and sets each layer's and each wire kind's capacitance per corner, 1.12 at slow and 0.88 at fast, resistance unchanged. The detailed placement step reads the platform's file again, so ``flow/place_repair.tcl`` sources ours once more before its setup repair. The same commit fixed the outline as numbers (run 10's), so the floorplan is unchanged. The stage reports of routed stages now read the extraction with the same scaling.

.. code-block:: text

   [INFO FLW-0831] Wire capacitance scaled by corner: slow 1.12 fast 0.88.
   [INFO FLW-0803] Cells 745842 um2, macros 757789 um2, core 2130.72 x 1330.56 um at 53.0%.

Judged at global route
----------------------

The run went from synthesis to global route on commit 1c22865 (``make global-route`` in a clean build). To compare like with like, both global-route databases were timed the same way afterwards, with ``estimate_parasitics -global_routing`` under the scaled corner RC and the flow's constraints. Run 10's database is the one its routed block came from (flow at e936472).

.. list-table::
   :header-rows: 1

   * - At global route, sign-off RC
     - Run 10
     - This run
   * - setup, slow (WNS / TNS)
     - -0.690 / -37.6 ns
     - -0.487 / -15.9 ns
   * - hold, slow
     - -0.160 ns
     - +0.087 ns
   * - setup, fast
     - +2.044 ns
     - +1.970 ns
   * - hold, fast (WNS / TNS)
     - -0.208 / -0.65 ns
     - -0.066 / -0.15 ns
   * - slew / capacitance / fanout violators
     - 2 / 2 / 3
     - 1 / 0 / 2
   * - overflow
     - 0
     - 0 (27.8% of resources used)
   * - hold buffers after the tree
     - 847
     - 871

Every figure is better once the flow sees sign-off's capacitance. The setup misses left at global route are the gain unit's divider and SRAM write data, which the flow leaves to routing and extraction (the global-route repair only acts below -0.4 ns). The slew violator is an SRAM data input (``u_ramp_buffer.g_lane[3].u_sram.u_macro/A_DIN[44]``, 1.22 ns against 0.60) and one fanout violator is a ramp buffer stage leaf with 13 sinks. Both are left to the routed repair and are checked again in the run of record.

The global-route stage took 79 minutes against 20 in run 10. Almost all of it is hold repair, which inserts one buffer at a time and legalizes after each (659 endpoints to repair here, 713 in run 10), and the machine was shared with three other runs. The worst of them, scan inputs in the slice channels, come from clock wires that go round the macros and that the tree built on placement estimates never saw. Hold at the tree itself was +0.02 ns.

Not judged here: detailed routing, extraction and sign-off, which the run of record gives for the same flow.
