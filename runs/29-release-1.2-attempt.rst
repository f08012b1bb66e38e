Run 29: first release attempt of 1.2
====================================

One ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of d8ef42b, with ``build/`` linked to an empty folder and the locked limits beside it, started at 17:48. Before its sign-off stage the clone was brought to b708e99 with ``git pull``, which changed only runs/signoff.csv (run 28's record), runs/28-spares.rst and flow/eco_metal.tcl (the buffered taps), none of them an input of the base's stages. It is not a release: the B stepping's ECO stopped, so neither stepping was built, and two of the project's checks failed on the base.

What failed
-----------

The B stepping's ECO, unchanged since release 1.1, stopped while it sized the patch's fan-out::

    Error: eco.tcl, 81 no room to copy the driver of _027846_: _027804_ is full

Where a net that the patch reads has no fan-out left, the patch copies the net's driver, and here the driver's own input was full too. On run 28's base, from the same flow with a 150 um lattice, the same ECO passed with 86 cells added. The spares change the placement and the repair around ``u_gate``, so the nets that the patch reads can come out full. The patch needs a third way, a buffer that takes one of the full net's loads together with the new ones. It was not written in this session, so the B and C steppings of this build failed every layout check for want of a database.

The floorplan check failed on the chains of the placed design (``0 of 8620 scan flops on a chain``, ``8428 scan inputs open``). The spare flops' scan inputs were tied low at placement, so the check no longer saw a design whose chains are all still open; they are left open now (7c6ddc4). The spare report failed on the count by region (``without a spare cluster: channel 1, channel 2``): the 160 um lattice had no row inside those two slice channels. Every slice channel now gets a row of clusters along its middle (3690859).

The routed repair moved two registers by 0.5 um in its first round::

    [WARNING DPL-0005] Overlap check failed (2).
     u_ramp_buffer.g_lane\[3\].sample_q\[19\]$_SDFF_PN0_ (sg13g2_sdfrbpq_2) overlaps u_ramp_buffer.g_lane\[3\].sample_q\[18\]$_SDFF_PN0_ (sg13g2_sdfrbpq_2)
    [INFO FLW-0886] 2 registers and 0 tree cells moved.

Both had been sized up to ``sg13g2_sdfrbpq_2`` for the capacitance margin, and so had a neighbour, so the test that the larger cell fits where it stands passed for each against the other's old size. This misses the plan's target of no register moved. It is not mended yet.

What passed
-----------

The base with 96 spare clusters (66 on the lattice, 30 added at the units, 1,632 cells, 26,302 um2) went from synthesis to the routed repair without a stop, with a tree of 2,119 buffers in 9 levels, and its sign-off with the release bars passed, ``lock`` and ``record`` (run 28's figures) judged::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS jalousie: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 base (run 27)
     - This base (run 29)
   * - Setup, slow (ns)
     - +0.180
     - +0.236
   * - Hold slow / typical / fast (ns)
     - +0.069 / +0.057 / +0.046
     - +0.123 / +0.078 / +0.047
   * - Port skew in sign-off (ns)
     - 0.155
     - 0.177
   * - Clock-pin slew (ps)
     - 102.2
     - 102.5
   * - Power at the workload (mW)
     - 129.18
     - 132.60
   * - Clock-tree power, ``make power-classes`` (mW)
     - 20.51
     - 22.75
   * - Standard-cell area (um2)
     - 958,640
     - 991,702
   * - Static IR drop (mV)
     - 1.14
     - 1.34

The spare report on the final database found every cluster whole, fixed and free, no spare moved since placement, and each control unit's busiest bin with a change of the B stepping's size in reach (``u_gate`` 21 flops, 20 MUX2 and 109 other gates within 200 um, ``u_output`` 20, 20 and 109, ``u_input`` 18, 17 and 83, the ramp buffer's control 15, 14 and 77). The clock report's checks and the scan shift and four-state reset simulations on the final netlist passed.

The kit's extra-rules DRC deck ran once on this base's GDS as in run 16, from a copy of signoff/jalousie.toml with ``extra_rules = true`` in a folder of its own, and found nothing::

    signoff run build/drc-extra/jalousie.toml --only drc -j 3 -D flow_build=build/flow/repair --out build/drc-extra/out-jalousie
    PASS  drc          3 of 3 items passed, 2310 s

Neither stepping has a GDS from this run, so the deck has not run on theirs. The SRAM macros were black boxes, and density was not checked.
