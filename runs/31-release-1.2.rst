Release 1.2
===========

One ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of 61e0384, with ``build/`` linked to an empty folder and the locked limits beside it, started at 22:19, while run 30 was still being built, so that the base's four hours of flow would be done in time. The clone was brought forward with ``git pull`` three times, and each time only the stages whose inputs had changed were built again:

- at the routed repair (bf24b94): run 30 had found a spare gate left PLACED by the routing stage, so the first repair was stopped a minute in and started again with the fix;
- before the steppings (8166f7c, then 561bcdf): the C stepping's layer setting, which the router refused (DRT-0510, DRT-0155), the pending list, and the C stepping's choice of spare flops after run 30 found tree cells orphaned;
- after the first sign-off of the steppings (8c50c9c): that run signed off the base, but the B stepping missed the new 1,000,000 um2 area goal at 1,000,614 um2, so the B stepping's ECO now builds new flops from spare flops (5f8e61f), and ``make signoff SIGNOFF_FLAGS=--release`` was run again on the same build. Synthesis to the routed repair came from the build as it stood, with the same stamps; the B and C steppings, every project check and all three sign-off runs ran again.

The B stepping's record held run 28's ECO size (86 cells), which the spare flops changed to 72, so its sign-off failed ``record`` alone. The figure was renewed with ``--only frozen,goals --record`` on this build (939d701), and the B stepping's sign-off was run once more with ``--release`` on the same build.

Base
----

.. code-block:: text

   [INFO FLW-0890] 1 spare cells made FIRM again: spare_034_and0
   [INFO FLW-0886] 0 registers and 0 tree cells moved.
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jalousie: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 27)
     - Release 1.2 (this run)
   * - Setup, slow (ns)
     - +0.180
     - +0.232
   * - Hold slow / typical / fast (ns)
     - +0.069 / +0.057 / +0.046
     - +0.110 / +0.073 / +0.047
   * - Port skew in sign-off (ns)
     - 0.155
     - 0.212
   * - Clock-pin slew (ps)
     - 102.2
     - 102.5
   * - Power at the workload (mW)
     - 129.18
     - 133.56
   * - Clock-tree power, ``make power-classes`` (mW)
     - 20.51
     - 23.37
   * - Standard-cell area (um2)
     - 958,640
     - 999,116
   * - Static IR drop (mV)
     - 1.14
     - 1.83

The spares take 28,493 um2 of the area (104 clusters, 1,768 cells), and the spare flops add 208 sinks, so the tree has 3,657 buffers against 3,059. The spare report passed on the final database, with every cluster whole, fixed and free.

The project's clock report failed two of its checks, both against the plan's own bars, which are tighter than sign-off's::

    FAIL port_registers: slow: 569 registers from -0.181 to +0.192 ns of the mean, skew 0.373 ns, limit 0.30 ns
    FAIL sram_clock: g_channel[0].u_reference.u_sram.u_macro/A_CLK: 0.634 ns ahead of the mean at the slow corner (0.80 +- 0.15), 0.230 ns at the fast corner

Sign-off's port skew, from the mean, is 0.212 ns against its 0.5 ns. The routed repair delays only port registers that come too early (more than 0.25 ns ahead of the mean); here the earliest is 0.181 ns ahead and the latest 0.192 ns behind, so it added nothing, and the spread is over the plan's 0.30 ns. The reference SRAM of channel 0 is clocked 16 ps too close to the registers, and the repair can only delay an SRAM clock, not advance it. Release 1.1 passed both (0.296 ns, 0.662 ns). The change is the spares' clock sinks and the rows of clusters in the slice channels, which move the tree's leaves. Neither is mended in this release.

B stepping
----------

.. code-block:: text

   [INFO FLW-0925] _027846_ gives its load _103838_/A (setup slack 3.813 ns) to new:eco_net_55.
   [INFO FLW-0927] 12 of 14 new flops built from spare flops.
   [INFO FLW-0974] 72 cells added, 3 removed, 0 resized, 0 moved.

Twelve of the 14 new flops were built from spare flops between 17 and 110 um from their places; the other two (``u_gate.hold_count_q[1]`` is one) found none within 120 um and are new cells. Every new flop joined an existing leaf, and the chains hold 8,638 flops, 1,079 to 1,080 a chain (scan shift and four-state reset pass on the netlist). The first sign-off failed ``record`` alone (``eco_cells: 72, recorded as 86``); after the figure was renewed::

    PASS  frozen       6 of 6 items passed, 430 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jalousie-eco: 31 passed; not applicable: rebuilt, levels, faults

Setup +0.146 ns (``u_input.head_valid_q`` to the enable of ``u_input``'s head gate), hold +0.114 / +0.068 / +0.016 ns, port skew 0.209 ns, clock-pin slew 102.5 ps, power 127.97 mW, IR drop 1.83 mV, standard-cell area 999,727 um2 against the goal of 1,000,000 um2, which the first build of this run missed at 1,000,614 um2 with 14 new flops. Sign-off counts 72 cells added, 15 removed and none moved. The worst hold path is a scan hop into ``u_gate.hold_ramps_q[0]``, one of the flops built from a spare, at the fast corner.

C stepping
----------

.. code-block:: text

   [INFO FLW-0906] 105 free spares touch a net above Metal4.
   [INFO FLW-0978] u_gate.read_slot_q\[1\] read on u_gate.read_slot_q\[1\] (setup slack 0.752 ns) through spare_030_buf0.
   [WARNING FLW-0904] u_gate.g_slot[2].result_q[: no free spare flop within reach of a leaf with room, held by a MUX2 on the bank's enable.
   [INFO FLW-0987] 43 spares used, 113 nets routed again.
   SIGNOFF PASS jalousie-c: 30 passed; not applicable: lock, rebuilt, levels, faults

Fourteen of the 15 flops joined a gated leaf of their bank, one flop to a leaf; one bit of slot 2 found no free spare flop near a leaf with room, after the B stepping had taken 12 spare flops around ``u_gate``, and stands on its root leaf behind a hold MUX2 on slot 2's enable, which has 3.7 ns of slack. Five antenna violations were mended with spare diodes in metal. Sign-off: setup +0.119 ns (the B stepping's path, ``u_input.head_valid_q`` to the head gate's enable), hold +0.114 / +0.068 / +0.016 ns, port skew 0.208 ns, clock-pin slew 107.8 ps (the leaves that took a spare flop), power 127.89 mW, 0 cells added, removed, resized or moved, 131 nets routed again by sign-off's count, and ``frozen`` (base layers, ports, pins, pin order, outline, clock tree) and ``equiv`` pass. Sign-off's ``lock`` reads N/A in the C stepping's own project root. The scan shift and four-state reset simulations pass on its netlist.

The GDS comparison against the B stepping's::

    Masks changed: Metal1 8, Metal2 10, Via1 19, Via2 29, Metal3 30, Via3 49, Metal4 50, Via4 66, Metal5 67
    PASS base layers: none changed
    PASS grid: TopMetal1, TopVia1, TopMetal2 and TopVia2 unchanged

Nine masks, as in run 28. One of the 113 touched nets, the shared tie net ``tie_sg13g2_tielo_net_263``, had a wire on Metal5 in the B stepping, and it had to be routed again once spare inputs left it. Keeping Metal5 and Via4 needs the ECO to leave such a net's wire and cut only its branch to the spare, which is not written.

Record
------

Three ``--record`` sign-off runs on the same build, one a revision side by side in folders of their own, then wrote the release's figures to runs/signoff.csv (SIGNOFF PASS for each, 29, 30 and 29 checks, ``record`` not compared).

Extra-rules DRC
---------------

The kit's deck with its extra rules ran once on each revision's GDS from this build, each from a copy of its sign-off configuration with ``extra_rules = true`` in build/drc-extra, with ``--only drc`` and a folder of its own, all three side by side, from 02:49 (base, B) and 03:10 (C), beside the sign-off and record runs. None had finished at 04:50, when the run had to close, and no marker file was written:

- Base: not finished: still running after two hours when the build was closed, no result
- B stepping: not finished: still running after two hours when the build was closed, no result
- C stepping: not finished: still running after two hours when the build was closed, no result

Hand-off
--------

``make handoff`` in the same clone, after the sign-off runs, wrote the views of all three revisions (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes, and each revision's sign-off report and IR files) into build/handoff, about 246 MB a revision, each with its SHA256SUMS. Its first call stopped at the B stepping, whose sign-off folder was being written again at the time; the second call finished all three.
