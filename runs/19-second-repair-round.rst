A second round of the routed repair
===================================

Run 18's one miss was hold at the fast corner behind a buffer copy that the routed repair adds: the repair's session reads the finishing stage's SPEF, and a pin added to a routed net gets no wire in it. A probe on run 17's finished block, an OpenROAD session that read the block and its scaled SPEF the way the repair does and then made that copy, showed the register's clock at the fast corner moving from 1.152 ns to 1.133 ns, earlier instead of later. The same blind spot covers every register the repair moves to another leaf, every leaf buffer it moves and every hold cell it adds.

The repair now runs twice (a397eae). The first round is the repair as it was. Its routed block is extracted (the flow's own report step), and the second round starts from that block and its SPEF, so that it sees every wire, and repairs only drive strength, the capacitance margin, setup and hold. It edits no clock net.

Both trials below start from run 18's first round, that is the repaired block of run 18 and its extracted SPEF, and run only the second round, in folders of their own, followed by ``signoff run signoff/jalousie.toml`` from the main checkout with ``flow_build`` pointed at the trial's folder. The first trial ran at 6 threads, the second at the flow's 8.

First trial (a397eae): cells pushed aside
-----------------------------------------

The session read hold at -0.02 ns, as sign-off had (-0.023 ns), found 59 endpoints under the 0.05 ns margin and added hold cells until none was:

.. code-block:: text

   worst slack min -0.02
   [INFO RSZ-0046] Found 59 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 21 hold buffers.
   worst slack min 0.05
   [INFO FLW-0871] 257 nets routed again.

Sign-off passed everything but one hold path:

.. code-block:: text

   FAIL  slack        28 of 30 items passed, 224 s
           fail hold/func/fast_1p32V_m40C: -0.017054 ns (at least 0), u_ramp_buffer.g_stage[2].stage_data_q[81]$_DFF_P_/Q to u_ramp_buffer.g_lane[2].odd_q[17]$_DFF_P_/D; 1 of 17427 endpoints miss, by 0.01705 ns in all
   SIGNOFF FAIL jalousie (not signed off): 29 passed; failed: slack

That path read +0.059 ns in run 18's sign-off. Its cells and nets are the same in both blocks, but its hold cell, ``hold27031``, stood 11 um further east: the hold repair legalizes as it inserts and pushes placed cells aside, and it had moved 79 cells that it neither added nor resized, by up to 22 um (a comparison of the two DEFs). Their nets were routed again, and the session still read their old wires. The register's output net, rerouted to the moved hold cell, fell from 111 fF to 73 fF at the fast corner, its slew from 241 to 160 ps, and the path came out 86 ps faster (an STA on each sign-off run's own SPEF).

Second trial (23755b4): nothing placed moves
--------------------------------------------

In the second round every placed cell is now locked while the hold cells go in, so they take free sites and nothing else moves. The session did what it did in the first trial, and its legalizer saw only the new and resized cells:

.. code-block:: text

   [INFO FLW-0882] 2 gates and registers sized up for the capacitance margin.
   [INFO RSZ-0032] Inserted 21 hold buffers.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   worst slack max 0.22
   worst slack min 0.05
   [INFO FLW-0884] 2 hold cells moved to the centre of their loads.
   [INFO FLW-0871] 121 nets routed again.

Against run 18's block, the DEF holds 58 new hold cells, 3 resized cells and no other cell moved. Detailed routing and the antenna check left no violation. Sign-off:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 245 s
   PASS  slack        30 of 30 items passed, 257 s
   PASS  clocks       10 of 10 items passed, 493 s
   PASS  drc          3 of 3 items passed, 1696 s
   PASS  ir           2 of 2 items passed, 1893 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jalousie: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 18
     - Second trial
   * - setup, slow / typ / fast
     - +0.216 / +1.446 / +2.131 ns
     - +0.264 / +1.465 / +2.131 ns
   * - hold, slow / typ / fast
     - +0.084 / +0.041 / -0.023 ns
     - +0.163 / +0.093 / +0.043 ns
   * - worst setup path (slow)
     - ``m_axis_tready`` to ``u_output.g_entry[1].data_q[68]``
     - ``u_gate.clean_floor_q[5]`` to ``u_gate.base_room_q[24]``
   * - worst hold path (fast)
     - ``g_channel[3].u_scaler.delay_q[129]`` to the scan input of ``u_ramp_buffer.g_stage[2].stage_data_q[115]``
     - ``u_gain.first_divisor_q[19]`` to the scan input of ``g_channel[1].u_reference.reference_magnitude[2]``
   * - clock-pin slew at typ, port-register skew
     - 72 ps, 0.283 ns
     - 72 ps, 0.278 ns
   * - cells placed and routed, area
     - 58,386, 1,076,808 um2
     - 58,444, 1,077,783 um2
   * - IR drop, power
     - 2.31 mV, 164 mW
     - 2.31 mV, 164 mW
   * - DRC, LVS, antenna, router violations
     - pass, 0
     - pass, 0

Run 18's worst setup path at slow, ``m_axis_tready`` to the output stage, was one of the two endpoints under the 0.2 ns setup margin in the session, and the setup pass sized up a cell on it; the worst at slow is now inside the gate.

The project's checks on the final block, run by hand with the same scripts and arguments as ``make check-clock``, ``check-scan`` and ``check-reset-final``:

.. code-block:: text

   PASS port_registers: slow: 569 registers from -0.275 to +0.193 ns of the mean, skew 0.468 ns, limit 0.30 ns
   PASS sram_clock: g_channel[1].u_reference.u_sram.u_macro/A_CLK: 0.716 ns ahead of the mean at the slow corner (0.80 +- 0.15), 0.289 ns at the fast corner
   PASS gate_leaves: 154 clock leaves reach u_gate registers, at most 7 sinks each (limit 7), 312 free sinks in all
   clock report: 0 failed
   SCAN SHIFT PASS: 8 chains of 1053 to 1054 flops hold all 8428 flops and shift at least 128 bits each at their traced length, 54 s
   RESET XCHECK PASS: 579 cycles checked from the second reset edge, no control output unknown, 256 beats out as they went in, 31 s

The SRAM clock leads run from 0.716 to 0.843 ns. The checks of earlier stages and the bad cases were not run again here; they read run 17's stages, on which they passed.

These figures rest on run 18's first round in a copy of run 17's build, with the second round run by hand in its own folder, not on one ``make signoff`` from a fresh clone.

The B stepping on the second trial's base
-----------------------------------------

``make check-eco`` from the main checkout, with ``ECO_BASE`` pointed at the second trial's results and ``ECO_WORK`` at a folder of its own, then ``signoff run signoff/jalousie-eco.toml`` with ``base`` and ``eco_build`` pointed there:

.. code-block:: text

   [INFO FLW-0960] Timing before: slow max worst 0.264 tns 0.000, slow min worst 0.163 tns 0.000, fast max worst 2.132 tns 0.000, fast min worst 0.043 tns 0.000
   [INFO FLW-0960] Timing repaired: slow max worst 0.264 tns 0.000, slow min worst 0.163 tns 0.000, fast max worst 2.132 tns 0.000, fast min worst 0.043 tns 0.000
   [INFO FLW-0974] 71 cells added, 5 removed, 0 resized, 0 moved.
   [INFO FLW-0976] 178 nets routed again.
   SCAN SHIFT PASS: 8 chains of 1055 to 1056 flops hold all 8442 flops and shift at least 128 bits each at their traced length, 43 s
   RESET XCHECK PASS: 579 cycles checked from the second reset edge, no control output unknown, 256 beats out as they went in, 30 s
   PASS  slack        30 of 30 items passed, 291 s
   PASS  frozen       6 of 6 items passed, 419 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jalousie-eco: 31 passed; not applicable: rebuilt, levels, faults

With the base's worst hold now +0.043 ns, the ECO's hold margin is 0.038 ns (the base's worst less 5 ps), so it repairs only the paths through the new logic and leaves the base's as signed off. Setup +0.267 / +1.461 / +2.129 ns, hold +0.163 / +0.093 / +0.043 ns (slow, typ, fast), 71 cells added, 5 removed, none moved or resized, 323 nets with changed wires in sign-off's frozen check, 58,514 cells (1,079,113 um2), 2.31 mV of IR drop at 159 mW. The figures lie within the record's tolerance of the B stepping's row in runs/signoff.csv, so the row stands.

The kit's extra DRC rules
-------------------------

The extra rules (a copy of signoff/jalousie.toml with ``extra_rules = true``, ``--only drc``, own ``--out``) ran on the GDS of each trial. On both, every report, front end, back end, wells and the six extra-rule parts, holds no marker (81 and 87 minutes beside other runs). The SRAM macros inside (the kit's cells) and density were not checked, as in runs/16-extra-rules-drc.rst.
