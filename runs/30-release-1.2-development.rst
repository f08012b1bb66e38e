Run 30: development build of release 1.2
========================================

The first routed build of the landed spare plan (a row of clusters in every slice channel, spare scan inputs open until the chains are stitched), in the working checkout with ``build/`` linked to an empty folder, from 3a1a664 with the fixes of this run added as they were written: the routed repair's fit test (aca522f), the B stepping's fan-out split (439854a), and the C stepping's third layout (9352c0b to 561bcdf). The base was built once from synthesis through the routed repair, the B stepping three times on it, and the C stepping twice on the first B stepping's database, once the way of run 28 and once the third way. The base and B stepping were not signed off in this run, only timed (the release run, run 31, signs them off).

The base
--------

Placement put 104 clusters (1,768 cells, 28,493 um2) on the lattice, four in each slice channel. Global routing ended with no overflow, and the tree has 2,159 buffers in 9 levels. The routed repair sized no register or tree cell into a neighbour, and moved none, in either round::

    [INFO FLW-0888] u_ramp_buffer.g_stage\[2\].stage_data_q\[28\]$_DFF_P_ keeps its size: sg13g2_sdfrbpq_2 does not fit where it stands.
    [INFO FLW-0889] 0 registers or tree cells sized by the setup repair set back, as they did not fit.
    [INFO FLW-0886] 0 registers and 0 tree cells moved.

Sign-off's timing on the repaired base (``--only timing``) passed: setup +0.232 ns at slow (``m_axis_tready`` to the enable of ``u_output.g_entry[0]``'s clock gate), hold +0.110 / +0.073 / +0.047 ns at slow, typical and fast, shift setup +32.96 ns.

The spare report failed once on this base::

    FAIL cluster: spare_034: spare_034_and0 is PLACED, not fixed

The cell stood where it was placed, but it was FIRM up to the clock-tree stage and PLACED from the routing stage on (read from each stage's database), so the repair's legalization could have moved it. The routed repair now makes every spare FIRM again before it legalizes anything (bf24b94). The release run met the same cell and fixed it (``1 spare cells made FIRM again: spare_034_and0``), and its spare report passed.

The B stepping
--------------

The ECO stopped at this point in run 29. Here the patch took the third way for the same net::

    18 endpoints changed, 14 registers added, 1 renamed, 55 gates, 77 nets reused, 1 loads moved to new buffers
    [INFO FLW-0925] _027846_ gives its load _103838_/A (setup slack 3.813 ns) to new:eco_net_55.
    [INFO FLW-0974] 86 cells added, 4 removed, 0 resized, 0 moved.

``_027846_`` had eight loads and its driver's input ``_027804_`` had eight too, so neither a new buffer on the net nor a copy of its driver fitted. A new ``sg13g2_buf_2`` on the net took the load with the most setup slack and the patch's new loads. The 14 new flops joined existing leaves (2 to 6 sinks after), and the timing after the repair equals the base's (slow setup +0.231 ns at the ECO's own scale). A case that the third way cannot serve (more than seven new loads, or no load that may move) now stops with the net, its load count and the full input named.

The C stepping: the path table
------------------------------

The issue with the C stepping in run 28 was setup on ``read_slot_q`` and on the pass gate's enable. Two layouts were built on this run's B stepping database with ``make c-paths`` (flow/path_stages.tcl) reading each with its own SPEF at sign-off's slow scale: the second layout of run 28 (taps through a spare buffer beside each driver, hold MUX2 on every gated bank's enable, built from 3a1a664 in a worktree), and the third layout of this run. Figures at slow, in ns and fF:

.. list-table::
   :header-rows: 1

   * - Stage
     - B stepping
     - Buffered taps (run 28's way)
     - Third layout
   * - ``read_slot_q[1]/Q`` load
     - 18
     - 46 (a spare buffer)
     - 36 (a spare buffer, 97 um stub)
   * - ``read_slot_q[1]/Q`` delay and slew
     - 0.429, 0.117
     - 0.564, 0.305
     - 0.509, 0.201
   * - next stage (``_075767_``, ``sg13g2_nor2b_1``) delay
     - 0.730
     - 0.476 (other edge)
     - 0.774
   * - ``place23022`` (``sg13g2_buf_1``) load
     - 41
     - 63 (the status gate's enable, which it drives, tapped by a spare buffer)
     - 41
   * - pass gate enable ``_076015_`` (``sg13g2_nor2_1``) load
     - 12.5
     - 37.5 (a spare buffer)
     - 12.5 (untouched)
   * - ``_076015_`` delay and slew at GATE
     - 0.196, 0.201
     - 0.511, 0.536
     - 0.196, 0.201
   * - slack through ``read_slot_q[1]``
     - +0.763
     - +0.179
     - +0.635
   * - slack at the pass gate's GATE
     - +0.689
     - +0.179
     - +0.578

The buffered taps cost this path 0.58 ns, and most of it at its two ends. The pass gate's enable is driven by a ``sg13g2_nor2_1``, and the spare buffer's pin with its stub tripled its load, so its output slew went from 0.20 to 0.54 ns, right at the clock gate's setup check. The status gate's enable is the output of ``place23022``, a buffer on the same path, and its tap slowed that stage too. At the start, ``read_slot_q[1]`` itself gained a buffer pin and a stub.

The enables were tapped only because a spare flop has no enable. The third layout therefore puts each new flop of a gated bank on one of that bank's own gated leaves, moving only its clock pin, so that no enable is read at all and no hold MUX2 is needed. What stays is the head multiplexers' read of ``read_slot_q``. Neither bit has a buffered copy in this build (its net has five pins), so the tap goes on the net itself, through the spare buffer nearest any of its pins, 97 um away. That still costs 0.128 ns, from the doubled load on a ``sg13g2_sdfrbpq_1`` output and the slower edge into the next NOR2. This path has 0.76 ns of slack in this build, so it is no longer the block's worst; in run 28 it was.

The C stepping: layouts and masks
---------------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Spares used
     - Nets routed again
     - Result
   * - Buffered taps (run 28's way, 3a1a664)
     - 60
     - 118
     - setup +0.179 ns through the pass gate's enable
   * - Third, first trial (9352c0b to 8166f7c)
     - 41
     - 110
     - sign-off ``slack`` passed; ``frozen`` failed (see below); masks Metal1 to Metal5, Via1 to Via4
   * - Third, second trial (561bcdf), built in run 31 on its own B stepping
     - 43
     - 113
     - see runs/31-release-1.2.rst

The first trial's leaf choice failed sign-off's frozen clock-tree check::

    FAIL  frozen       6 of 7 items passed, 454 s
            fail clock_tree: 7 changes: clock_1_1983 (removed), clock_1_1986 (removed), clock_1_2011 (removed), clock_pad_3337 (removed), clock_pad_3338 (removed) and 2 more

Some root leaves held only spare flops, and once both had moved to gated leaves, the leaf's buffer and its pads drove nothing and dropped out of the tree. A spare flop is now taken only from a leaf that keeps another sink.

Routing the touched nets on Metal2 to Metal4 alone did not keep Metal5 and Via4: the GDS comparison still listed all nine masks (Metal1 8, Metal2 10, Via1 19, Via2 29, Metal3 30, Via3 49, Metal4 50, Via4 66, Metal5 67, in the tool's layer numbering). Of the 110 touched nets, two had a wire on Metal5 in the B stepping, both shared tie nets that spare inputs left, and rerouting them changed Metal5 and Via4. The detailed router must keep the full layer range, as it checks every net's guides against it (DRT-0155), so only the global route of the touched nets is held to Metal4. Spares whose tie or clock nets reach Metal5 now count 100 um further away. In run 31 that left one such tie net among 113 touched nets, so the nine masks stayed.

The B stepping and the area goal
--------------------------------

The B stepping now carries the base's goals, the 1,000,000 um2 area among them. On this base (999,116 um2, of which 28,493 um2 are spares) its 86 cells came to 1,000,614 um2, 614 um2 over; the first release run's sign-off failed ``goals`` on exactly that. Its 14 new flops were 889 um2 of it, and each needed a new reset tie (14 ``sg13g2_tiehi``, 102 um2), while 208 spare flops stood unused. The ECO now builds a new flop from a free spare flop near its place: the spare leaves its scan chain and root leaf, takes the new flop's leaf, data and output, and its name, and keeps its place. Within 80 um of the flops' places 8 of 14 were found (75 cells added, about 1,000,090 um2), within 120 um 12 of 14 (72 added, 999,727 um2 by the project's count of the database), so the reach is 120 um. The B stepping's sign-off checks the longer clock stubs (``clocks`` slew) and the frozen clock tree, whose ``except`` now names the spare flops.
