The tree estimated with the extracted clock wire, trial C
=========================================================

Run 24 showed the routed tree's long wires to be about a fifth of the clock-tree stage's estimate in RC. Trial C repeated the clock-tree stage of run 23 (same placement) with the clock wire of the tree's estimates set to 0.9 ohm and 0.10 fF per um (CLOCK_WIRE_RC) and with pads placed off the halos, the flow of 1abd86c, and went on to global route (``make global-route``).

Clock-tree stage
----------------

.. code-block:: text

   [INFO FLW-0942] Clock tree of 1961 buffers, 275 of them repeaters on long wires, 9 levels above the registers.
   [INFO FLW-0944] Clock buffers by size: 624 sg13g2_buf_4, 23 sg13g2_buf_16, 189 sg13g2_buf_8, 1125 sg13g2_buf_2.
   [INFO FLW-0950] Latest register clock before the pads 3.444 ns at the slow corner.
   [INFO FLW-0949] 1086 delay pads on early branches.
   [INFO FLW-0945] Register clock at the slow corner: mean 3.464 ns, 3.383 to 3.775 ns over 8428 registers.
   [INFO RSZ-0032] Inserted 273 hold buffers.
   worst slack max 0.03
   worst slack min 0.05

With the lighter wire, sizing took 23 ``sg13g2_buf_16`` instead of 115, and the hold repair 273 cells instead of 447. The clock report (platform RC, so its mean is higher) gave port registers -0.124 to +0.126 ns and SRAM leads 0.730 to 0.847 ns.

Global route
------------

The first global route had no overflow (26.35% usage, Metal2 50.3%, Metal3 51.0%). Setup on its parasitics was -0.441 ns. Hold began at -0.812 ns on the ramp buffer's lane 2 odd bank, whose level-2 buffer again gathered leaves of two slice channels and was pushed to the far side of a macro, as in runs 23 and 24. The hold repair brought it to -0.034 ns, and the incremental global route after it stopped:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion map of that last pass was not written, so where it lay was not read. The trial stopped there and was not routed further.

Fix
---

c0d74d9 removes the lane 2 odd bank's cause: leaves stay in their region however few, and above the leaves a channel's last nodes are grouped as if they stood at the channel's mouth on the spine, so that no parent gathers two channels across a macro and every such parent goes to the spine. Trial D
-------

Trial D ran the flow of c0d74d9 from placement, with the tie cells of 04b3f1e (1,304 shared ties on the placement), through the clock-tree stage and global route.

.. code-block:: text

   [INFO FLW-0942] Clock tree of 1983 buffers, 288 of them repeaters on long wires, 9 levels above the registers.
   [INFO FLW-0944] Clock buffers by size: 636 sg13g2_buf_4, 29 sg13g2_buf_16, 187 sg13g2_buf_8, 1131 sg13g2_buf_2.
   [INFO FLW-0950] Latest register clock before the pads 3.148 ns at the slow corner.
   [INFO FLW-0949] 1174 delay pads on early branches.
   [WARNING FLW-0923] SRAM clocks up to 0.219 ns off their target.
   [INFO FLW-0945] Register clock at the slow corner: mean 3.147 ns, 3.041 to 3.548 ns over 8428 registers.
   [INFO RSZ-0032] Inserted 378 hold buffers.

Grouping the channels' last branches at their mouths took 0.3 ns off the latest register before the pads, and the lane 2 odd bank came to +0.153 ns from the mean instead of +0.4 ns. The clock report gave port registers -0.085 to +0.106 ns. The SRAM clocks now came out late: five levels up, with the lighter wire, their leads were 0.58 to 0.74 ns with no stage to remove (0.52 to 0.76 ns in the clock report), a miss of the 0.80 plus or minus 0.15 ns. From 2a4700e the SRAM buffers hang six levels up, which is not yet built.

Global route had no overflow (26.29% usage). Setup on its parasitics was -0.41 to -0.50 ns (TNS -24.6 ns), as in the earlier trials and in release 1.0's flow, and 290 hold endpoints needed repair, against 646 in run 24 and 619 in trial C. The repair brought hold to +0.050 ns with 297 cells, and the incremental global route after it finished without congestion. The stage took 14 minutes, against 53 in release 1.0's rebuild (run 22), almost all of it hold repair.

Trial D routed
--------------

Detailed routing (the flow's routing and finishing steps run directly on that global route) ended with no violation. The clock report on its extraction:

.. code-block:: text

   NOTE insertion: slow: 8428 registers, mean 3.271 ns, 3.070 to 5.786 ns
   FAIL port_registers: slow: 569 registers from -0.158 to +0.343 ns of the mean, skew 0.501 ns, limit 0.30 ns
   FAIL sram_clock: twelve clock pins 0.193 to 0.711 ns ahead of the mean at the slow corner

93% of the registers arrive within 3.1 to 3.5 ns, and the routed mean is now 0.12 ns above the estimate, so the extracted clock wire brought the two close. Two faults remain, both of where tree cells end up:

- The lane 2 sample and odd registers arrive up to 5.79 ns. Their level-2 buffer was to stand at the bottom of channel 2, at the edge of the ramp buffer macro's halo, where the read registers fill the rows along the pin row. Detailed placement moved it 306 um up into channel 3, across the reference macro, and the pads in front of it stayed below, so the branch's wire crosses the macro twice with up to 0.96 ns of slew. The same move caused the lane 2 odd tail of runs 23 and 24.
- SRAM clock buffer 3 stands in channel 0 at the macro's pin row, and its parent in the north band 294 um away in a straight line, so it got no repeater. Routed round the macro the wire is about 880 um, with 0.53 ns of slew at the buffer.

The next fixes are to keep tree cells a few rows clear of the halos at the pin rows and to check every tree cell's move in legalization, and to measure a channel sink's wire through the channel's mouth when repeaters are placed. Neither is written yet.
