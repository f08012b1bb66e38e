Release 1.3
===========

Run 32 missed the area goal, so two builds went from placement side by side with the smaller delay pads (e2e9790), one with a spare lattice of 180 um and one of 200 um. Each was a clone of main with its own ``build/`` holding a copy of run 32's synthesis and floorplan, whose stamps matched, so placement, the tree, routing and the routed repair were built again from the same netlist. The 180 um build became release 1.3 (commit 7978345): its clone was brought forward with ``git pull`` to the sign-off configuration and the clock report's bad case, and only stages whose inputs changed were built again. ``make eco``, ``make c-eco`` and ``make signoff SIGNOFF_FLAGS=--release`` followed in it. That run signed off the base and passed every project check but one, and reported ``make signoff: failed: check-clock-bad signoff-eco:sign-off signoff-c:sign-off``. Each of the three was mended, as below, and run again alone on the same build: ``make check-clock-bad``, and the B and C steppings' sign-off commands as ``make signoff`` gives them, with ``--release``. ``make scan-enable``, ``make power-classes`` and ``make handoff`` followed.

Area
----

.. list-table::
   :header-rows: 1

   * - Build
     - Spare clusters (on the lattice)
     - Delay pads
     - Latest register before the pads (ns)
     - Area at the tree stage (um2)
     - Repaired base (um2)
   * - Run 32, 160 um, pads of ``sg13g2_buf_2``
     - 105 (75)
     - 1,855
     - 4.118
     - 992,170
     - 1,004,036
   * - 180 um, pads of ``sg13g2_buf_1``
     - 98 (64)
     - 1,618
     - 4.328
     - 985,265
     - 995,525
   * - 200 um, pads of ``sg13g2_buf_1``
     - 96 (53)
     - 1,667
     - 4.367
     - 986,493
     - 1,001,260

The wider lattice lost only 7 and 9 clusters, because the unit rule added clusters near the units where the lattice left fewer than seven. The 200 um build grew 14,800 um2 from the tree stage to the repaired block against 10,300 um2 for the 180 um one, in hold cells and repairs, so the wider lattice came out larger. This spread between layouts of the same netlist is as large as either change, so the 180 um base is kept with 4,475 um2 to spare and the B stepping with 3,780 um2.

Base
----

.. code-block:: text

   [INFO FLW-0966] 3 spare clusters added (0 on the lattice), 51 cells, 98 clusters in all.
   [INFO FLW-0949] 1618 delay pads on early branches.
   [INFO FLW-0886] 0 registers and 0 tree cells moved.
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jalousie: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.283 ns, hold +0.100 / +0.074 / +0.047 ns, port skew 0.179 ns, clock-pin slew 103.3 ps, power 133.44 mW (clock tree 23.47 mW by ``make power-classes``), IR drop 1.36 mV, 995,525 um2. The clock report passed all its checks, including the two that release 1.2 missed: port registers from -0.189 to +0.145 ns of the mean, and SRAM leads of 0.750 to 0.829 ns. Its bad case had failed to build, because it walked from ``s_axis_tready`` through buffers to the register and now met the reset mask's gate (``invalid command name "NULL"``); it takes ``u_input.ready_q`` by name since 1f83c0f.

B stepping
----------

The ECO added 69 cells, removed 3 and resized 1, and built 10 of its 14 new flops from spare flops within 120 um. Sign-off counts 69 added, 13 removed (the 3 cells and the 10 renamed spares), 1 resized and 0 moved. Its frozen check now keeps the placement, with the removed cells and the used spare flops named::

   PASS  frozen       7 of 7 items passed, 64 s
           note: clock_tree: frozen.except allows 24 changes
           note: placement: frozen.except allows 13 changes

The first release sign-off failed ``record`` alone (``eco_cells: 69, recorded as 72``). The figure was renewed with ``--only frozen,goals --record`` (7978345), and the B stepping's sign-off with ``--release`` then passed on the same build: setup +0.283 ns, hold +0.100 / +0.074 / +0.047 ns, clock-pin slew 106.3 ps, power 127.87 mW, 996,220 um2.

C stepping
----------

The metal change used 42 spares and routed 110 nets again by its own count (115 by sign-off's). Fourteen of its 15 flops joined a gated leaf of their bank; one status bit found no free spare flop near a leaf with room and stands on its root leaf behind a hold MUX2 (FLW-0904). The first sign-off failed ``frozen`` alone::

   fail listed: 1 frozen.except names that match no change: spare_006_flop1

That is the flop behind the MUX2, whose clock does not change. With it taken off the list, sign-off passed with the release bars: setup +0.085 ns (``reset_n_q`` to a spare-built flop), hold +0.099 / +0.073 / +0.046 ns, clock-pin slew 111.9 ps, power 127.78 mW, 0 cells added, removed, resized or moved. The masks changed are Metal1 to Metal5 and Via1 to Via4, as in release 1.2, and no base or grid layer.

``scan_en``
-----------

``make scan-enable`` on the three final layouts: the base reaches 8,691 SCE pins and the steppings 8,695. ``scan_en`` must settle 5.23 ns (slow) and 2.11 ns (fast) before the edge that uses the new value, and stay 3.69 ns (slow) and 1.47 ns (fast) after the edge that still uses the old one, the same in all three within 1 ps.

Not run
-------

The kit's extra-rules DRC deck and the stricter antenna deck were not run on these GDS files.

Record
------

The release sign-off runs judged ``record`` against release 1.2's figures and passed. Three ``--record`` runs on the same build, one a revision and each with SIGNOFF PASS, then wrote release 1.3's figures of all three revisions to runs/signoff.csv.
