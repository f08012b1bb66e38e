The planned clock tree at its own stage
=======================================

Release 1.0's tree came from the flow's builder with no buffer list: ``sg13g2_buf_16`` at every level, 2,279 of them, and 710 dummy loads. Release 1.1 builds the tree with the project's own clock-tree stage (flow/cts.tcl and the files it sources) as the plan's clock-tree section derives it. These are the trials that shaped the stage, all on the placement of the ties change (0be4ee5), judged at the clock-tree stage with the flow's placement estimate. Figures are at the slow corner with sign-off's 12% more wire capacitance, unless a line comes from ``scripts/clock_report.tcl``, which reads the platform's nominal RC and so gives means about 0.1 ns lower.

Trials
------

Each trial was read from its tree's log, the clock report and the clock path of its earliest and latest registers, and the cause fixed before the next.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Trial
     - What it showed
     - Fix
   * - Buffers sized before the clock was propagated
     - Every buffer came out ``sg13g2_buf_2``: an ideal clock has no slew to measure. Mean 5.9 ns.
     - The stage propagates the clock before sizing.
   * - Sized, no repeaters (1,420 buffers)
     - Mean 2.63 ns, 2.17 to 3.02 ns. The trunk's one buffer at the west pin drove 1,600 um to the top and gave 0.80 ns of slew there. A wire of that length is too slow for any buffer.
     - Repeaters every 350 um (the plan's wire per stage).
   * - Repeaters and pads against the latest sibling
     - 941 pads, mean 4.46 ns. The ramp buffer's tag gate sits in the spine and its bank spans all four lanes, so its branch got a repeater chain and set the latest register for the whole tree.
     - A gate hangs by its branch's depth counted with repeaters.
   * - The same, limit above the leaves 0.08 ns
     - 401 pads, mean 3.33 ns, 3.15 to 3.50 ns, port registers -0.14 to +0.11 ns. 216 ``sg13g2_buf_16``.
     - The review found the pad rule could add up misses level by level (DR-22) and the 0.08 ns limit unreachable on the top net (DR-23). The limit went to 0.10 ns.
   * - The whole stage with SRAM taps chosen after the tree
     - Two SRAM buffers hung on the trunk. Their long wires slowed the trunk and every register by 1.3 ns, and the macros led by 1.2 and 1.6 ns.
     - SRAM buffers join the ungated tree five levels above the registers while it is built, and are trimmed with stages.
   * - Pads against one moving target
     - 9,555 pads. A pad that overshot raised the target for every level below it.
     - The target is fixed before the pads.
   * - Pads against the fixed target
     - 3,783 pads and SRAM leads of 0 ns. Pads went in front of single registers and of the macros' clock pins, and the hold repair then spent 1,072 cells on the SRAM inputs.
     - Pads only in front of buffers and gates. The SRAM branches are left out.
   * - Leaves left without pads
     - 351 pads, but port registers from -0.32 ns: leaves under one parent differ by up to 0.3 ns.
     - Leaves are padded too.
   * - Leaves padded
     - 825 pads, port registers -0.28 to +0.07 ns. The earliest register sat 290 um from its leaf buffer, in a leaf of the input capture bank stretched along the north pins.
     - A leaf's registers lie within 150 um of half perimeter, and the pads run up to three passes.

Trial A, the tree that went on to routing
-----------------------------------------

The stage at d410415 (the flow of commit 3f71ed9):

.. code-block:: text

   [INFO FLW-0942] Clock tree of 1961 buffers, 275 of them repeaters on long wires, 9 levels above the registers.
   [INFO FLW-0944] Clock buffers by size: 303 sg13g2_buf_8, 453 sg13g2_buf_4, 115 sg13g2_buf_16, 1090 sg13g2_buf_2.
   [INFO FLW-0950] Latest register clock before the pads 3.452 ns at the slow corner.
   [INFO FLW-0949] 1213 delay pads on early branches.
   [INFO FLW-0945] Register clock at the slow corner: mean 3.484 ns, 3.386 to 3.898 ns over 8428 registers.
   [INFO RSZ-0032] Inserted 447 hold buffers.
   worst slack max 0.05
   worst slack min 0.05

The clock report on its database:

.. code-block:: text

   NOTE insertion: slow: 8428 registers, mean 3.371 ns, 3.252 to 3.763 ns
   NOTE insertion: fast: 8428 registers, mean 1.441 ns, 1.389 to 1.665 ns
   PASS port_registers: slow: 569 registers from -0.082 to +0.079 ns of the mean, skew 0.162 ns, limit 0.30 ns
   PASS port_registers: fast: 569 registers from -0.052 to +0.042 ns of the mean, skew 0.093 ns, limit 0.30 ns
   PASS sram_clock: twelve clock pins 0.714 to 0.827 ns ahead of the mean at the slow corner
   PASS gate_leaves: 261 clock leaves reach u_gate and output status or pass registers, at most 5 sinks each (limit 5), 1123 free sinks in all
   clock report: 0 failed

No dummy load was placed: the pads bring every branch within about 0.1 ns of one target, and no skew figure called for one.

96% of the registers arrive between 3.45 and 3.60 ns. The late tail, 89 registers up to 3.90 ns, is the ramp buffer's lane 2 odd bank. Its level-2 buffer gathered leaves of two slice channels, and its middle fell on the channel-3 reference macro, so it was pushed to the macro's edge in channel 3 while its leaves are in channel 2: its wire goes round the macro twice. This is noted for the next trial of the tree and left in this one.

Release 1.0's tree at the same stage, from the rebuild of run 22 and the same clock report:

.. code-block:: text

   NOTE insertion: slow: 8428 registers, mean 3.015 ns, 2.721 to 3.316 ns
   NOTE insertion: fast: 8428 registers, mean 1.400 ns, 1.273 to 1.610 ns
   PASS port_registers: slow: 569 registers from -0.161 to +0.173 ns of the mean, skew 0.334 ns, limit 0.30 ns

The planned tree is 0.36 ns slower to the mean, mostly the trunk's 0.9 ns of repeaters from the pin at the north-west corner and the pads that bring the near branches to the far ones. Its spread is 0.51 ns against 0.60 ns, 0.15 ns without the lane 2 odd bank, and its port registers are within 0.08 ns of the mean against 0.17 ns.

Trial B, the same stage with channel branches kept whole
--------------------------------------------------------

To remove that tail, a copy of the stage clustered a channel's nodes inside the channel while two or more were left, and moved a buffer pushed off a macro to an edge on the open area first. It gave 1,971 buffers in 10 levels, 1,095 pads and 496 hold buffers, and

.. code-block:: text

   [INFO FLW-0950] Latest register clock before the pads 3.972 ns at the slow corner.
   [INFO FLW-0945] Register clock at the slow corner: mean 3.996 ns, 3.886 to 4.118 ns over 8428 registers.

The spread fell to 0.23 ns, but the channels' extra level put every register 0.5 ns later, which the 5% derates charge to every path that parts high in the tree. Trial A went on to routing, and trial B's change was not kept.

