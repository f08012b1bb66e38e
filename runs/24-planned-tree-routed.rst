The planned tree routed and signed off, first trial
===================================================

Trial A of run 23 went on from its clock-tree stage through global and detailed routing, the finishing stage and both rounds of the routed repair (``make repair`` in the build of run 23, flow at d410415, the repair script at d9ac5ad, whose only change is a log line counting moved cells). Then the whole sign-off ran on the repaired block (``signoff run signoff/jalousie.toml -j 7 -D flow_build=build/flow/repair``), and the B stepping's ECO and its checks on it (``make check-eco``). This is no release run: the build was not from a fresh clone, and its clock-tree stage had been run by hand in that build.

Routing
-------

Global route ended with no overflow on any layer, the 1,299 shared tie cells' nets included:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          189520         95482           50.38%             0 /  0 /  0
   Metal3          331214        169036           51.04%             0 /  0 /  0
   Metal4          459889         53212           11.57%             0 /  0 /  0
   Metal5          531825         81190           15.27%             0 /  0 /  0
   Total          1512448        398920           26.38%             0 /  0 /  0

Setup on global-route parasitics was -0.46 ns (TNS -29.7 ns, release 1.0's flow: -0.49 ns, -15.5 ns), which extraction does not confirm, and 646 hold endpoints were repaired to +0.017 ns. Detailed routing ended with no violation and no antenna.

The routed tree against its estimate
------------------------------------

On the finishing stage's extraction, before the repair, the clock report gave:

.. code-block:: text

   NOTE insertion: slow: 8428 registers, mean 3.119 ns, 2.922 to 4.396 ns
   FAIL port_registers: slow: 569 registers from -0.137 to +0.398 ns of the mean, skew 0.535 ns, limit 0.30 ns
   FAIL sram_clock: twelve clock pins 0.377 to 0.650 ns ahead of the mean at the slow corner (0.80 +- 0.15)

The register mean came out 0.25 ns below its estimate, and the SRAM clocks did not follow. The flow estimates a clock wire at 2.5 ohm and 0.145 fF per um. Routed, the tree's long nets ran on the upper layers: a 337 um trunk segment extracted at 305 ohm and 33 fF with its load pin, about 0.9 ohm and 0.075 fF per um, a fifth of the estimate's RC. Paths made mostly of wire, the trunk, the repeaters and the upper levels, came out faster, while pads and SRAM trimming stages, which are cell delay, did not. So every branch that had been padded, and the SRAM clocks, which had been trimmed against the estimate, ended late against the rest. The latest registers (the lane 2 odd bank of run 23, now 4.40 ns) sit behind a level-2 buffer that detailed placement had moved 310 um from its pads, out of a halo, so that a ``sg13g2_buf_2`` pad drove the wire round a macro with 0.84 ns of slew.

Fixes taken from this, for the next trial: the clock-tree stage estimates the tree with the extracted clock wire (CLOCK_WIRE_RC, 0.9 ohm and 0.10 fF per um), and pads are placed off the halos like every other tree cell (trial C, run 25).

Routed repair
-------------

.. code-block:: text

   round 1
   [INFO FLW-0878] 0 delay stages added behind the SRAM clock buffers.
   [INFO FLW-0875] 35 drivers made stronger, 4 buffers beside drivers, 3 repeaters at load pins.
   [INFO FLW-0882] 26 gates and registers sized up for the capacitance margin.
   [INFO FLW-0880] 0 gated trees with early port registers, 0 delay stages added.
   [INFO FLW-0884] 5 hold cells moved to the centre of their loads.
   [INFO FLW-0871] 681 nets routed again.
   [INFO FLW-0886] 26 registers and 0 tree cells moved.
   round 2
   [INFO FLW-0875] 2 drivers made stronger, 0 buffers beside drivers, 1 repeaters at load pins.
   [INFO FLW-0871] 24 nets routed again.
   [INFO FLW-0886] 0 registers and 0 tree cells moved.

No tree cell moved and no tree cell was added. 26 registers moved in round 1, all of the ramp buffer's lanes and pipeline stages (``sample_q``, ``stage_data_q``): the first round's hold repair legalized as it inserted and pushed them aside. The second round locks every placed cell while its hold cells go in, and from 0a56ea4 the first round does too. Against the target of none, this trial misses by 26.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_ramp_buffer.g_lane[3].u_sram.u_macro/A_BM[63] 0.4038 ns (at most 0.38), u_ramp_buffer.g_lane[3].u_sram.u_macro/A_BM[62] 0.4037 ns (at most 0.38)
   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   FAIL  record       14 of 16 items passed
           fail cell_area_um2: 9.7318e+05, recorded as 1.0794e+06 (within 2.16e+04)
           fail power_mw: 132.06, recorded as 166.81 (within 3.34)
   SIGNOFF FAIL jalousie (not signed off): 27 passed; failed: electrical, record

The two slew misses are a tie cell's: the ramp buffer's bit-mask pins face down into the slice channel, but lie inside the macro's box, where the tie clustering counted them with the open area above the macro. Their tie stood in the north band among six scaler registers and reached them round the macro. From 04b3f1e a macro pin counts in the region its pin row faces. The ``record`` misses are the release 1.0 figures that runs/signoff.csv still holds, which a release run records again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, run 21
     - This trial
   * - Setup, slow
     - +0.264 ns
     - +0.222 ns
   * - Hold, slow / typical / fast
     - +0.163 / +0.093 / +0.043 ns
     - +0.171 / +0.109 / +0.046 ns
   * - Port-register skew (sign-off, limit 0.5 ns)
     - 0.278 ns
     - 0.410 ns (``u_ramp_buffer.g_lane[1].even_q[2]``, 3.466 ns against a mean of 3.055 ns)
   * - Clock-pin slew, typical
     - 72 ps
     - 103.7 ps
   * - Clock insertion, slow mean
     - 2.70 ns (clock report on the rebuild of run 22)
     - 3.06 ns
   * - Standard-cell area
     - 1,077,783 um2
     - 973,181 um2
   * - Power at the workload
     - 164.5 mW
     - 132.06 mW
   * - Clock-tree power
     - 53.67 mW (run 22)
     - 22.82 mW
   * - IR drop
     - 2.31 mV
     - 1.91 mV
   * - Registers and tree cells moved by the routed repair
     - 266
     - 26 registers, 0 tree cells

Against the plan's 0.30 ns, the project's clock report on the repaired block still fails, on the same figures as before the repair: port registers -0.140 to +0.394 ns, and SRAM leads 0.374 to 0.647 ns (``scripts/clock_report.tcl`` with the repaired block's SPEF).

Power and area by class
-----------------------

.. code-block:: text

   class                           cells         mW   share
   registers                       8,428     53.616   40.6%
   clock gates                        67      0.324    0.2%
   clock-tree buffers              3,203     22.821   17.3%
   clock dummy loads                   0      0.000    0.0%
   hold cells                      1,221      1.285    1.0%
   tie cells                       1,299      0.000    0.0%
   macros                              8     42.128   31.9%
   combinational                  40,844     11.885    9.0%
   total                         153,612    132.058  100.0%
   clock-tree buffers: sg13g2_buf_2 2,324 9.507 mW, sg13g2_buf_8 311 5.106 mW, sg13g2_buf_4 453 4.844 mW, sg13g2_buf_16 115 3.365 mW

``scripts/area_report.py`` on the build, repaired block:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (runs/14)
     - This trial
   * - Clock tree buffers
     - 103,375 um2 (2,279)
     - 28,827 um2 (1,961)
   * - Clock delay pads, SRAM clock buffers and stages
     - 4,400 um2 of clock delay buffers
     - 11,004 um2 (1,213 pads) and 379 um2 (29)
   * - Clock dummy loads
     - 10,329 um2 (710)
     - 0
   * - Tie cells
     - 29,589 um2 (4,077)
     - 9,428 um2 (1,299)
   * - Hold cells
     - 28,034 um2 (1,715)
     - 19,938 um2 (1,221)
   * - Standard cells in all
     - 1,079,445 um2 (run 10)
     - 973,181 um2

B stepping on this base
-----------------------

``make check-eco`` with the repaired block as its base:

.. code-block:: text

   [INFO FLW-0966] 14 flops and 55 gates from the new netlist.
   [INFO FLW-0971] u_gate.g_slot\[0\].result_q\[47\]$_DFF_P_ joins clock leaf clock_1_802_net (2 sinks).
   ...
   [INFO FLW-0971] u_output.status_q\[0\]$_DFF_P_ joins clock leaf clock_1_1373_net (2 sinks).
   [INFO FLW-0974] 83 cells added, 3 removed, 1 resized, 1 moved.
   SCAN SHIFT PASS: 8 chains of 1055 to 1056 flops hold all 8442 flops and shift at least 128 bits each at their traced length, 30 s
   RESET XCHECK PASS: 579 cycles checked from the second reset edge, no control output unknown, 256 beats out as they went in, 20 s

Every new flop joined an existing leaf of its own clock, with room to spare (at most 6 sinks after it), so the spare sinks of DR-16 did their job. 84 cells added or moved against the limit of 150. The B stepping's sign-off, with its frozen check, was not run on this base.
