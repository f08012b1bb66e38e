Run of record on a new machine
==============================

The machine was replaced before this run, so nothing of the earlier builds was left. One ``make signoff`` from a fresh clone of c0af375, with ``build/`` linked to an empty folder, ran the flow to GDS, the routed repair, the project's checks and the sign-off command, and was stopped before its ECO (see below). Its inputs up to the finished block are those of run 13, and its global route gave run 11's figures again (setup -0.487 ns and TNS -15.5 ns at slow, hold -0.066 ns, no overflow). A second build of the same inputs on this machine gave byte-identical databases through the tree stage. The routed repair is new in this run.

The routed repair
-----------------

Commit c0af375 changes the routed repair at the causes that run 13 showed:

- The SPEF is read before the constraints, as the ECO does since 35a26ce.
- The SRAM clock trim stages go between each macro's clock buffer and the macro, and are computed before any other edit. In front of the buffer (run 13), the first stage cut the tree's long routed net, whose extracted wire delay then no longer counted, so every lead was computed too large and the east column came out 0.27 to 0.49 ns ahead.
- Registers across a macro from their leaf buffer (both L-shaped routes meet a macro) move to a leaf on their own side with room, or get a copy of the leaf buffer at their centre.
- A new hold cell whose loads lie more than 200 um away moves to their centre, so that it no longer drives the routed wire.

.. code-block:: text

   [INFO FLW-0878] 26 delay stages added behind the SRAM clock buffers.
   [INFO FLW-0883] 7 leaves with registers across a macro: 1 registers moved to another leaf, 1 leaf buffer copies (1 fed from the leaf itself).
   [INFO FLW-0879] 212 registers moved to a clock leaf nearer to them, 54 leaf buffers moved to their registers.
   [INFO FLW-0884] 13 hold cells moved to the centre of their loads.

Results
-------

Sign-off of the repaired block (``signoff run signoff/jalousie.toml`` in ``make signoff`` at c0af375):

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 286 s
           fail pending/capacitance/*: nothing fails under the pending row jalousie:electrical:capacitance/*: remove the row
   FAIL  clocks       (open)
           fail slew/func/typ_1p20V_25C: 393.82 ps (at most 150), g_channel[2].u_scaler.delay_q[23]$_DFF_P_/CLK; 11 of 8428 pins over
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL jalousie (not signed off): 27 passed; failed: electrical; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults

``electrical`` failed only because the capacitance miss of run 13 was gone and its pending row was left. Every project check passed with its bad case, the clock report among them:

.. code-block:: text

   PASS port_registers: slow: 569 registers from -0.280 to +0.190 ns of the mean, skew 0.470 ns, limit 0.30 ns
   PASS sram_clock: g_channel[1].u_reference.u_sram.u_macro/A_CLK: 0.718 ns ahead of the mean at the slow corner (0.80 +- 0.15), 0.290 ns at the fast corner
   PASS gate_leaves: 154 clock leaves reach u_gate registers, at most 7 sinks each (limit 7), 312 free sinks in all
   SCAN SHIFT PASS: 8 chains of 1053 to 1054 flops hold all 8428 flops and shift at least 128 bits each at their traced length, 52 s
   RESET XCHECK PASS: 579 cycles checked from the second reset edge, no control output unknown, 256 beats out as they went in, 29 s

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 13
     - Run 17
   * - setup, slow / typ / fast
     - +0.263 / +1.466 / +2.132 ns
     - +0.216 / +1.446 / +2.131 ns
   * - hold, slow / typ / fast
     - +0.060 / +0.041 / +0.005 ns
     - +0.084 / +0.041 / +0.003 ns
   * - worst setup path (slow)
     - ``u_gate.clean_floor_q[5]`` to ``u_gate.base_room_q[24]``
     - ``m_axis_tready`` to ``u_output.g_entry[1].data_q[68]``
   * - worst hold path (fast)
     - ramp buffer ``odd_q[7]`` to its SRAM's ``A_DIN[39]``
     - ``u_ramp_buffer.g_lane[3].sample_q[31]`` to ``g_channel[3].u_reference.rounded_q_q[17]``
   * - capacitance, slew over the limit
     - one pin at 305.3 fF of 300
     - none (worst 266.6 fF)
   * - clock-pin slew at typ
     - 393 ps on 13 pins
     - 394 ps on 11 pins
   * - port-register skew (sign-off, slow)
     - 0.283 ns
     - 0.283 ns
   * - SRAM clock lead (project's clock report)
     - 0.27 to 0.85 ns, six pins below 0.65
     - 0.718 to 0.846 ns
   * - cells placed and routed, area
     - 58,404, 1,076,759 um2
     - 58,385, 1,076,701 um2
   * - IR drop, power
     - 2.31 mV (0.19%), 164 mW
     - 2.30 mV (0.19%), 164 mW
   * - DRC, LVS, antenna, router violations
     - pass, 0
     - pass, 0

.. list-table::
   :header-rows: 1

   * - Routed repair
     - Run 10
     - Run 13
     - Run 17
   * - registers / leaf buffers moved to a nearer leaf
     - 188 / 64
     - 212 / 60
     - 212 / 54, and 1 register and 1 leaf buffer copy for registers across a macro
   * - drivers made stronger, sized for the capacitance margin
     - 35, 32
     - 20, 22
     - 20, 22
   * - buffers beside drivers, repeaters
     - 3, 2
     - 1, 2
     - 1, 2
   * - SRAM clock delay stages
     - 24
     - 45
     - 26
   * - port-register delay stages
     - 2
     - 2
     - 2
   * - hold cells moved to their loads
     - 
     - 
     - 13
   * - nets routed again
     - 902
     - 1,060
     - 1,058

The remaining miss
------------------

The worst of the 11 pins is a scaler stage register, and the net that feeds it is not a leaf. Its buffer, ``clkbuf_5_10_0_g_channel[2].u_scaler.stage_clk`` at (1834, 584) um, stands north of slice 2's reference and ramp macros, and its sinks (the register and the three leaf buffers) lie at y = 244 to 259 um, south of both, with only a dummy load beside the buffer. The routed repair's leaf passes do not see such a net.

Commit f2d7149 moved every tree buffer whose sinks, other than its dummy loads, all lie across a macro to their centre with its dummy loads. We stopped the run before its ECO, and ``make signoff`` at 7b1d2d6 ran the repair again in the same build. It moved 22 tree buffers and made the block much worse:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.60995 ns (at least 0), g_channel[0].u_reference.reference_magnitude[1]$_DFF_P_/Q to u_gain.first_remainder_q[16]$_DFF_P_/D; 11 of 17427 endpoints miss
   fail hold/func/slow_1p08V_125C: -1.8095 ns (at least 0), u_ramp_buffer.g_lane[3].u_sram.read_data[44]$_DFF_P_/Q to u_ramp_buffer.g_lane[3].odd_q[24]$_DFF_P_/SCD; 337 of 17427 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ramp_buffer.g_lane[3].u_odd_gate.u_cell/GCLK 381 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 258.16 ps (at most 150), u_ramp_buffer.g_stage[2].stage_data_q[10]$_DFF_P_/CLK; 4 of 8428 pins over

A moved buffer's input wire now goes round the macro instead, from whatever drives it. Where that is a clock gate (lane 3's odd-register gate), the gate drives the long wire at 381 fF, and its registers' clock arrives late enough to miss hold by 1.8 ns. The repair's session still sees the old wires of the moved buffers, so its hold repair never saw that. We reverted f2d7149 (4d6813c) and started ``make signoff`` at the revert in the same build, but stopped it during the repair to free the cores for run 18 (runs/18-upper-tree-registers.rst). The figures above are those of the first repair's sign-off run at c0af375, and were not reproduced. A fix must leave the tree's buffers in place. Run 18 moves the registers instead.

Not run
-------

``make handoff`` (it refuses a failing sign-off), ``--release`` (something is open), and the kit's extra DRC rules on this GDS (runs/16 ran them on run 10's).
