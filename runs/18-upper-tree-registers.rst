Registers on tree nets above the leaves
=======================================

Run 17's last miss was clock-pin slew on 11 registers. Before the routed repair, 27 register clock pins of its block read over 150 ps at the typical corner (an own STA on the finishing stage's SPEF, which sign-off's figure for the worst pin matches at 394 ps). Most were left by the tree builder on nets above the leaves, which also carry leaf buffers: the worst, ``g_channel[2].u_scaler.delay_q[23]``, hangs on ``clkbuf_5_10_0_g_channel[2].u_scaler.stage_clk``, whose buffer stands 340 um away across slice 2's reference and ramp macros. The routed repair's leaf passes look only at nets whose sinks are all registers, so they never saw these.

Both runs below reuse run 17's flow to GDS (a copy of its build, with only the routed repair and what follows run again), each at its own commit, in a clone of its own.

4c2f937: move to a leaf on the register's side
----------------------------------------------

A register across a macro from the buffer of a net that is no leaf moves to the nearest leaf of its gated clock on its own side with room. The tree's buffers stay where they are, unlike f2d7149, which moved them and broke hold by 1.8 ns (runs/17-run-of-record.rst).

.. code-block:: text

   [WARNING FLW-0886] g_channel\[1\].u_scaler.delay_q\[69\]$_DFF_P_ stays across a macro from its clock buffer: no leaf with room on its side.
   [WARNING FLW-0886] u_ramp_buffer.g_stage\[2\].stage_data_q\[115\]$_DFF_P_ stays across a macro from its clock buffer: no leaf with room on its side.
   [INFO FLW-0885] 9 registers moved from a tree net above the leaves to a leaf on their side of a macro.

The same STA on the repaired block left exactly those two:

.. code-block:: text

   SLEW {u_ramp_buffer.g_stage[2].stage_data_q[115]$_DFF_P_/CLK} 0.294829 {clkbuf_5_29_0_u_ramp_buffer.g_stage[2].stage_clk/X}
   SLEW {g_channel[1].u_scaler.delay_q[69]$_DFF_P_/CLK} 0.249827 {clkbuf_5_1_0_g_channel[1].u_scaler.stage_clk/X}
   SLEW count 2

We stopped that run before its sign-off.

05414ab: a copy of the buffer where no leaf has room
----------------------------------------------------

Such a register now gets a copy of its net's buffer beside it, fed from the same net, so the net's fanout stays the same and only the copy's input wire goes round the macro.

.. code-block:: text

   [INFO FLW-0885] 9 registers moved from a tree net above the leaves to a leaf on their side of a macro, 2 behind a copy of the net's buffer beside them.
   SLEW count 0

The rest of the repair did what it did in run 17 (26 SRAM clock stages, 212 registers and 54 leaf buffers moved by the distance rule, 13 hold cells moved to their loads, 1,072 nets routed again, one antenna round). The project's checks all passed with their bad cases (clock report with SRAM leads 0.718 to 0.846 ns and port registers -0.280 to +0.190 ns of the mean, floorplan, reset on both netlists, scan shift on the final netlist). ``signoff run signoff/jalousie.toml --release`` on it, run from the main checkout with ``flow_build`` pointed at this build:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 232 s
   FAIL  slack        28 of 30 items passed, 245 s
           fail hold/func/fast_1p32V_m40C: -0.022888 ns (at least 0), g_channel[3].u_scaler.delay_q[129]$_DFF_P_/Q to u_ramp_buffer.g_stage[2].stage_data_q[115]$_DFF_P_/SCD; 1 of 17427 endpoints miss, by 0.02289 ns in all
   PASS  clocks       10 of 10 items passed, 439 s

So the clock-slew miss is gone, and one hold miss takes its place: the scan input of one of the two registers that now sit behind a copy. The repair's session reads the net above the copy from the SPEF, in which the copy's input pin has no node, so it counts no wire delay to the copy, and the register's clock arrives later than the session computed. Its hold repair therefore left that scan path 23 ps short at the fast corner. The ECO of the B stepping on this base, whose timer reads the same miss (-0.023 ns) from the finished block's SPEF, repaired it with its own hold margin of 0. For the base, the fix belongs in the repair: a hold pass after the copies are routed, or a wire estimate for the copy's input. It was not run in this session.

The B stepping on this base
---------------------------

``make eco`` and ``make check-eco`` ran in the same build on run 18's repaired block:

.. code-block:: text

   [INFO FLW-0960] Timing before: slow max worst 0.214 tns 0.000, slow min worst 0.084 tns 0.000, fast max worst 2.133 tns 0.000, fast min worst -0.023 tns -0.023
   [INFO FLW-0960] Timing repaired: slow max worst 0.214 tns 0.000, slow min worst 0.084 tns 0.000, fast max worst 2.133 tns 0.000, fast min worst 0.004 tns 0.000
   [INFO FLW-0974] 72 cells added, 5 removed, 0 resized, 0 moved.
   [INFO FLW-0976] 180 nets routed again.
   SCAN SHIFT: 8442 of 8442 scan flops on the chains, lengths 1055 to 1056
   RESET XCHECK PASS: 579 cycles checked from the second reset edge, no control output unknown, 256 beats out as they went in, 22 s

Its hold margin is 0 here, because the base's own worst hold slack is below 0, so its hold repair also mended the base's one miss. One antenna round left no violation. ``signoff run signoff/jalousie-eco.toml --record`` from the main checkout, with ``base`` and ``eco_build`` pointed at this build:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 190 s
   PASS  clocks       10 of 10 items passed, 324 s
   PASS  frozen       6 of 6 items passed, 368 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jalousie-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.215 / +1.445 / +2.129 ns and hold +0.086 / +0.041 / +0.004 ns (slow, typ, fast), 72 cells added and none moved or resized, 391 nets with changed wires, 58,457 cells, 2.31 mV of IR drop at 159 mW. ``--release`` was not run for either revision (the base has an open item). ``make handoff-eco``, with ``HANDOFF_ECO_RESULTS`` pointed at this ECO's results, wrote the B stepping's GDS, LEF abstract, Liberty views and SPEF at the slow, typical and fast corners, netlist, SDC of both modes and the sign-off reports, each with its check. The base's views were not written, since its sign-off fails.
