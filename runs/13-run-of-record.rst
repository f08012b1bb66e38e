Run of record from a clean clone
================================

This run rebuilt the block from a fresh clone with ``build/`` linked to an empty folder, with sign-off's corner capacitance in the flow (run 11) and the outline fixed as numbers. It does not have the clock-leaf split of run 12, whose run could not finish in time.

How it was made
---------------

``make signoff`` started on a fresh clone of 67328b0 and built synthesis, floorplan, placement, tree, global route, detailed route and the finished block with no stage taken from another build. Its global-route database has the checksum of run 11's (``2856a10b3d86b6983e26``), as the flow is the same. It stopped in the routed repair:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    g_channel\[3\].u_reference.u_sram.u_macro_4443 (sg13g2_tiehi) overlaps g_channel\[3\].u_reference.u_sram.read_data\[16\]$_DFF_P_ (sg13g2_sdfrbpq_2)
   [ERROR DPL-0033] detailed placement checks failed.

A read register sized up in place overlapped the tie cell beside it, which the locked legalization pass had kept. Commit 14f2cb0 legalizes again with every cell free when the locked pass leaves an overlap. In the same build, ``make signoff`` at that commit found every flow stage up to date by the content of its inputs and ran the repair again. There three macros still led the register mean by 1.0 ns after the eight SRAM clock delay stages allowed, so we stopped it and allowed sixteen (a379dea). ``make signoff`` at a379dea, in the same build, ran the repair, every project check and the sign-off command. So the flow to GDS ran once from a clean clone, and the repair and everything after it ran from the closing flow's commit, but not in one ``make signoff`` from start to finish. A second clean clone of a379dea was started for that and stopped when the misses below showed that it would end the same way.

Results
-------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 114 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold28352/X 305.3 fF (at most 300)
   FAIL  clocks       8 of 10 items passed, 228 s
           fail slew/func/typ_1p20V_25C: 392.58 ps (at most 150), g_channel[2].u_scaler.delay_q[23]$_DFF_P_/CLK; 13 of 8428 pins over
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL jalousie (not signed off): 27 passed; failed: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` was not applicable only because the clone has no lock folder beside it; CI compares it. The project's clock report failed on the SRAM clock lead, and every other project check passed with its bad case (floorplan, reset on both netlists, scan shift on the final netlist).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 10
     - This run
   * - setup, slow / typ / fast
     - +0.149 / +1.415 / +2.113 ns
     - +0.263 / +1.466 / +2.132 ns
   * - hold, slow / typ / fast
     - +0.142 / +0.086 / +0.027 ns
     - +0.060 / +0.041 / +0.005 ns
   * - worst setup path
     - ``m_axis_tready`` to an output entry's clock-gate enable
     - ``u_gate.clean_floor_q[5]`` to ``u_gate.base_room_q[24]``
   * - worst hold path (fast)
     - output hold on ``m_axis_tdata[54]``
     - ``u_ramp_buffer.g_lane[3].odd_q[7]`` to its SRAM's ``A_DIN[39]``
   * - capacitance, slew over the limit
     - none
     - one pin at 305.3 fF of 300
   * - clock-pin slew at typ
     - 112 ps
     - 393 ps on 13 pins
   * - port-register skew (sign-off)
     - 0.265 ns
     - 0.283 ns
   * - SRAM clock lead (project's clock report)
     - 0.71 to 0.84 ns
     - 0.27 to 0.85 ns, six pins below 0.65
   * - cells placed and routed, area
     - 58,398, 1,079,445 um2
     - 58,404, 1,076,759 um2
   * - IR drop, power
     - 2.05 mV, 167 mW
     - 2.31 mV (0.19%), 164 mW
   * - DRC, LVS, antenna, router violations
     - pass, 0
     - pass, 0

The routed repair
-----------------

With sign-off's capacitance in the flow, the block came out of routing with slow setup at -0.90 ns (TNS -7.1 ns), hold at -0.05 ns slow and -0.12 ns fast (its stage report, which now reads the extraction at the scaled corners). The repair then did this, against run 10:

.. list-table::
   :header-rows: 1

   * - Routed repair
     - Run 10
     - This run
   * - registers / leaf buffers moved to a nearer leaf
     - 188 / 64
     - 212 / 60
   * - drivers made stronger, sized for the capacitance margin
     - 35, 32
     - 20, 22
   * - buffers beside drivers, repeaters
     - 3, 2
     - 1, 2
   * - SRAM clock delay stages
     - 24
     - 45
   * - port-register delay stages
     - 2
     - 2
   * - hold buffers, setup resizes
     - 133, 8
     - 230, 17
   * - nets routed again
     - 902
     - 1,060

The repair needed fewer driver fixes, as run 11 expected, but more hold buffers and more clock stages, so it is still far from fixing only the last violations.

Misses and their causes
-----------------------

- Clock slew: the 13 pins are registers of scaler and ramp buffer stage leaves across a macro from their leaf buffer. On the repaired block six leaves still feed 13 registers across a macro, which the routed repair's distance rule (100 um from the rest of the leaf) passes over. The split at the tree (run 12, ee8ce96) is the fix at the cause.
- Capacitance: ``hold28352`` is one of the hold buffers that the repair adds after its capacitance-margin sizing, so nothing sized it for its routed load.
- SRAM clock lead: the repair adds its trim stages until the lead that it computes is within tolerance, but the new nets between the stages have no wire in that session. Once routed, each stage was slower than computed, and the six clock pins of the east column (slices 2 and 3) came out 0.27 to 0.49 ns ahead, against 0.80 +- 0.15 ns. Hold at every SRAM input still passes sign-off at both corners.

Each stands in signoff/pending with its figure.

Not run: ``make handoff`` (it refuses a failing sign-off), and the kit's extra DRC rules on this GDS (runs/16 ran them on run 10's).
