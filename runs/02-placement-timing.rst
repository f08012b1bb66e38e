Placement timing and the RTL pipeline
=====================================

The first placement of the full RTL (K = 40, flow at commit d31f44b, build ``rtlfix-orig``) missed 7.27 ns at the slow corner by 2.36 ns, with 570 rebuffer cells strung on side paths by the repair:

.. code-block:: text

   corner check   WNS (ns)     TNS (ns)
   slow   setup     -2.355    -1826.000

The worst paths were real logic depth, not wires. In each reference slice, the SRAM read register fed the whole magnitude estimate (absolute values, compare, select, 3/8 and add) in one cycle (-2.37 ns). The ramp buffer's word split, a select fanning out to 4 x 32 bits, fed the reference update directly (-2.14 ns). The gain fanned out to eight multipliers across the north band and into their first stage (-1.93 ns). The gate compared with the clean floor and updated it in the same cycle (-1.92 ns), and the sorter's insert value reached all 40 comparators from one register.

The fixes were made in the RTL, at the cost of four cycles of latency (27 to 31 in the workload run):

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Worst slack of the group, before and after (ns)
   * - 42bd4b9
     - Gate operands registered after the slot select, decision in four cycles, C updated in a fifth
     - -2.31 to -0.10
   * - 49e8889
     - Sorter insert value registered once for each group of eight entries, each copy behind its own clock gate so synthesis keeps them
     - -2.03 to -0.15
   * - f8f3672
     - Reference magnitude in two stages, split sample registered at the ramp buffer and the update in two stages (port B writes five cycles after the read), gain registered at each scaler, own push register for the output skid buffer
     - -2.64 to +0.31 (magnitude), -2.39 to -0.23 (update), -2.14 to above +0.4 (gain fan-out), -1.60 to -0.08 (skid buffer)

The group figures come from a timing script on the placed database that reads about 0.3 ns more pessimistic than the flow's own report. The flow changed in the same period (timing-driven global placement, the rebuffer-chain removal and shared tie cells, commit c0986b7), and the final figures are from the flow at commit 504601b:

.. list-table::
   :header-rows: 1

   * - Build
     - RTL
     - Flow
     - WNS / TNS (ns)
     - Cells / flops
     - Rebuffer cells
   * - ``rtlfix-orig``
     - before 42bd4b9
     - d31f44b
     - -2.355 / -1826
     - 57,444 / 7,276
     - 570
   * - ``rtlfix2``
     - f8f3672
     - d31f44b
     - -0.015 / -0.022
     - 59,824 / 8,428
     - 38
   * - ``rtlfix``
     - f8f3672
     - 504601b
     - -0.002 / -0.002
     - 53,042 / 8,428
     - 5

One endpoint still fails, by 2 ps: ``u_input.bin_data`` to ``u_magnitude.partial_q``, logic depth in the magnitude unit, and the next worst path has +0.31 ns. The pipeline added 1,152 flops (16%) and the core grew by about 4%.

Left open: before placement the weakest units have only 0.12 to 0.37 ns of slack (divider, gate, the gain's first stage, magnitude), and the latency budget is spent (the edges run reaches exactly 32 cycles), so none of them can take another stage. ABC maps wide adders nearly as ripple carry here, because its delay estimate uses the typical library's largest wire-load model, which is the next thing to look at if the routed design misses. Hold at the SRAM inputs (-0.73 ns slow, -0.31 ns fast at 410 of 508 pins) is left to the clock tree stage.
