Fresh clone with the two-round repair
=====================================

One ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 98de0ba, with ``build/`` linked to an empty folder, from 18:13 to 23:28 on this machine: synthesis to GDS, the routed repair in two rounds, every project check with its bad case, and the sign-off runs of both revisions, the B stepping's ECO, checks and sign-off beside the base's. Nothing was set or copied by hand. 98de0ba has the two-round repair of a397eae, without the lock of 23755b4, which was written while this run was going (runs/19-second-repair-round.rst), so this run repeats run 19's first trial from the start.

What it shows
-------------

- The flow reproduces: the first round of the repair logged what run 18's did (26 SRAM clock stages, 212 registers and 54 leaf buffers moved, 9 registers off upper tree nets and 2 behind buffer copies, 13 hold cells moved to their loads, 1,072 nets routed again), the second round what run 19's first trial did (21 hold insertions, 257 nets routed again), and sign-off gave the first trial's hold miss to the picosecond.
- The make target works from a clean checkout with the two rounds, the parallel B-stepping stream and ``--release``.
- It is no release: the base fails.

Results
-------

Every project check passed, the clock report's bad cases included:

.. code-block:: text

   PASS port_registers: slow: 569 registers from -0.276 to +0.193 ns of the mean, skew 0.469 ns, limit 0.30 ns
   PASS sram_clock: g_channel[1].u_reference.u_sram.u_macro/A_CLK: 0.701 ns ahead of the mean at the slow corner (0.80 +- 0.15), 0.284 ns at the fast corner
   PASS gate_leaves: 154 clock leaves reach u_gate registers, at most 7 sinks each (limit 7), 312 free sinks in all
   The clock report rejects every fault of tests/cases/clock_bad.
   floorplan check: 0 failed, 77 passed
   RESET XCHECK PASS: 579 cycles checked from the second reset edge, no control output unknown, 256 beats out as they went in, 30 s
   SCAN SHIFT PASS: 8 chains of 1053 to 1054 flops hold all 8428 flops and shift at least 128 bits each at their traced length, 50 s

The base's sign-off (``--release``; ``lock`` is not applicable in a clone that has no locked limits beside it):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 309 s
   FAIL  slack        28 of 30 items passed, 318 s
           fail hold/func/fast_1p32V_m40C: -0.017054 ns (at least 0), u_ramp_buffer.g_stage[2].stage_data_q[81]$_DFF_P_/Q to u_ramp_buffer.g_lane[2].odd_q[17]$_DFF_P_/D; 1 of 17427 endpoints miss, by 0.01705 ns in all
   PASS  clocks       10 of 10 items passed, 545 s
   PASS  drc          3 of 3 items passed, 1410 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL jalousie (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults

This is the miss that 23755b4 removes at its cause (runs/19-second-repair-round.rst).

The B stepping on this base:

.. code-block:: text

   [INFO FLW-0960] Timing before: slow max worst 0.264 tns 0.000, slow min worst 0.165 tns 0.000, fast max worst 2.132 tns 0.000, fast min worst -0.017 tns -0.017
   [INFO FLW-0960] Timing repaired: slow max worst 0.264 tns 0.000, slow min worst 0.165 tns 0.000, fast max worst 2.132 tns 0.000, fast min worst 0.045 tns 0.000
   [INFO FLW-0974] 72 cells added, 5 removed, 0 resized, 0 moved.
   [INFO FLW-0976] 180 nets routed again.
   SCAN SHIFT PASS: 8 chains of 1055 to 1056 flops hold all 8442 flops and shift at least 128 bits each at their traced length, 58 s
   RESET XCHECK PASS: 579 cycles checked from the second reset edge, no control output unknown, 256 beats out as they went in, 37 s
   PASS  slack        30 of 30 items passed, 190 s
   PASS  frozen       6 of 6 items passed, 428 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jalousie-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The base's worst hold was below 0, so the ECO's hold margin was 0 and its hold repair also mended the base's miss, as on run 18's base. The whole ``make signoff`` took 5 hours 15 minutes and ended ``make signoff: failed: signoff``, the base's sign-off being the only failure.

Not run
-------

``make handoff`` (the base fails), and a fresh clone of 23755b4. That is the run that can make release 1.0: about 5 hours 15 minutes on this machine, as this one took, with the B stepping's stream ending last.
