Release 1.0 rebuilt, and its power by cell class
================================================

Release 1.1 replaces the clock tree, the dummy loads and the tie cells of release 1.0 and has to show what that saved. Sign-off's ``power`` check writes a power table with one row per instance, and ``scripts/power_classes.py`` sorts that table into cell classes by connectivity on the database it was made from: clock-tree buffers are the buffers reached from ``clk`` through buffers and gate outputs, dummy loads are cells on a clock net that drive nothing, and so on. Clock-tree power is the tree buffers and the dummy loads.

Run 21's build is gone with the machine it ran on, so release 1.0 was built again from its commit. A worktree of 31ce55f, with ``build/`` linked to an empty folder, ran ``make repair`` (synthesis to GDS and both rounds of the routed repair, 1 hour 47 minutes on 8 threads, the router at its fixed 8). Then only the ``power`` check of sign-off ran on the repaired block:

.. code-block:: text

   signoff run signoff/jalousie.toml -j 4 --only power -D flow_build=build/flow/repair --out <folder>
   PASS  power        3 of 3 items passed, 104 s
   figures: power_mw=164.47

Run 21 gave 164.5 mW, so the rebuild reproduces it. The other checks of sign-off were not run on this build.

Power by class
--------------

``make power-classes`` on that table and the repaired database:

.. code-block:: text

   class                           cells         mW   share
   registers                       8,428     53.999   32.8%
   clock gates                        67      0.390    0.2%
   clock-tree buffers              2,368     51.448   31.3%
   clock dummy loads                 588      2.221    1.4%
   hold cells                      1,884      2.261    1.4%
   tie cells                       4,088      0.000    0.0%
   macros                              8     42.131   25.6%
   fill, taps, antenna diodes     92,523      0.000    0.0%
   combinational                  40,854     12.017    7.3%
   total                         150,808    164.466  100.0%

   Clock-tree power (tree buffers and dummy loads): 53.668 mW, 32.6% of 164.466 mW
   clock-tree buffers: sg13g2_buf_16 2,321 51.199 mW, sg13g2_buf_2 39 0.156 mW, sg13g2_buf_8 8 0.093 mW

The 2,321 ``sg13g2_buf_16`` draw 51.2 mW, nearly as much as the 8,428 registers. The tree buffers, dummy loads and clock gates together come to 54.058 mW, which is sign-off's own ``clock_power_mw``, and the registers and macros equal its ``sequential_power_mw`` and ``macro_power_mw``. Every release 1.0 tree name (``clkbuf``, ``delaybuf``, ``clkload``, ``clock_gate_buffer_``, ``clock_split_``, ``sram_clock_``) fell into the class its connectivity gave. Six clock cells of the routed repair (``port_clock_trim_`` and ``repair_leaf_buffer_``) count as tree buffers.

The area by class of release 1.0 is in runs/14-area-growth.rst (tree buffers 103,375 um2, dummy loads 10,329 um2, tie cells 29,589 um2, hold cells 28,034 um2).

The script's bad case, ``make check-power-bad``, writes a good table from the repaired database and nine damaged tables and two damaged databases (a truncated line, a figure cut short, a missing column, an empty table, a NaN, an instance that is not in the database or not in the table, a duplicate, a different cell, a logic gate on a clock net and a tree buffer under a hold cell's name). The good table passes and each damaged one fails with its own message.

Release 1.0 stays buildable this way: a clone or worktree of 31ce55f runs ``make signoff SIGNOFF_FLAGS=--release`` as in run 21, or ``make repair`` for the database alone.
