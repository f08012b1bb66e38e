Tree cells placed where there is room, trial E
==============================================

Run 25 left two causes in the routed tree: legalization moved a level-2 buffer 306 um across a macro, because its spot at a halo edge among the read registers was full, and an SRAM clock buffer's wire went 880 um round a macro with no repeater, because repeaters were counted on the straight distance. 5aff28b fixes both at the clock-tree stage:

- Each tree cell, delay pads and SRAM clock buffers included, takes the nearest bin of its own region (24 sites by three rows, about 130 um2) that still has 20 um2 free, within eight bins of its target. The stage reports every tree cell that a legalization moves more than 25 um (FLW-0952, FLW-0948).
- Repeaters are counted along the wire's path. The path turns at the lower end's x and the higher end's y, so it runs in the spine and the north band, and reaches a point in a slice channel through the channel's mouth at its own height.

The same commit fixes the ECO script, whose fault the first sign-off of the B stepping on a 1.1 base showed (below).

Trial E is one ``make signoff SIGNOFF_FLAGS="--release --record"`` in a worktree of 5aff28b with an empty build folder, so it built everything from synthesis, as a release run does. It is no release run: the worktree had no locked limits beside it, so ``lock`` had nothing to compare, and ``record`` compares with run 10's figures, which the run then replaces.

Clock-tree stage
----------------

The placement is the same as trial D's (the cluster refactor 5ff0b66 changed no result), so the tree stage differs from trial D's only by the two fixes and the SRAM buffers' height of 2a4700e.

.. code-block:: text

   [INFO FLW-0942] Clock tree of 2010 buffers, 316 of them repeaters on long wires, 9 levels above the registers.
   [INFO FLW-0944] Clock buffers by size: 677 sg13g2_buf_4, 29 sg13g2_buf_16, 179 sg13g2_buf_8, 1125 sg13g2_buf_2.
   [INFO FLW-0950] Latest register clock before the pads 3.379 ns at the slow corner.
   [INFO FLW-0949] 1035 delay pads on early branches.
   [INFO FLW-0952] Legalization moved 0 tree cells further than 25 um, at most 14.4 um.
   [INFO FLW-0921] Register clock mean 3.377 ns at the slow corner over 8428 pins, SRAM target 2.577 ns.
   [INFO FLW-0952] Legalization moved 0 tree cells further than 25 um, at most 2.4 um.
   [INFO FLW-0945] Register clock at the slow corner: mean 3.377 ns, 3.313 to 3.458 ns over 8428 registers.
   [INFO RSZ-0032] Inserted 285 hold buffers.
   [INFO FLW-0952] Legalization moved 0 tree cells further than 25 um, at most 19.4 um.
   worst slack max 0.04
   worst slack min 0.05

The SRAM buffers came out 0.772 to 0.846 ns ahead of the mean, four of them with one trimming stage. Every gate's branch lies within 0.052 ns of the mean. The clock report on the stage's database (platform RC, so its mean is higher than the stage's own) gave port registers -0.113 to +0.128 ns of the mean at slow and -0.085 to +0.089 ns at fast, SRAM leads 0.787 to 0.887 ns, and 269 B-stepping leaves with at most 5 sinks and 1,186 free sinks.

.. list-table::
   :header-rows: 1

   * - Clock-tree stage, slow, placement estimate
     - Trial D (run 25)
     - Trial E
   * - Largest legalization move of a tree cell
     - 306 um (found after routing)
     - 19.4 um
   * - Register clock spread
     - 3.041 to 3.548 ns
     - 3.313 to 3.458 ns
   * - SRAM clocks ahead of the mean (stage's own figure)
     - 0.58 to 0.74 ns
     - 0.772 to 0.846 ns
   * - Repeaters, pads
     - 288, 1,174
     - 316, 1,035
   * - Hold cells at the tree stage
     - 378
     - 285

Global route
------------

Global route had no overflow (25.95% usage, Metal2 50.42%, Metal3 51.07%). Setup on its parasitics began at -0.876 ns and the repair left -0.484 ns, as in every trial and in release 1.0's flow, which extraction has always cleared. 170 hold endpoints took 153 hold cells, against 290 endpoints in trial D and 646 in run 24.

The B stepping on run 24's base
-------------------------------

The B stepping's sign-off had not been run on a 1.1 base. On run 24's repaired block (``signoff run signoff/jalousie-eco.toml`` on the ECO that ``make check-eco`` had built there), it failed:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -3.1556 ns (at least 0), u_gate.hold_count_q[2]$_SDFFE_PP0P_/Q to u_gate.hold_count_q[1]$_SDFFE_PP0P_/D
   fail slew/func/typ_1p20V_25C: 434.8 ps (at most 150), u_gate.hold_count_q[2]$_SDFFE_PP0P_/CLK; 25 of 8442 pins over

The three hold counter flops stood at (503, 652) to (650, 879) um, about 600 um from the leaves they joined at (905 to 940, 1,100 to 1,250) um, and their leaf nets carried up to 218 fF. The ECO places a new flop within 30 um of its leaf's registers, but it took the leaf's centre after connecting the flop, which still stood at the origin. On a leaf with one register the centre fell halfway to the origin. Release 1.0's leaves held seven registers, which hid the fault. 5aff28b takes the centre first. With it, the same ECO added 89 cells and removed 6 (``eco_cells`` 89 of at most 150), and its sign-off passed ``slack`` (setup +0.224 ns, hold +0.046 ns), ``clocks`` and ``frozen``. It still failed ``electrical`` on the base's two tie-driven bit-mask pins of run 24 (fixed for new bases by 04b3f1e) and ``record``.

Routed, before the repair
-------------------------

Detailed routing ended with no violation. The clock report on the finishing stage's extraction passed every item:

.. code-block:: text

   NOTE insertion: slow: 8428 registers, mean 3.639 ns, 3.480 to 3.942 ns
   PASS port_registers: slow: 569 registers from -0.159 to +0.138 ns of the mean, skew 0.297 ns, limit 0.30 ns
   PASS port_registers: fast: 569 registers from -0.081 to +0.067 ns of the mean, skew 0.148 ns, limit 0.30 ns
   PASS sram_clock: twelve clock pins 0.663 to 0.906 ns ahead of the mean at the slow corner

No register now arrives later than 0.30 ns after the mean, against 2.5 ns in trial D, and the SRAM clock of channel 0 that went round a macro is 0.782 ns ahead. The port registers pass with 3 ps to spare, which the repair must not use up. The routed mean is 0.26 ns above the stage's estimate of 3.377 ns.

The first repair
----------------

The first round of the routed repair moved no tree cell, but 12 registers:

.. code-block:: text

   [INFO FLW-0878] 2 delay stages added behind the SRAM clock buffers.
   [INFO FLW-0875] 31 drivers made stronger, 1 buffers beside drivers, 2 repeaters at load pins.
   [INFO FLW-0886] 12 registers and 0 tree cells moved.

All 12 had been sized up from ``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2`` for slew or capacitance on their routed output nets (ramp buffer sample and stage registers driving the SRAM data pins, and one scaler delay register). A resized cell is not locked for the final legalization, which then shifted the wider registers by one site, and two of them by 3.8 and 17.1 um. 761bcc9 locks every register and tree cell whenever the repair legalizes, frees the unchanged cells under a register that grew, and sizes a register or tree cell up only where the larger cell fits where it stands. Tried on this block, 5 of the 12 fit, and legalization then moved only five neighbours by up to 0.5 um. The other 7 keep their size. Where a net of theirs still breaks a limit, the repair's next step puts a buffer beside the register, as it does for any driver without a stronger size. The run was stopped there, and the repair and sign-off ran again with 761bcc9.

The repair and sign-off again
-----------------------------

``make signoff SIGNOFF_FLAGS="--release --record"`` ran every project check, but sign-off refused both flags together:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the record is written by a run with ``--record`` alone, and the release run then compares with it. With 761bcc9 the base's sign-off (``--record``) passed every check but one:

.. code-block:: text

   fail slow_1p08V_125C: 1 of 54872 loaded nets have no or partial parasitics (unrouted or open?): g_channel\[2\].u_reference.absolute_i_q\[0\]

The net is routed and LVS passes. Its extraction, in the flow's SPEF as in sign-off's, leaves the xnor input ``_083328_/B`` on a node of its own: the 3.4 um of Metal2 from the junction at (1335.36, 198.66) up to the via onto the pin at (1335.36, 202.02) has no resistor. The flow's own extraction already showed this before the repair. b3a2448 has the repair route every net with split parasitics again (``report_parasitic_annotation``), in both rounds, but the router drew the same wire each time, and the second sign-off failed the same net. This was the one open item of the trial, and be88e2b changes the net's topology instead (below).

The last build, ``make signoff SIGNOFF_FLAGS=--record`` at b3a2448 from the routed block (its stages up to finishing are those of 5aff28b, which the later commits do not touch):

.. code-block:: text

   [INFO FLW-0885] 1 nets with split parasitics to be routed again.
   [INFO FLW-0878] 2 delay stages added behind the SRAM clock buffers.
   [INFO FLW-0875] 25 drivers made stronger, 7 buffers beside drivers, 2 repeaters at load pins, 7 registers or tree cells left at their size.
   [INFO FLW-0886] 0 registers and 0 tree cells moved.
   ...
   [INFO FLW-0886] 0 registers and 0 tree cells moved.
   SIGNOFF FAIL jalousie (not signed off): 27 passed; failed: parasitics; not applicable: lock, frozen, rebuilt, levels, faults, record

Every project check passed with its bad case: the clock report on the repaired block, floorplan (77 items), scan shift through 8 chains of 1,053 to 1,054 flops, the four-state reset simulation on the synthesized and final netlists, and the power-class script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial A (run 24)
     - Trial E
   * - Setup, slow
     - +0.222 ns
     - +0.180 ns
   * - Hold, slow / typical / fast
     - +0.171 / +0.109 / +0.046 ns
     - +0.069 / +0.057 / +0.046 ns
   * - Clock-pin slew, typical (sign-off)
     - 103.7 ps
     - 102.2 ps
   * - Port-register skew (sign-off figure)
     - 0.410 ns
     - 0.155 ns
   * - Port registers from the mean, slow (clock report)
     - up to +0.394 ns
     - -0.157 to +0.139 ns (0.297 ns spread)
   * - SRAM clocks ahead of the mean, slow (clock report)
     - 0.374 to 0.647 ns
     - 0.662 to 0.906 ns
   * - Insertion at slow (clock report)
     - mean 3.06 ns
     - mean 3.638 ns, 3.481 to 3.940 ns
   * - Registers and tree cells moved by the repair
     - 26 and 0
     - 0 and 0
   * - Power at the workload
     - 132.06 mW
     - 129.18 mW
   * - Clock-tree power (``make power-classes``)
     - 22.82 mW
     - 20.51 mW
   * - Standard-cell area
     - 973,181 um2
     - 958,664 um2
   * - Hold cells
     - 19,938 um2
     - 660 cells, 10,778 um2
   * - IR drop
     - 1.91 mV
     - 1.14 mV
   * - DRC, LVS, antennas
     - pass
     - pass

By class (``make power-classes``): registers 53.64 mW, clock-tree buffers 20.51 mW (2,166 ``sg13g2_buf_2`` 8.96 mW, 677 ``sg13g2_buf_4`` 7.34 mW, 187 ``sg13g2_buf_8`` 2.88 mW, 29 ``sg13g2_buf_16`` 1.34 mW), clock gates 0.31 mW, hold cells 0.70 mW, macros 42.13 mW, combinational 11.90 mW, no dummy load. By area (``scripts/area_report.py``): tree buffers 25,570 um2, delay pads 9,390 um2, SRAM clock buffers and stages 243 um2, no dummy load, hold cells 10,778 um2, ties 9,391 um2 (1,296 cells). Release 1.0 had 103,375 um2 of tree buffers, 4,400 um2 of delay buffers, 10,329 um2 of dummy loads, 28,034 um2 of hold cells and 29,589 um2 of ties (runs/24-planned-tree-routed.rst).

The repair still adds two trimming stages behind SRAM clock buffers 1 and 6 in its first round, because it trims to within 0.08 ns of the 0.80 ns lead where the limit allows 0.15 ns. They are tree cells added, not moved.

The B stepping's ECO on this base added 85 cells and removed 4, moved none, and put every new flop on an existing leaf. Its sign-off passed ``frozen``, ``slack`` (setup +0.179 ns, hold +0.041 ns), ``clocks`` and ``goals`` (``eco_cells`` 85), and failed only ``parasitics`` on the same base net. Both sign-off runs wrote their figures to runs/signoff.csv, which the release run compares with.

The split net, third attempt
----------------------------

be88e2b puts a buffer (``sg13g2_buf_4``) beside each load that extraction leaves apart from its net, so that the net ends at the buffer's input and takes another shape. The repair of the same routed block with it:

.. code-block:: text

   [INFO FLW-0885] 1 loads of 1 nets with split parasitics buffered.
   [INFO FLW-0886] 0 registers and 0 tree cells moved.
   [INFO FLW-0885] 0 loads of 0 nets with split parasitics buffered.
   [INFO FLW-0886] 0 registers and 0 tree cells moved.

The second round found no split net in the first round's extraction, and sign-off (``--only parasitics,slack,electrical,clocks``) passed ``slack`` (setup +0.180 ns, hold +0.046 ns), ``electrical`` and ``clocks``, and found nothing under the pending row for ``parasitics``, so that row was removed (dd64eef). The release run then started from dd64eef.
