Release 1.0
===========

One ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 31ce55f, with ``build/`` linked to an empty folder, from 23:50 to 04:24 on this machine (4 hours 34 minutes): synthesis to GDS, the routed repair in two rounds, every project check with its bad case, and the sign-off runs of both revisions, with the B stepping's ECO, checks and sign-off beside the base's. Nothing was set or copied by hand. The flow's inputs are those of 23755b4, whose second repair round locks every placed cell while its hold cells go in (runs/19-second-repair-round.rst). The clone had the locked limits beside it, so ``lock`` was judged in both sign-off runs. ``make handoff`` followed in the same clone.

What it shows
-------------

- Both revisions give SIGNOFF PASS with the release bars and nothing on the pending list, and every project check passes with its bad case. 31ce55f is release 1.0.
- The flow reproduces exactly. The finishing stage's database equals run 20's (and so run 17's), and the repaired block's database and netlist equal run 19's byte for byte. Its GDS differs from run 19's only in the time stamps (``strmcmp`` found no difference), so run 19's extra-rules DRC stands for this GDS too. The routed repair logged what run 19's two rounds did: round 1 as run 18 (1,072 nets routed again), round 2 with 2 capacitance-margin sizings, 21 hold insertions, 2 resized cells, 2 hold cells moved and 121 nets routed again.

Base
----

The project's checks on the final block, from the run's log:

.. code-block:: text

   PASS port_registers: slow: 569 registers from -0.275 to +0.193 ns of the mean, skew 0.468 ns, limit 0.30 ns
   PASS port_registers: fast: 569 registers from -0.121 to +0.080 ns of the mean, skew 0.202 ns, limit 0.30 ns
   PASS sram_clock: g_channel[1].u_reference.u_sram.u_macro/A_CLK: 0.716 ns ahead of the mean at the slow corner (0.80 +- 0.15), 0.289 ns at the fast corner
   PASS gate_leaves: 154 clock leaves reach u_gate registers, at most 7 sinks each (limit 7), 312 free sinks in all
   The clock report rejects every fault of tests/cases/clock_bad.
   floorplan check: 0 failed, 77 passed
   RESET XCHECK PASS: 579 cycles checked from the second reset edge, no control output unknown, 256 beats out as they went in, 21 s
   SCAN SHIFT PASS: 8 chains of 1053 to 1054 flops hold all 8428 flops and shift at least 128 bits each at their traced length, 37 s

The SRAM clock leads run from 0.716 to 0.843 ns at the slow corner. Sign-off, with ``--release``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 220 s
   PASS  ir           2 of 2 items passed, 1031 s
   PASS  drc          3 of 3 items passed, 1154 s
   PASS  lvs          11 of 11 items passed, 1207 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jalousie: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Slow
     - Typical
     - Fast
   * - setup, ``func``
     - +0.264 ns
     - +1.465 ns
     - +2.131 ns
   * - hold, ``func``
     - +0.163 ns
     - +0.093 ns
     - +0.043 ns
   * - setup, ``shift``
     - +32.994 ns
     - +34.195 ns
     - +34.861 ns
   * - hold, ``shift``
     - +0.163 ns
     - +0.093 ns
     - +0.043 ns

The worst setup path at the slow corner runs from ``u_gate.clean_floor_q[5]`` to ``u_gate.base_room_q[24]``, and at typical and fast from ``m_axis_tready`` to the output stage's entry clock gate. The worst hold at the fast corner runs from ``u_gain.first_divisor_q[19]`` to the scan input of ``g_channel[1].u_reference.reference_magnitude[2]``, and at the slow corner from ``u_gain.g_divide[2].triple_q[19]`` to the scan input of ``g_channel[1].u_reference.magnitude_q[15]``. Other figures: 58,444 cells placed and routed, 1,077,783 um2 of standard cells (64.7% of the core with the macros), port-register skew 0.278 ns, clock-pin slew 72 ps, 164 mW, IR drop 2.31 mV, no router violation, DRC, LVS and antennas clean.

B stepping
----------

``make check-eco`` on the base of this run, then ``signoff run signoff/jalousie-eco.toml --release``, both inside ``make signoff``:

.. code-block:: text

   [INFO FLW-0960] Timing before: slow max worst 0.264 tns 0.000, slow min worst 0.163 tns 0.000, fast max worst 2.132 tns 0.000, fast min worst 0.043 tns 0.000
   [INFO FLW-0960] Timing patched: slow max worst 0.264 tns 0.000, slow min worst -0.052 tns -0.052, fast max worst 2.132 tns 0.000, fast min worst -0.105 tns -0.105
   [INFO FLW-0960] Timing repaired: slow max worst 0.264 tns 0.000, slow min worst 0.163 tns 0.000, fast max worst 2.132 tns 0.000, fast min worst 0.043 tns 0.000
   [INFO FLW-0974] 71 cells added, 5 removed, 0 resized, 0 moved.
   [INFO FLW-0976] 178 nets routed again.
   SCAN SHIFT PASS: 8 chains of 1055 to 1056 flops hold all 8442 flops and shift at least 128 bits each at their traced length, 48 s
   RESET XCHECK PASS: 579 cycles checked from the second reset edge, no control output unknown, 256 beats out as they went in, 32 s
   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        30 of 30 items passed, 230 s
   PASS  frozen       6 of 6 items passed, 397 s
   PASS  drc          3 of 3 items passed, 1131 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jalousie-eco: 31 passed; not applicable: rebuilt, levels, faults

The frozen check found no change to ports, pins, pin order, outline or clock tree beyond the 14 new sinks that its exception names, and counted 71 cells added, 5 removed, none resized or moved, and 323 nets whose wires differ from the base's, against the 178 that the script reports as routed again. The ECO's goal reads 71 cells against its 150.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Slow
     - Typical
     - Fast
   * - setup, ``func``
     - +0.267 ns
     - +1.461 ns
     - +2.129 ns
   * - hold, ``func``
     - +0.163 ns
     - +0.093 ns
     - +0.043 ns

The worst setup path at every corner runs from ``m_axis_tready`` to the output stage's entry clock gate, and the worst hold paths are the base's. Other figures: 58,514 cells, 1,079,113 um2, 8,442 flops, port-register skew 0.280 ns, clock-pin slew 72 ps, 159 mW, IR drop 2.31 mV. Every figure equals run 19's B stepping.

Hand-off
--------

``make handoff`` (both revisions, 4 threads, 4.4 and 6.4 minutes of tool time) wrote GDS, LEF abstract, Liberty models at the three corners, netlist, SPEF at the three corners, SDC of both modes, and the sign-off timing and IR reports into ``build/handoff/jalousie/`` and ``build/handoff/jalousie-eco/``, each with its ``SHA256SUMS``. Its checks of the abstract, the models and the constraints passed for both, and ``make handoff-check-bad`` ended "The hand-off checks reject every fault of build/handoff/logs/bad."

One-off antenna run outside sign-off
------------------------------------

The antenna check of record is sign-off's ``antenna``, which passed. Separately, and once, KLayout ran a modified copy of the kit's antenna deck, in which no diode protects a gate, on run 19's GDS (the same layout as this run's). It gave no marker in 21 minutes. That modified deck is not kept in the project, the run was never shown to flag a planted fault, and it is no part of the project's checks or of any figure in the README.

Not run
-------

The kit's extra DRC rules were not run again on this GDS, which equals run 19's apart from time stamps.
