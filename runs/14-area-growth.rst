Standard-cell area from synthesis to sign-off
=============================================

The synthesized netlist of run 10 holds 745,842 um2 of standard cells once ABC's 40,553 buffers are taken out (the floorplan's own figure, ``FLW-0803``), and the repaired block that was signed off holds 1,079,445 um2. We traced the 333,603 um2 between them to the stage and the kind of cell that brought it. Every figure here was read from run 10's databases (build ``flow-clean``, with the flow to GDS at e936472 and the routed repair at 5fed798) with

.. code-block:: text

   openroad -python -exit scripts/area_report.py build/flow-clean

at commit 9833437. The script reads ``1_synth``, ``2_floorplan``, ``3_3_place_gp``, ``3_4_place_resized``, ``3_5_place_dp``, ``4_1_cts``, ``5_1_grt``, ``5_route`` and ``6_final`` from the build's results and ``6_final`` from its repair results. Area is the footprint of each cell's master, with the eight macros and the fill cells left out. A cell is sorted by its master (ties, antenna diodes, taps), by whether its name was in the synthesized netlist (registers, clock gates, combinational logic), or else by the name that the inserting step gives it (``place``, ``wire`` and ``fanout`` buffers of design repair, ``rebuffer`` of setup repair, ``hold``, ``clkbuf``, ``delaybuf`` and ``clkload`` of the tree builder, and our own ``sram_clock_``, ``clock_gate_buffer_``, ``eco_driver_`` and similar). Every cell counts at the size it had when it first appeared. A flop's change to its scan twin and any later change of size are kept in rows of their own, found by comparing same-named cells between stages. No cell of run 10 fell outside the classes.

Growth by class
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesized (um2)
     - Signed off (um2)
     - Growth (um2)
     - Share
     - Where it grew
   * - Registers, 8,428
     - 412,878
     - 412,878
     - 0
     - 
     - 
   * - Scan replacement of the registers
     - 0
     - 122,334
     - +122,334
     - 36.7%
     - floorplan
   * - Clock tree buffers, 2,279
     - 0
     - 103,375
     - +103,375
     - 31.0%
     - clock tree
   * - Design repair buffers, 3,847
     - 0
     - 30,970
     - +30,970
     - 9.3%
     - global placement 27,211, global route 2,807, clock tree 742, resizer and repair 211
   * - Tie cells, 4,077
     - 15
     - 29,589
     - +29,575
     - 8.9%
     - floorplan +74,637, detailed placement -45,004
   * - Hold cells, 1,715
     - 0
     - 28,034
     - +28,034
     - 8.4%
     - clock tree 13,831, global route 12,031, repair 2,172
   * - Clock dummy loads, 710
     - 0
     - 10,329
     - +10,329
     - 3.1%
     - clock tree
   * - Clock delay buffers, 97
     - 0
     - 4,400
     - +4,400
     - 1.3%
     - clock tree
   * - Port buffers, 291
     - 0
     - 2,112
     - +2,112
     - 0.6%
     - global placement
   * - Antenna diodes, 225
     - 0
     - 1,225
     - +1,225
     - 0.4%
     - global route 610, detailed route 180, repair 435
   * - SRAM clock buffers and stages (43), clock-gate buffers (4), port-register clock stages (2)
     - 0
     - 705
     - +705
     - 0.2%
     - clock tree 469, repair 236
   * - Sizing of registers, logic and inserted cells
     - 0
     - 256
     - +256
     - 0.1%
     - repair 169, global route 47, placement and clock tree 40
   * - Scan port buffers (16), setup repair buffers (5)
     - 0
     - 287
     - +287
     - 0.1%
     - clock tree 263, global route 24
   * - Clock gates (67), combinational logic (36,592)
     - 332,950
     - 332,950
     - 0
     - 
     - 
   * - Tap cells, other
     - 0
     - 0
     - 0
     - 
     - 
   * - Total
     - 745,842
     - 1,079,445
     - +333,603
     - 100%
     - 

By stage, the floorplan adds 196,971 um2 (scan replacement and one tie cell per constant pin), global placement 29,348, placement's resizer 111, and detailed placement takes 44,997 away by merging ties. The clock tree stage adds 133,360 um2, global route 15,519, detailed route 180 and the routed repair 3,112. The finishing stage adds nothing, and no synthesized cell is lost on the way.

.. code-block:: text

   Standard cells 0.7458 mm2 (1_synth, no ABC buffers) to 1.0794 mm2 (repair), +0.3336 mm2
   clock tree buffers: sg13g2_buf_16 2,279 103,375
   clock dummy loads: sg13g2_buf_16 92 4,173, sg13g2_buf_8 103 2,429, sg13g2_inv_1 280 1,524, ...
   tie cells: sg13g2_tiehi 3,728 27,056, sg13g2_tielo 349 2,533
   hold cells: sg13g2_dlygate4sd3_1 1,713 27,973, sg13g2_buf_16 1 45, sg13g2_buf_2 1 9

Growth with a cause in timing or electrical rules
-------------------------------------------------

Most of the other classes follow a rule. The 3,589 buffers that timing-driven global placement keeps (27,211 um2, nearly all ``sg13g2_buf_1``) answer 752 fanout violations against the limit of 8 that the Liberty files and our constraints both set, with 104 slew violations. Hold repair accounts for 1,715 cells, the tree builder's latency balancing for 97 delay buffers, and antenna repair for 225 diodes. Sizing hardly counts. All of it together, at every stage, is 256 um2, so there is no upsizing worth recovering.

.. code-block:: text

   [INFO RSZ-0035] Found 752 fanout violations.
   [INFO RSZ-0038] Inserted 4225 buffers in 832 nets.
   [INFO CTS-0036]  inserted 97 delay buffers
   [INFO RSZ-0032] Inserted 847 hold buffers.

Growth without such a cause
---------------------------

Four classes owe their size to something other than a timing figure or an electrical limit.

The scan replacement (122,334 um2) is the full-scan target. Each ``sg13g2_sdfrbpq_1`` is 63.50 um2 against 48.99 for the plain flop, and every one of the 8,428 registers is replaced. It is required, but it is a cost of test and not of timing.

The tie cells (29,589 um2) carry no signal. The kit's scan flop has an asynchronous reset that no register of the RTL uses, so every one of the 8,428 ``RESET_B`` pins is tied high. The SRAM macros add 1,840 constant pins, and four register inputs and six output ports are constant as well. At the fanout limit of 8 these would need about 1,290 ties (9,400 um2), but ties are shared only within a 20 um bin, so 4,077 remain and about 20,200 um2 of them is set by the bin alone.

.. code-block:: text

   [INFO FLW-0881] 6201 tie cells merged into their neighbours.

The clock dummy loads (710 cells, 10,329 um2) drive nothing. The tree builder adds them by default to even out the load of its leaves, and no timing run of ours has been made without them, so nothing shows that the skew needs them. 92 of them are ``sg13g2_buf_16``.

The size of the clock buffers has no cause either. Their number follows the fanout limit and the 200 um buffer distance (the builder reports 861 leaf buffers among the 2,279), but the builder, run without a buffer list, chose ``sg13g2_buf_16`` alone and used it at every level. The worst clock-pin slew at sign-off is 112 ps against the 150 ps limit at typical. At ``sg13g2_buf_8`` the same 2,279 buffers would take 53,755 um2 instead of 103,375, although we have not tried whether the tree's slew and insertion delay would still hold.

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0052] The following clock buffers will be used for CTS:
                       sg13g2_buf_16

Limits of these figures
-----------------------

No recovery was tried, and no area figure here has been checked against a change to the flow. Where a stage repairs both design rules and setup (global route and the routed repair), the script cannot tell which of the two sized a cell, so sizing is reported by stage only. The pins that the ties drive were counted by a separate query of the repaired database, not by the script. The classes of inserted cells rest on their instance names. A cell with an unknown name goes to ``other`` and is listed by name, which we saw on a copy of the clock-tree database with two added cells, and the script stops with an error when a stage database is missing, which we saw with ``5_1_grt.odb`` taken out of a copy of the build.

The run of record
-----------------

The same script on run 13's build (flow to GDS at 67328b0, repair at a379dea, ``openroad -python -exit scripts/area_report.py <build>/flow``) gives 745,842 um2 synthesized and 1,076,760 um2 after the repair, 330,918 um2 of growth. The script now also classes the repair's renamed driver and repeater buffers (``repair_driver_``, ``repair_repeater_``) as design repair. By stage and class, in um2:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 10
     - Run 13
   * - scan replacement
     - +122,334
     - +122,334
   * - clock tree buffers
     - +103,375
     - +100,200
   * - design repair buffers
     - +30,970
     - +31,554
   * - tie cells
     - +29,575
     - +29,655
   * - hold cells (tree, global route, repair)
     - +28,034 (13,831, 12,031, 2,172)
     - +29,700 (14,223, 11,721, 3,756)
   * - clock dummy loads
     - +10,329
     - +7,885
   * - clock delay buffers
     - +4,400
     - +4,717
   * - SRAM clock buffers and stages, port-register stages
     - +705
     - +715
   * - antenna diodes
     - +1,225
     - +969
   * - sizing, all stages
     - +256
     - +292

Sign-off's corner capacitance in the flow moved little area. The routed repair's share grew from 3,112 to 4,641 um2, most of it hold cells (230 against 133). The classes without a cause in timing or electrical rules are the same as above.
