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

There is one clock, on port ``clk``: ``clk_core`` at 7.27 ns in function mode and ``scan_clk`` at 40 ns in shift mode, where the tester drives it. ``rst_n`` is sampled by one register, and that register's output is the synchronous reset of every control register, so no port depends on ``rst_n`` through logic. Every control output comes from a reset register. Those registers clear one edge after the reset register has sampled ``rst_n`` low, so ``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` are also ANDed with the reset register's output, and ``m_axis_tuser`` is 0 whenever ``m_axis_tlast`` is. The handshake outputs are then 0 from the edge after the one that first samples ``rst_n`` low.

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

Clock tree
----------

The tree is planned from its sinks and built by the project's own clock-tree stage (flow/clock_tree.tcl and the files it sources), not by the flow's tree builder, which takes no plan. The stage builds the topology, sizes the buffers, pads early branches, hangs the SRAM clocks, and repairs setup and hold on the result. Every figure below is for the slow corner (1.08 V, 125 C) with the flow's placement estimate of the wires, unless it says typical, and the cell figures come from the kit's Liberty tables at an input slew of 0.1 ns.

Sinks
~~~~~

The clock port drives 8,428 registers (all ``sg13g2_sdfrbpq_1``, 2.9 fF at ``CLK``), 67 clock gates (``sg13g2_slgcp_1``, 4.6 fF) and twelve SRAM clock pins. Only 195 registers are ungated. The gates' banks range from 8 to 853 registers:

.. list-table::
   :header-rows: 1

   * - Bank size
     - Gates
     - Examples
     - Leaves
     - Buffer levels below the gate
   * - 512 or more
     - 6
     - ``u_gain`` stage (853), ``u_sorter`` array (720), the four scaler stages (592)
     - 74 to 107
     - 3 and the gate's own buffer
   * - 65 to 511
     - 23
     - reference stages (252), ``u_gate`` product (152), input capture (130 each), output entries (128 each)
     - 9 to 31
     - 2 and the gate's own buffer
   * - 9 to 64
     - 33
     - SRAM read registers (64 and 32), sorter groups (19), ``u_gate`` candidate (51, at five a leaf)
     - 2 to 11
     - 1 and the gate's own buffer, 2 where the leaves are more than eight
   * - 8
     - 5
     - ramp buffer addresses, ``u_output`` slot
     - 1
     - 1, the leaf beside the gate

Leaves
~~~~~~

A leaf drives up to eight registers, the kit's fanout limit. Eight clock pins are 23.5 fF at typical, and eight neighbouring flops add 60 to 120 um of wire, about 9 to 17 fF, so a leaf carries 33 to 41 fF. ``sg13g2_buf_1`` would give 139 ps of slew at 32 fF at typical, too close to the 150 ps limit on a clock pin, while ``sg13g2_buf_2`` gives 77 to 92 ps (117 to 140 ps at slow). ``sg13g2_buf_2`` is therefore the smallest leaf buffer. The SRAM read registers sit along the macros' pin rows, so eight of them span 80 to 240 um of row and carry 38 to 60 fF. That is 165 ps and more at slow on ``sg13g2_buf_2``, so these leaves take ``sg13g2_buf_4`` (100 ps at slow, 66 ps at typical at 48 fF).

Leaves are clustered by location within their own gate's bank, and a leaf's registers lie within 150 um of half perimeter, so that a sparse bank such as the input capture under the north pins gets more, shorter leaves. A bank of n registers gets the fewest leaves its size allows, n/8 rounded up, and is cut along its wider side with the registers shared between the two parts in proportion to the leaves each part gets, and so on down to single leaves. A 592-register bank thus has 74 leaves, not the 128 that halving into equal parts would give. A register with a macro straight above it and another straight below lies in that slice channel, and its leaf is formed only from registers of the same channel, so no leaf wire crosses a macro. Leaves under the gates whose banks the B stepping extends (every ``u_gate`` bank, the ``u_output`` status and pass registers) and the ungated leaves, which take its ungated flops near ``u_gate``, hold at most five registers. That leaves three spare sinks on each for the B stepping's 14 new flops, which join existing leaves of their own clock: three on the ``u_gate`` result banks, three on the candidate bank, six ungated (``hold_ramps_q`` and ``ramp_hold_q``, which the patch keeps in ``u_gate``), and one each on the output stage's status and pass banks. No ``u_input`` bank grows, because the new field is read from the configuration beat that ``u_gate`` already receives. These 1,122 registers need about 230 leaves, the other 7,306 about 915.

Levels, buffers and wires
~~~~~~~~~~~~~~~~~~~~~~~~~

Above the leaves each buffer drives up to eight buffers, clustered the same way. Inside a slice channel, buffers are clustered there while the channel still has eight of them. Fewer join the open area of the north band and the spine as if they stood at the channel's mouth, so they are grouped with their neighbours on the spine and never with another channel's across a macro, and the channels' branches leave through their open ends into the spine. A buffer is placed at the middle of its loads' bounding box, which keeps its longest wire shortest, and moved off any macro to the nearest free edge. From there it takes the nearest bin of its own region (24 sites by three rows) that has 20 um2 free. Legalization otherwise moves a buffer whose spot is already full, and in run 25 it moved a buffer placed among the read registers at a halo edge 306 um across a macro. Moves of tree cells over 25 um are reported at the tree stage.

The tree is estimated with the clock wire that extraction gave in the first routed trial, 0.9 ohm and 0.10 fF per um, against the flow's 2.5 ohm and 0.16 fF of the lower layers (flow/cts.tcl). A sink further than 350 um along its wire's path gets repeaters, one every 350 um, so that each segment carries about 35 fF of wire and one buffer input, which ``sg13g2_buf_8`` drives with about 60 ps of slew at slow (the trunk at run 24's sign-off). The path runs in the open area and turns at the lower end's x and the higher end's y, so it follows the spine and the north band. A point in a slice channel is reached through the channel's mouth at its own height. In a straight line an SRAM clock buffer in channel 0 was 294 um from its parent in the north band, but its wire went about 880 um round the macro and had no repeater (run 25). The trunk from the clock pin, at the north end of the west edge, to the top of the tree near the core's centre is about 1,740 um (1,075 um across and 665 um down), or four repeaters behind the buffer at the pin, each segment just under 350 um.

Routed, the tree's long nets run on the upper layers at about 0.9 ohm and 0.075 to 0.10 fF per um, a fifth of that RC (runs/24-planned-tree-routed.rst). Estimated with the flow's wire, the padded branches and the SRAM clocks came out late against the rest once routed, so the stage estimates the tree with 0.9 ohm and 0.10 fF per um. The 350 um reach is kept, and is conservative for that wire.

Each buffer then takes the smallest size of the kit's buffers that keeps the slew at its loads within a limit. The stage queries the kit's buffers from ``sg13g2_buf_2`` up, by input capacitance:

.. list-table::
   :header-rows: 1

   * - Cell
     - Input (fF)
     - Delay and slew at slow, 32 fF (ps)
     - at 100 fF
     - at 200 fF
   * - ``sg13g2_buf_2``
     - 2.5
     - 204 / 117
     - 356 / 327
     - 573 / 638
   * - ``sg13g2_buf_4``
     - 3.5
     - 196 / 77
     - 282 / 175
     - 391 / 330
   * - ``sg13g2_buf_8``
     - 8.0
     - 148 / 48
     - 190 / 98
     - 250 / 172
   * - ``sg13g2_buf_16``
     - 15.9
     - 138 / 37
     - 159 / 62
     - 190 / 98

The leaf limit is 0.15 ns at slow, which is about 0.10 ns at typical and leaves room for detours of the routed wires. Above the leaves the limit is 0.10 ns, where a sharper edge shortens every path through the buffer. Where no size meets a limit, the buffer takes the largest. The top net, whose children lie 600 to 1,100 um away behind their first repeaters, carries about 280 fF and reaches only about 0.13 ns on ``sg13g2_buf_16``. A level of eight ``sg13g2_buf_4`` inputs and 300 um of wire (about 80 fF) takes ``sg13g2_buf_8`` or ``sg13g2_buf_16``, 0.17 to 0.2 ns a stage. A gate is as weak as ``sg13g2_buf_1`` (216 ps of slew into 32 fF), so it drives only the one buffer beside it. Into a ``sg13g2_buf_16`` (16 fF) that is 217 ps with 122 ps of slew at slow, about 80 ps at typical, which the limit on a clock pin allows but the 0.10 ns limit above the leaves does not. No buffer input is larger than 16 fF, so a gate's own net stays within about 0.125 ns at slow, and its buffer is sized for its loads like any other.

Gated branches
~~~~~~~~~~~~~~

A gate's branch is built first, from its registers up to the buffer beside the gate, with its repeaters. The gate then hangs as many levels higher in the ungated tree as its branch is deep, counting the gate. An ungated register is at height 0, a gate over a bank of 8 at height 2, and the ``u_gain`` gate at height 5 or more, depending on how far its bank spreads. The input capture banks (130 registers each) are at height 4, so they are driven from the same level as the leaves' grandparents of the ungated ``s_axis_tready`` register and leave the tree at the same stage count (this is the case of DR-15).

Equal stage counts still leave branches apart, because wires, repeaters and stage loads differ. From the port down, the children of each tree net are compared by the latest register below them against the latest register of the whole tree before padding, and a child that ends 0.06 ns or more early gets the nearest whole number of delay pads in front of it. A pad is a ``sg13g2_buf_1`` driving one input beside it, about 0.12 ns, which is what a ``sg13g2_buf_2`` gives there, at four fifths of the area. Only the pad in front of a buffer larger than the leaf size is a ``sg13g2_buf_2``, because the smallest buffer would slow that buffer's input (pad output slews rose from 74 to 126 ps with every pad of the smallest size, runs/32-reset-repair-base.rst). Leaves get no pads, because the few tens of ps between the leaves of one parent would cost a pad on most of the 1,145 leaves, and the SRAM clocks, which run ahead on purpose, are left out. Each level is measured again before the next, because pads above shift every branch below alike. Comparing with the whole tree rather than with the siblings keeps the misses of successive levels from adding up: had a branch been allowed to stay 0.059 ns behind its siblings at each of six levels, it would end 0.35 ns early. Every register then ends within about half a pad, plus the spread between the leaves of its parent, of the latest. The pads pull the mean towards the late end, so a port bank left half a pad early sits about 0.1 ns below the mean, against the 0.30 ns limit.

Expected figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Derivation
   * - Insertion delay
     - 3.0 to 3.5 ns
     - 2.1 to 2.5 ns
     - trunk 1.0 ns, nine stages of 0.2 ns to a leaf, the leaf 0.2 to 0.25 ns, pads. Cells at typical take 0.69 to 0.73 of their slow delay, and wires no less
   * - Spread of register arrivals
     - about 0.3 ns
     - about 0.2 ns
     - one pad's delay between siblings, plus the spread within a leaf and the last level's wires
   * - Port registers from the mean
     - within 0.15 ns
     - within 0.1 ns
     - half a pad and a leaf's spread below the late end, where the mean sits, against 0.30 ns
   * - Clock-pin slew
     - 0.15 ns
     - 0.10 ns
     - the leaf limit, against 150 ps at typical
   * - Tree buffers
     - about 1,700, and about 400 pads
     -
     - 1,145 leaves, 1,420 buffers in all with the upper levels, 270 repeaters
   * - Tree area
     - about 35,000 um2
     -
     - against 103,000 um2 of ``sg13g2_buf_16`` in release 1.0
   * - Tree power at the workload
     - 23 to 29 mW
     -
     - 63 to 80 pF of pins and wire at 0.198 mW per pF (1.2 V, 137.5 MHz), 12 to 16 mW, and the buffers' own internal power, 11 to 13 mW (0.16 pJ a cycle for ``sg13g2_buf_16``, 0.02 pJ for ``sg13g2_buf_2``). Nearly every bank is enabled at the sustained workload, so gating saves little

SRAM clocks
~~~~~~~~~~~

The twelve SRAM clock pins are taken off the clock net before the tree is built. Each macro then gets a ``sg13g2_buf_8`` beside its clock pins, which joins the ungated tree six levels above the registers, as a gate of a deep branch would. That puts it about one stage more than 0.80 ns ahead of the register mean, and ``sg13g2_buf_2`` stages of about 0.1 ns in front of it trim it to within 0.08 ns of the lead. An earlier form of the stage chose a tap after the tree was built, and a tap on the trunk slowed every register by 1.3 ns (runs/23-planned-clock-tree.rst).

Sign-off derates every cell and wire 5% early and 5% late. At an SRAM input the hold check takes the register's clock early and the macro's late, so the lead shrinks by 5% of both branches below the net where they part. The SRAM taps part from the registers' branches at about 1.0 ns below the trunk, leaving about 2.3 ns of register branch and 1.5 ns of SRAM branch, so the lead acts as 0.80 - 0.05 x 3.8 = 0.61 ns at slow. At fast the cells take 0.48 to 0.53 of their slow delay, so the lead is about 0.41 ns and acts as about 0.31 ns. The macro inputs need 0.85 to 1.06 ns of hold at slow and 0.38 to 0.41 ns at fast, so 0.25 to 0.45 ns at slow and about 0.1 ns at fast remain for the hold repair. At one or two delay cells on each of the 508 SRAM inputs that is up to about 16,600 um2, which the area budget below counts.

Dummy loads and ties
~~~~~~~~~~~~~~~~~~~~

No dummy load is placed. The pads do the balancing that dummy loads would do, at a known delay each, and one would go in only where a skew figure at the clock-tree stage showed a branch that no pad can mend.

Every flop without a reset ties its ``RESET_B`` high, and other constants need ties too: 10,286 tie inputs in all (8,952 high, 1,334 low). Once placed, the inputs of each constant are clustered by location, never across a macro, in groups of up to eight, and each group gets one tie cell at its middle (flow/ties.tcl). That is about 1,300 tie cells, against 4,077 in release 1.0, which shared a cell only within a 20 um bin.

Area and power budget
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (run 21)
     - Release 1.1, planned
     - Release 1.1, run 27
   * - Tree buffers, dummy loads and clock delay buffers
     - 118,100 um2
     - about 35,000 um2
     - 35,203 um2
   * - Tie cells
     - 29,600 um2
     - about 9,500 um2
     - 9,391 um2
   * - Hold cells, SRAM inputs included
     - 28,000 um2
     - about 28,000 um2
     - 10,745 um2
   * - Standard-cell area
     - 1,077,783 um2
     - about 974,000 um2, against 1,000,000 um2
     - 958,640 um2
   * - Clock-tree power
     - 53.5 mW
     - about 25 mW, against 30 mW
     - 20.5 mW
   * - Block power at the workload
     - 164.5 mW
     - about 136 to 140 mW, against 145 mW
     - 129.2 mW

Spare cells
-----------

From release 1.2 the base carries spare cells, so that a change after masks are made can be done in metal and via layers alone. Spares are inserted by flow/spares.tcl right after global placement, before the gate's room is spread and long before the clock tree, so that the placer spreads the design around them and the tree and the scan chains take the spare flops like any other.

A cluster is sized for the kind of change we have already made once. The B stepping added 14 flops, one hold multiplexer for each flop that could not join a gated leaf, and about 70 other gates. Each cluster holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Cell
     - Area (um2)
   * - 2 scan flops with reset
     - ``sg13g2_sdfrbpq_1``
     - 127.0
   * - 2 MUX2, one per flop
     - ``sg13g2_mux2_1``
     - 36.3
   * - 2 NAND2, 2 NOR2, 2 inverters
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 39.9
   * - AND2, OR2, XOR2, AO21
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21o_1``
     - 45.4
   * - buffer of medium drive
     - ``sg13g2_buf_4``
     - 14.5
   * - 2 antenna diodes, unconnected
     - ``sg13g2_antennanp``
     - 10.9

That is 17 cells and 274 um2. Its 28 tied-low inputs and two tied-high resets take four tie cells of its own at the fanout of eight and share a fifth, so a cluster costs about 305 um2. It is placed on legal sites in three rows about 31 um wide.

A change of the B stepping's size (14 flops, 14 multiplexers, about 70 other gates) needs seven clusters (14 flops, 14 MUX2, 77 other gates), and the plan asks that it finds them within about 200 um of the cells that it changes. A 200 um circle covers 125,700 um2, so a lattice of 180 um gives 3.9 clusters on average and as few as two at a bad spot. The lattice only makes sure that every region has spares, and the control units get the rest: we lay a 180 um lattice over the north band and the spine, with the north row 90 um under the pins, and a row of clusters 180 um apart along the middle of each slice channel and then add clusters at each control unit (``u_gate``, ``u_output``, ``u_input``, and the ramp buffer's control, which is its registers without the data banks along the pin rows). Its registers, which keep their names through the flow, are counted in 100 um bins, and every bin with at least 5% of them, or the densest bin where none has, gets new clusters as near its centre as there is room until seven lie within 180 um, 20 um inside the 200 um that the spare report judges, because a cluster's cells lie up to 15 um from its centre. This runs once ahead of the spread of the gate's room and once after it, where the spread has moved registers away from their spares. A lattice point or added cluster keeps a row clear of every macro halo and hard blockage and at least 40 um from the next cluster.

A first trial with a 150 um lattice (110 clusters) put the block about 1,000 um2 from its 1,000,000 um2 goal before the B stepping, because the spare flops also add about 150 tree buffers (5,600 um2), so the lattice was opened to 160 um (runs/28-spares.rst). The reset repair's first build then had 105 clusters, 75 of them on the lattice, and missed the goal by 4,036 um2, so the lattice is now 180 um: 98 clusters, 64 on the lattice, because the unit rule still adds clusters where the units need them (runs/32-reset-repair-base.rst, runs/33-release-1.3.rst).

Spare gate inputs are tied low and spare resets high, through the shared tie cells of flow/ties.tcl, and every output is left open. The two spare flops of each cluster take the root clock, so they become sinks of ungated leaves (190 sinks, about 24 leaves' worth, shared with the ungated registers nearby), and they are stitched into the eight scan chains by location like every other scan flop. The B stepping's cell ECO builds a new flop from a free spare flop within 120 um of its place where one stands (12 of its 14 in release 1.2): the spare leaves its chain and root leaf, joins the new flop's leaf and takes its name, and is then linked into a chain ahead of its nearest flop like any new flop. A spare is taken only from a root leaf that keeps another sink. This saves the flop and its reset tie and keeps the B stepping within the area goal, at the cost of spares that the C stepping would otherwise find near ``u_gate``. A metal-only change keeps a used flop in its chain and rewires its data input and its output. Because a spare flop has no enable, a register of a gated bank is extended by moving the spare flop's clock pin from its root leaf to one of the bank's own gated leaves that has room (fewer than eight sinks) within 80 um, one flop to a leaf so that its buffer stays within the clock-pin slew limit, as the B stepping's new flops join existing leaves. Only where no leaf of the bank qualifies does the flop stay on its root leaf behind a spare MUX2 that holds its value unless the bank's capture enable, the clock gate's GATE input, is high. The leaves of ``u_gate`` and of the output stage's status and pass banks are built with five sinks for this reason (Clock tree, Leaves).

Spares are FIRM from the moment they are placed, so that no legalization moves them, and spare gates are dont_touch, so that no repair sizes, buffers or removes them. The C stepping's script lifts the flag around each connection it makes and sets it again. The flops stay free of dont_touch, because odb refuses every connection to a dont_touch cell and the scan and tree stages connect them. The routed repair skips every spare by name. The project's spare report (scripts/spare_report.py) lists the spares by region and, for each control unit, those within 200 um against the change above, on the placed database and on the final one, where it also checks that no spare has moved or changed size.

The C stepping
--------------

The C stepping reports the hold counter at the ports (doc/interface.rst, Reference hold). It is built from spares on the B stepping's final database, in metal and via layers alone, and is signed off as ``jalousie-c``.

Its logic follows the hold counter's D inputs. ``hold_count_q`` counts the ramps still to hold, ``hold_ramps_q`` holds the configured H and ``ramp_hold_q`` the H taken for the current ramp (the B stepping's registers). The value is H after the ramp's decision, kept only when ``acquired`` is set after the decision and no ``relearn`` is pending, so it is formed from the D pins of ``hold_count_q``, ``acquired_q`` and ``relearn_carry_q``, which hold exactly those values in the decision cycle. The script finds these pins, and every other net it joins, by the names of the registers and clock gates of the routed database.

.. list-table::
   :header-rows: 1

   * - Part
     - Spares
     - Joins
   * - Field (3 bits)
     - an inverter and 4 AND2
     - D pins of ``hold_count_q``, ``acquired_q``, ``relearn_carry_q``
   * - Three result slots (9 bits)
     - 9 flops
     - a gated leaf of each slot's bank
   * - Head slot (3 bits)
     - 6 MUX2
     - ``read_slot_q``
   * - Pass record and status (6 bits)
     - 6 flops
     - gated leaves of the pass and status banks
   * - Port bits ``m_axis_tuser[6:4]``
     - 3 AND2, 3 buffers
     - the ``m_axis_tlast`` net, and the ports, which lose their ties
   * - Taps of existing nets
     - a buffer each
     - the three D pins, ``read_slot_q``, ``m_axis_tlast``

That is 15 flops and about 26 gates and buffers. Where a cluster's one AND2 is taken, a NAND2 and an inverter of the same cluster stand in. Each cell is taken from the free spare of its kind nearest to the pins it joins, u_gate's from the clusters around the gate and the port bits' from the north row under the pins.

The netlist change is made on the database, and the router then reroutes only what changed. The new nets are routed from scratch, and the nets that gain or lose a pin (the tie nets that spare inputs leave, the enables and D nets that gain loads, and the three ports) have their wires destroyed and are routed again by incremental global routing and detailed routing. The grid, the special nets and every cell stay as they are, which sign-off's frozen check (``base_layers``) proves, and the project's GDS comparison (scripts/gds_layers.py) lists the metal and via layers that changed. Where a new net breaks the antenna rule, one of the free diodes of the nearest cluster is wired to it and the net is routed again, since a new diode cell is not allowed.

Every existing net that the change reads (the three D pins, ``read_slot_q`` and ``m_axis_tlast``) gets one spare buffer, which takes all the new loads, so that the path the net already serves sees one small pin more. In run 28 the first layout hung the multiplexers straight on ``read_slot_q`` and on the pass gate's enable (for the hold multiplexers of the pass bits) and lost 1.29 ns on the block's worst path, which runs from ``read_slot_q[1]`` to that enable. With a buffer beside each driver it still missed by 0.235 ns, because both tapped nets lie on that one path and the nearest free buffers stood up to 100 um away.

The third layout changes two things, both from the stages of that path (runs/30-release-1.2-development.rst). First, the new flops of a gated bank no longer need the bank's enable. A spare flop's clock pin moves from its root leaf to a leaf of the bank's own gate with room, within 80 um, one flop to a leaf, so the pass, status and slot enables gain no load at all, and the hold multiplexers go. Second, a read net is tapped on whichever copy of it has the most setup slack, where repair or synthesis has split its loads behind buffers, and the spare buffer nearest any pin of that copy takes the new loads. ``read_slot_q`` has no such copy in the 1.2 base, so its tap still costs that path about 0.13 ns (a buffer 97 um away), which the path's 0.76 ns of slack covers. The touched nets are globally routed on Metal2 to Metal4 only, which is the north pins' own layer, and spares whose tie or clock nets have a wire on Metal5 count 100 um further away, so that Metal5 and Via4 can keep their masks. In release 1.2 one shared tie net with a Metal5 wire was still among the 113 touched nets, so all nine masks changed. A spare flop is taken only from a root leaf that keeps another sink, because an emptied leaf's buffers drop out of the frozen tree. The figures of the three layouts are in runs/30-release-1.2-development.rst and runs/31-release-1.2.rst.

The slot and head multiplexers sit between registers on different leaves, so a hold miss there would be mended with a spare buffer or inverter pair on that path, never with a new delay cell. Run 28 found none.

Power
-----

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 horizontal straps (also over the macros) and TopMetal1 vertical straps, with the block's supply pins on TopMetal1. TopMetal2 belongs to the SoC and stays empty. Static drop is within 3% (36 mV) on each rail, judged with the supply fed only where the SoC's TopMetal2 straps cross the block's pins.
