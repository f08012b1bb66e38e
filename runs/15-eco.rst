B stepping as a functional ECO
==============================

The B stepping (the reference hold of the hold-ramps patch) was put onto the routed block by ``make eco`` at commit 2e93ec0, with ``ECO_BASE`` pointed at run 10's repaired database and the whole build in ``ECO_WORK``. This was a development run: the base database of record is to be rebuilt by a fresh run, and the ECO is then run again on it. Nothing in the script names an instance or net of run 10, since flops, leaves, chains and reused nets are all found by query.

The patched RTL was resynthesised with the base's settings, which gave 86,377 cells against the base's 85,642. The patch comes from simulating the new netlist and the base database side by side on the same 8,192 random words at every register, port and macro output. An endpoint whose word or set of source points differs has changed, and the new netlist's logic behind it is copied down to nets that the database already has with the same word and sources. Eighteen endpoints changed: the twelve new flops of ``jal_gate``, the two output-stage registers that the base had merged (``u_output.status_q[0]`` into ``status_q[1]``, ``pass_q[77]`` into ``pass_q[78]``), the existing registers ``u_output.status_q[1]``, ``pass_q[73]`` and ``reference_write``, and the output ``m_axis_tuser[0]``. Synthesis now keeps ``u_gate.base_room_q[26]`` for a merged pair where the base kept bit 27, so the patch pairs the two by their next state and leaves the register alone. Compared with its own synthesised netlist, the base database gives no changed endpoint.

.. code-block:: text

   18 endpoints changed, 14 registers added, 1 renamed, 55 gates, 77 nets reused
   [INFO FLW-0967] 3 cells without loads removed.
   [INFO FLW-0973] Scan chains of 1056, 1056, 1055, 1055, 1055, 1055, 1055, 1055 flops after 16 flops moved between chains.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   [INFO FLW-0974] 76 cells added, 3 removed, 0 resized, 0 moved.
   [INFO FLW-0976] 196 nets routed again.

The 76 new cells are the 14 flops, 53 gates copied from the new netlist, one buffer and one inverter copy that keep reused nets within the fanout limit of 8, 4 hold buffers and 3 tie cells for the flops' RESET_B. Detailed routing ended with no violation, one round of antenna repair mended 3 nets, and the last check found none.

Every new flop found room on a leaf of its own clock, so no hold mux was needed. The ungated flops took leaves of the register tree near ``u_gate``, and the chains were balanced again by moving 16 flops between neighbouring chains.

.. list-table::
   :header-rows: 1

   * - Flop
     - Clock
     - Leaf (sinks after)
     - Chain
   * - ``u_gate.g_slot[0].result_q[47]``
     - ``u_gate.g_slot[0].u_result_gate``
     - ``clknet_3_1__leaf_u_gate.g_slot[0].result_clk`` (6)
     - 4
   * - ``u_gate.g_slot[1].result_q[47]``
     - ``u_gate.g_slot[1].u_result_gate``
     - ``clknet_3_3__leaf_u_gate.g_slot[1].result_clk`` (6)
     - 4
   * - ``u_gate.g_slot[2].result_q[47]``
     - ``u_gate.g_slot[2].u_result_gate``
     - ``clknet_3_1__leaf_u_gate.g_slot[2].result_clk`` (6)
     - 4
   * - ``u_gate.hold_count_q[0]``
     - ``u_gate.u_candidate_gate``
     - ``clknet_3_0__leaf_u_gate.candidate_clk`` (8)
     - 1
   * - ``u_gate.hold_count_q[1]``
     - ``u_gate.u_candidate_gate``
     - ``clknet_3_2__leaf_u_gate.candidate_clk`` (8)
     - 1
   * - ``u_gate.hold_count_q[2]``
     - ``u_gate.u_candidate_gate``
     - ``clknet_3_3__leaf_u_gate.candidate_clk`` (8)
     - 1
   * - ``u_gate.hold_ramps_q[0]``
     - ``clk``
     - ``clknet_5_18__leaf_clk_regs`` (8)
     - 4
   * - ``u_gate.hold_ramps_q[1]``
     - ``clk``
     - ``clknet_5_9__leaf_clk_regs`` (8)
     - 3
   * - ``u_gate.hold_ramps_q[2]``
     - ``clk``
     - ``clknet_5_19__leaf_clk_regs`` (8)
     - 4
   * - ``u_gate.ramp_hold_q[0]``
     - ``clk``
     - ``clknet_5_15__leaf_clk_regs`` (7)
     - 4
   * - ``u_gate.ramp_hold_q[1]``
     - ``clk``
     - ``clknet_5_14__leaf_clk_regs`` (7)
     - 3
   * - ``u_gate.ramp_hold_q[2]``
     - ``clk``
     - ``clknet_5_11__leaf_clk_regs`` (7)
     - 4
   * - ``u_output.pass_q[77]``
     - ``u_output.u_pass_gate``
     - ``clknet_4_10_0_u_output.pass_clk`` (6)
     - 4
   * - ``u_output.status_q[0]``
     - ``u_output.u_status_gate``
     - ``clknet_2_0_0_u_output.status_clk`` (8)
     - 1

Timing before the ECO and after its edits comes from the script (the base's SPEF scaled to each corner, the new nets estimated), and the routed figures from sign-off, which extracts the ECO's layout itself.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Base, script
     - ECO, script
     - Base, sign-off (run 10)
     - ECO, sign-off
   * - setup, slow
     - +0.198
     - +0.158
     - +0.149
     - +0.147
   * - setup, typ
     -
     -
     - +1.415
     - +1.414
   * - setup, fast
     - +2.170
     - +2.170
     - +2.113
     - +2.112
   * - hold, slow
     - +0.153
     - +0.138
     - +0.142
     - +0.128
   * - hold, typ
     -
     -
     - +0.086
     - +0.086
   * - hold, fast
     - +0.041
     - +0.041
     - +0.027
     - +0.027

The worst setup path is still the base's, ``m_axis_tready`` to the enable of an output entry's clock gate. In the script the new logic made a path from ``u_gate.read_slot_q[0]`` to the pass gate's enable the worst at +0.158 ns, which sign-off does not show as worst after routing. The worst register hold at the fast corner is now a new scan link, ``u_input.beats_q[1]`` to ``u_gate.hold_ramps_q[2]``, at +0.028 ns, and the worst of all is still the output hold on ``m_axis_tdata[54]``.

``signoff run signoff/jalousie-eco.toml`` on this build passed 30 checks. The frozen check found no change in ports, pins, pin order, outline or clock tree beyond the 14 sinks that ``frozen.except`` allows, with these figures:

.. code-block:: text

   cells_added 76, cells_removed 3, cells_resized 0, cells_moved 0, nets_rerouted 440
   eco_cells 76 (goal: at most 150)
   SIGNOFF FAIL jalousie-eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``record`` fails because runs/signoff.csv holds no row for ``jalousie-eco``. We did not record this development run's figures, since the ECO will be run again on the rebuilt base. The frozen check counts 440 rerouted nets against the script's 196, because detailed routing also moved neighbours of the changed nets. ``make check-eco`` passed on the ECO's final netlist: every chain shifts at its traced length of 1,055 or 1,056 flops, and the reset check saw no unknown output and every beat come out as it went in.

The first complete run failed sign-off on ``equiv``, ``rtl``, ``gatesim``, ``power``, ``ir`` and ``electrical``, and ``make check-eco`` failed its reset check. Moving a flop out of a chain had reconnected the pin after the flop's output, which was a hold delay cell that also fed ``g_channel[2].u_scaler.delay_q[1]``. A flop now leaves its chain by its successor's scan input taking the flop's own scan input net, and delay cells left without a load are removed. Three reused nets had also gone over the fanout limit (12 loads at worst), so new loads now go to a buffered copy of the net with room, to a new buffer, or to a copy of its driver.

The cell budget was seen to stop the script with a bound of 50 (``[ERROR FLW-0975] 76 cells added or moved, over the budget of 50.``), and the sign-off goal to fail with the same bound (``fail eco_cells: 76 (at most 50)``).

Left unchecked: the hold mux for an output-stage flop without room on its gated leaves was not exercised, since every leaf had room. Setup repair was not needed.

On the run of record's base
---------------------------

In run 13's build (runs/13-run-of-record.rst), ``make check-eco`` first stopped on its cell budget:

.. code-block:: text

   [INFO FLW-0960] Timing patched: slow max worst -0.154 tns -0.932, slow min worst -0.132 tns -6.938, fast max worst 1.898 tns 0.000, fast min worst -0.173 tns -18.554
   [INFO FLW-0974] 226 cells added, 5 removed, 9 resized, 4 moved.
   [ERROR FLW-0975] 230 cells added or moved, over the budget of 150.

The hold repair had put 158 delay cells on the output ports (``m_axis_tdata[46]`` first), where sign-off reads +0.046 ns of hold at the fast corner. The script read the constraints before the base's SPEF, and their port budgets count from the register nearest the mean clock arrival, which is chosen as they are read, so the choice was made without wires. Reading the base with sign-off's exact corner scaling (1.12 and 0.88 rather than the repair's 1.15 and 0.85, fd60161) did not change that. Reading the SPEF before the constraints (35a26ce) did:

.. code-block:: text

   [INFO FLW-0960] Timing patched: slow max worst 0.263 tns 0.000, slow min worst -0.036 tns -0.036, fast max worst 2.134 tns 0.000, fast min worst -0.104 tns -0.104
   [INFO FLW-0960] Timing repaired: slow max worst 0.263 tns 0.000, slow min worst 0.060 tns 0.000, fast max worst 2.134 tns 0.000, fast min worst 0.005 tns 0.000
   [INFO FLW-0974] 71 cells added, 5 removed, 0 resized, 0 moved.
   [INFO FLW-0976] 178 nets routed again.

Setup and hold after the ECO equal the base's at both corners. The routed repair reads its constraints in the same order, which we left for its next run (a trial with the order changed inserted 233 hold buffers against 230, so it does not explain the repair's count).

Its antenna loop ran five rounds and left one net, a tree delay net that the reroute had moved (``delaynet_93_clk_core`` at a routed-repair SRAM clock trim stage, ratio 563.7 against 200 on Metal3). ``make check-eco`` passed (every chain shifts at 1,055 or 1,056 flops, and no control output is unknown after reset). Sign-off of ``jalousie-eco`` on this base:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 88 s
           fail nets: 1 nets break an antenna rule: delaynet_93_clk_core on Metal3 at sram_clock_trim_228306/A (ratio 563.73, at most 200.00)
   PASS  frozen       6 of 6 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 182 s
   SIGNOFF FAIL jalousie-eco (not signed off): 26 passed; failed: antenna, clocks, electrical, record; not applicable: lock, rebuilt, levels, faults

with cells_added 71, cells_removed 5, cells_resized 0, cells_moved 0 and nets_rerouted 428, setup +0.268 ns at slow, hold +0.068 ns at slow and +0.004 ns at fast. ``clocks`` and ``electrical`` are the base's misses (runs/13), ``record`` has no row, and the antenna net is the ECO's own. Each stands in signoff/pending.

