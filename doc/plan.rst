Jalousie design plan
====================

Jalousie is the range-domain interference suppressor of a four-receiver radar. After the range FFT, a chirp from another radar raises the noise floor across a whole ramp. The block takes one range bin of four channels per clock, finds each ramp's noise floor with an order statistic, decides whether the ramp was hit, and scales every bin by a Wiener gain built from a clean per-bin reference. It is one flat block, ``jalousie``, in IHP SG13G2 at 137.5 MHz (7.27 ns), with eight SRAM macros. What is seen at the ports is specified in the interface specification (doc/interface.rst). This document covers how the block is built: units, pipeline, memories, clocks, floorplan and power.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Job
   * - ``u_input``
     - ``jal_input``
     - Input skid buffer, beat classification, bin counter, configuration registers, ramp framing, live-ramp count, ``s_axis_tready``
   * - ``u_magnitude``
     - ``jal_magnitude``
     - Four channel magnitudes and their sum
   * - ``u_sorter``
     - ``jal_sorter``
     - K-entry single-cycle insertion sorter and floor capture
   * - ``u_gate``
     - ``jal_gate``
     - Floor scaling, gate, clean floor, acquisition, per-ramp record queue
   * - ``u_ramp_buffer``
     - ``jal_ramp_buffer``
     - Four single-port macros (``g_lane[c].u_sram``), write pairing, read issue, port arbitration, address counters
   * - ``g_channel[c].u_reference``
     - ``jal_reference``
     - One two-port macro, reference read, update and write back, reference magnitude
   * - ``u_gain``
     - ``jal_gain``
     - S sum, S + N, divider, clamp
   * - ``g_channel[c].u_scaler``
     - ``jal_scaler``
     - Sample delay and the two multipliers of one channel, rounding
   * - ``u_output``
     - ``jal_output``
     - Output pass sequencing, output skid buffer, status, ``advance``
   * - wrappers
     - ``jal_sram_sp``, ``jal_sram_tp``, ``jal_clock_gate``
     - Macro and clock-gate cells (``u_macro``, ``u_cell``)

Shared types, formats and the unit latencies are in ``jal_pkg``. Control registers have a synchronous reset from the one reset register in ``jalousie``, datapath registers have none. Every register bank with an enable sits behind a ``jal_clock_gate`` (``sg13g2_slgcp_1``, test enable from ``scan_en``).

Pipeline
--------

The input side never stalls once a beat is accepted. A beat is registered by ``jal_input``, its sum is formed by ``jal_magnitude`` and inserted into the sorter, and its four channel samples are written to the ramp buffer. When a ramp ends, its floor is captured and the gate takes its decision, which completes the ramp's record.

The output side starts a ramp's output pass when its record is at the head of the record queue and the previous ramp has issued all its reads. It reads the ramp buffer and the reference of each bin together, so the reference update needs no delay. The sample travels north through the scaler's delay while the reference magnitudes go to the gain unit. The whole output pipeline moves on one enable, ``advance``, which ``jal_output`` derives from the room left in its skid buffer, so an output stall holds every stage and every SRAM read in place.

Latency from the transfer of a ramp's last input beat to the transfer of its first output beat:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - input register, magnitude and sorter insert
     - 4
   * - floor capture, gate decision and issue of the pass's first slot
     - 5
   * - ramp buffer and reference read, read register
     - 2
   * - reference magnitude (two stages) and transport north
     - 3
   * - gain (S, S + N, divider, clamp)
     - 11
   * - gain register at each scaler, multiply and round
     - 3
   * - push into the skid buffer and output register
     - 2
   * - total
     - 30 of 32

The first read of a pass waits one cycle when it meets a write, which makes 31, the figure of the back-to-back workload. The pipeline was deepened from 27 cycles when placement showed the magnitude, update, gain fan-out and gate paths too long for one cycle each (runs/02-placement-timing.rst), so the budget has no spare cycle left.

Unit contracts
--------------

Latencies count rising edges from the cycle in which an input is presented to the cycle in which the result is presented. For units on ``advance``, only cycles with ``advance`` high count, and nothing moves while it is low.

``jal_magnitude`` (``clk``, ``in_valid``, ``in_data[127:0]``, ``out_valid``, ``out_sum[17:0]``). ``out_sum`` is the magnitude sum of ``in_data`` after ``MAGNITUDE_LATENCY`` cycles, with ``out_valid`` following ``in_valid``. It never stalls. Its valid bits are reset.

``jal_sorter`` #(``DEPTH``) (``clk``, ``rst_n``, ``insert_valid``, ``insert_first``, ``insert_value[17:0]``, ``capture``, ``floor_valid``, ``floor_entry[17:0]``). An insert with ``insert_first`` high starts a new ramp: the value goes into an array whose entries are all 262,143, whatever the array held. ``capture`` may be high in any cycle after a ramp's last insert, up to and including the cycle of the next ramp's first insert, and captures the largest entry as it stood after the ramp's last insert. ``floor_valid`` and ``floor_entry`` follow ``capture`` by ``FLOOR_LATENCY`` cycles. A ramp may have one insert and two ramps may end on consecutive cycles. Every new value is compared with all ``DEPTH`` entries and inserted in one cycle. The block is built with ``DEPTH`` = 40 (runs/01-trial-synthesis.rst).

``jal_gate`` (``clk``, ``rst_n``, ``ramp_valid``, ``ramp_entry[17:0]``, ``ramp_config`` (``config_t``), ``ramp_beats[8:0]``, ``ramp_length_error``, ``record_valid``, ``record`` (``record_t``), ``record_ready``). A ramp's largest entry, its configuration record, its beat count (received bins, at most 256) and its length error arrive together on ``ramp_valid``, at most one ramp per cycle and at most three ramps not yet taken by ``record_ready``. The gate decides each ramp in order, in four cycles with C moved in a fifth, and presents the completed records in order on a valid/ready queue of three. ``record`` holds the status, F, N, ``ref_shift``, ``gain_min``, the beat count and the write controls for the reference.

``jal_gain`` (``clk``, ``rst_n``, ``advance``, ``in_valid``, ``in_magnitude[4][15:0]``, ``in_noise[21:0]``, ``in_gain_min[15:0]``, ``in_unity``, ``out_valid``, ``out_gain[15:0]``). The gain of the interface specification, from the four channels' reference magnitudes, after ``GAIN_LATENCY`` advancing cycles. ``in_unity`` forces 1.0.

``jal_scaler`` #(``DELAY``) (``clk``, ``advance``, ``in_sample[31:0]``, ``in_gain[15:0]``, ``out_sample[31:0]``). A sample presented in cycle t is multiplied by the gain presented ``DELAY`` advancing cycles later, and the rounded result appears ``SCALE_LATENCY`` (3) advancing cycles after that, the first of them a register for the gain at the scaler. ``DELAY`` is set in ``jalousie`` so that each bin meets its own gain.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4
     - 784.48 x 118.78
     - Ramp buffer, one per channel, two bins per word
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4
     - 702.83 x 136.97
     - Reference, one per channel, rI in bits 15 to 0 and rQ in bits 31 to 16

Each ramp buffer macro holds one channel, two bins per 64-bit word (the even bin in bits 31 to 0). Its 256 words hold two ramps, the ping half (address bit 7 clear) and the pong half. Ramp k uses half k mod 2. All four macros share one address and control and move in step. The pairing into words and the split of read words happen at the macro, so 32 bits per cycle per channel travel each way between a slice and the north band. At full rate a write takes every second cycle and a read the cycles between. When both want the same cycle the write wins, so no write buffer is needed, and a read that waits leaves a bubble in the output pipeline. A short ramp ending on an even bin writes a half-filled word at once.

The reference macros are read on port A and written on port B, each bin a few cycles after it was read. BIST inputs are tied inactive, ``A_DLY`` and ``B_DLY`` are tied to 1 and the bit masks are all ones.

SRAM read data is registered by a flop within about 30 um of its pin, with nothing between. The slow-corner clock-to-output is 5.0 to 5.5 ns (1P) and 5.1 to 5.6 ns (2P), which with 5% derate and 0.22 ns uncertainty leaves about 1 ns for the wire and the flop's setup. The macro inputs need 0.9 to 1.1 ns of hold at the slow corner and about 0.35 ns at the fast one. We clock the macros about 0.8 ns ahead of the register tree's mean, which pays most of that hold and gives the read path the same time back, and repair what remains with delay cells at both corners. The lead is set when the tree is built and set again on the routed block, because routing lengthens the register tree more than the macros' clock taps (runs/07-clean-checkout-repair.rst).

Clocks, reset and test
----------------------

There is one clock, on port ``clk``: ``clk_core`` at 7.27 ns in function mode and ``scan_clk`` at 40 ns in shift mode, where the tester drives it. ``rst_n`` is sampled by one register, and that register's output is the synchronous reset of every control register, so no port depends on ``rst_n`` through logic. Every control output comes from a reset register.

Every flop is a scan flop. The flow replaces the flops with scan flops and stitches them into eight chains of equal length by location, on ``scan_in[7:0]`` and ``scan_out[7:0]``.

Floorplan
---------

The core is a 1.6:1 rectangle at 53% starting utilization (synthesized cell area plus macro area over the core area). The first estimate was about 2,080 x 1,300 um.

The outline was frozen with the RTL and is now set as numbers in the floorplan settings, so that a later synthesis change can move no macro, pin or strap. It comes from the synthesized area at RTL freeze: 745,842 um2 of cells (ABC's buffers left out) and 757,789 um2 of macros make 1,503,631 um2, which at 53% asks for a core of 2,837,040 um2. At 1.6:1 that is 2,130.6 um wide, rounded to the 0.48 um site to 2,130.72 um, and 2,837,040 / 2,130.72 = 1,331.5 um tall, rounded to the 3.78 um row to 1,330.56 um (352 rows). The core is then 2,835,050 um2 and the start is 53.0%. A 10 um pin margin, rounded up to the site and row, makes the die 2,150.88 x 1,353.24 um (2.911 mm2), which is the locked die-area goal. The floorplan step still reports the start that each synthesis gives against these figures, and the floorplan check holds it to 53%.

.. code-block:: text

    north edge: ch0 in/out | ch1 in/out | stream control | ch2 in/out | ch3 in/out
   +---------------------------------------------------------------------------+
   | north band: input stage, magnitude, sorter (centre), gate, gain, scalers, |
   | output stage, under the pins of their channel                             |
   +----------------------------------+-----------+----------------------------+
   | 1P ch0  pins down                |           | 1P ch3  pins down          |
   |   channel ch0: reference ch0     |  spine    |   channel ch3              |
   | 2P ch0  pins up                  |           | 2P ch3  pins up            |
   +----------------------------------+           +----------------------------+
   | 1P ch1  pins down                |           | 1P ch2  pins down          |
   |   channel ch1                    |           |   channel ch2              |
   | 2P ch1  pins up                  |           | 2P ch2  pins up            |
   +---------------------------------------------------------------------------+
    west edge: clk, rst_n, scan_en, scan_in, scan_out

Each channel is a slice: its ramp buffer macro and its reference macro face each other across a channel of about 150 um, which holds that channel's SRAM registers, word pairing, reference update, reference magnitude and hold cells. The halo is about 15 um on the pin edges, so that read registers sit at their pins, and partial blockages hold the channel's density down. Macros stay in R0 or MX, because their supply pins are vertical Metal4 stripes that horizontal Metal5 straps must cross, and sit flush with the outer core edges. The spine between the columns, about 500 um wide, carries the vertical traffic, since no vertical layer passes over a macro. The north band is about 450 um tall. ``jal_gate`` is placed at lower density to leave room for the B stepping.

As built (run 10), the core is 2,130.7 x 1,330.6 um, the north band 509 um tall and the spine 560 um wide, with 150 um slice channels, halos of 10 um across and 15 um along the macros, and the slice channels' density held to 50% by partial blockages.

The north edge holds, from west to east, channel 0, channel 1, the stream control pins, channel 2 and channel 3. Within a channel, input and output bits alternate (``s_axis_tdata[32c]``, ``m_axis_tdata[32c]``, ``s_axis_tdata[32c+1]`` and so on), as the stream fabric dictates. This order is kept in the project's pin-order file.

Power
-----

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 horizontal straps (also over the macros) and TopMetal1 vertical straps, with the block's supply pins on TopMetal1. TopMetal2 belongs to the SoC and stays empty. Static drop is within 3% (36 mV) on each rail, judged with the supply fed only where the SoC's TopMetal2 straps cross the block's pins.
