Repair on the routed database, first trial
==========================================

Script ``flow/eco_repair.tcl`` on the routed block of run 04 (build ``lead-eco``): the finishing stage's SPEF read for both corners, fill removed, ``global_route -start_incremental``, ``repair_design``, setup repair, hold repair with a 0.03 ns margin, legalization, the wires of every net of a new, resized or moved cell destroyed, ``global_route -end_incremental``, detailed routing, antenna repair and fill.

The repair reported what it was asked for:

.. code-block:: text

   [INFO RSZ-0034] Found 77 slew violations.
   [INFO RSZ-0038] Inserted 34 buffers in 101 nets.
   [INFO RSZ-0094] Found 6 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 347 hold buffers.
   [INFO FLW-0871] 1270 nets routed again.

Detailed routing of the 1,270 nets ended with no violation after six iterations, one more round after six antenna repairs, and the GDS was written. The flow's final report then read a setup slack of -3.08 ns at the slow corner against -0.26 ns before, on the path from ``u_output.advance`` to a reference macro's ``B_MEN``:

.. code-block:: text

     6    0.21    1.34    1.10    5.71 ^ fanout26735/X (sg13g2_buf_1)
    14    0.35    2.22    1.66    9.06 ^ fanout26731/X (sg13g2_buf_1)
                                -3.08   slack (VIOLATED)

The cause is ``repair_design`` in this session. It warned ``EST-0027 no estimated parasitics. Using wire load models``, so the nets it split were sized for wire-load estimates, and the single-strength buffers it put on ``advance`` drive hundreds of micrometres of routed wire with 1.3 to 2.2 ns slews. The first attempt of the same script had stopped earlier in detailed routing on ``DRT-1010 Unsupported non-orthogonal wire``, because it extracted parasitics in the session, which drops the router's patches, so the script now reads the finishing stage's SPEF instead.

The trial's sign-off run was stopped, and the repaired block is not used. Next time the routed repair keeps to moves whose wires are short or known: hold delay cells at their sinks and gate sizing for setup, with buffering of long nets left to the stages that estimate their wires from global routes. The ``advance`` fan-out to the clock-gate enables also wants a change at its source (a copy of the register for each group of gates), which needs an RTL change.
