Trial synthesis and sorter depth
================================

Commit 76e72b1, ORFS synthesis (``ABC_AREA = 1``) of the full RTL at two sorter depths, with the top parameters overridden for the run. Cells are counted from ``synth_stat.txt`` without the buffers that ABC inserts (the flow removes them at the floorplan) and without the eight macros.

.. list-table::
   :header-rows: 1

   * - ``SORT_DEPTH``
     - Cells
     - ABC buffers
     - Flops
     - Cell area (um2)
   * - 64
     - 46,904
     - 44,578
     - 7,708
     - 730,878
   * - 40
     - 43,327
     - 40,207
     - 7,276
     - 686,397

The sorter costs about 149 cells an entry, so no depth in the accepted range of 40 to 96 comes near the planned 31,000 placed cells. The plan's estimates were low for the gate (5,800 cells against 1,300), the gain unit (5,400 against 1,300) and the four scalers (15,400 against 9,000), all of them measured on the units alone before buffering. Most of the gap is the carry-save arithmetic that these units need to meet 7.27 ns at the slow corner, where a 30-bit adder takes about 3.3 ns.

We build the block at K = 40, the accepted depth nearest the plan, which takes the floor from the 15.6th percentile of the ramp's sums, and the reset value of ``floor_scale`` is 138. The specification, the model and the cases were moved to it, and the bench passes all eleven runs there.

At K = 40 the starting utilization of 53% gives a core of about (686,397 + 757,788) / 0.53 = 2.72 mm2, or 2,064 x 1,290 um at 1.6:1, close to the plan's 2,080 x 1,300 um.
