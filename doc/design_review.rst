Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and whose job was to break it with concrete cases. A second pass over the plan and the requirements followed later. Each finding below was worked through against the plan, and the specification now carries the fix. The last column names the bench run (``+test=NAME``), model test or flow run that covers it. Bench runs read their expected data from the reference model (model/), so a run's name covers both.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The block alone is reset at beat 4 of a ramp while the fabric keeps sending. The 248 beats that follow form a short ramp, processed with a C and a reference that were never loaded.
     - serious
     - Reset clears ``acquired``. Until an acquiring ramp has passed, every ramp leaves at gain 1.0, reports interfered 0 and writes neither C nor the reference.
     - ``+test=reset``, gate-level runs from random starts (sign-off ``gatesim``)
   * - DR-2
     - ``m_axis_tready`` is low for 830 cycles while ramps keep arriving. Ramp 3 overwrites bins of ramp 1 that were not yet sent, and a two-deep status queue loses a ramp.
     - serious
     - The writer follows the reader word by word, and a beat that would catch up waits in the input's two-beat buffer. The record queue holds three ramps, and a beat that would start a fourth waits there too. ``s_axis_tready`` falls once the buffer is full.
     - ``+test=stalls``
   * - DR-3
     - A configuration beat between ramps 2 and 3 changes ``floor_scale`` and ``gain_min`` while ramp 1 leaves and ramp 2 is gated, so two ramps use the new values.
     - serious
     - The configuration is copied into a per-ramp record at the ramp's first beat, and later stages read only the record.
     - ``+test=config``
   * - DR-4
     - The first ramp after reset has K or more zero bins, so C is loaded as 0 and every later ramp is interfered for good.
     - serious
     - C never falls below ``clean_floor_min``, and ``reacquire_count`` interfered ramps in a row start a new acquisition.
     - ``+test=startup``, model test of the gate table
   * - DR-5
     - B stepping with ``hold_ramps`` 2: gating only the write enables at the macro pins leaves the status reporting "reference frozen" 0 for ramps whose reference was held.
     - serious
     - The frozen flag is computed per ramp in ``jal_gate`` and drives both the write enables and the status. The ECO changes that flag.
     - B stepping ``+test=hold_workload``, ``+test=hold_config``, model tests
   * - DR-6
     - B stepping: a configuration beat sets ``hold_ramps`` to 0 before ramp k's gate decision, and the live register loads the counter with 0.
     - serious
     - ``hold_ramps`` rides the per-ramp record, and the counter loads the failing ramp's own value.
     - B stepping ``+test=hold_config``, model test
   * - DR-7
     - B stepping: ``relearn`` during a hold reloads C, but the held write enables block the reference load.
     - serious
     - An acquiring ramp clears the hold counter and is never frozen.
     - B stepping ``+test=hold_relearn``, model test
   * - DR-8
     - ECO room reserved near the 2P macros, while the write enable is formed in ``jal_gate`` in the north band, up to 1,300 um away.
     - serious
     - All ECO logic sits in ``jal_gate``, which is placed at lower density with spare clock-leaf fanout.
     - ECO run (runs/15-eco.rst): 76 cells added and none moved, every new flop on an existing clock leaf; ``check_floorplan.py`` reports the room over ``jal_gate``, the clock report its free leaf sinks
   * - DR-9
     - With ``ref_shift`` 3 and a steady target at +10 with noise of plus or minus 4, a truncated update settles near 6.5, and at -10 near -13.5.
     - serious
     - The step is rounded before the shift, and C keeps 4 fraction bits.
     - ``+test=quadrants``, model settling test
   * - DR-10
     - A configuration beat at bin 100 ends a ramp early. Padding its missing bins through the sorter delays its first output beat by 179 cycles.
     - serious
     - Missing bins are neither inserted nor written. They leave as zeros, and the ramp leaves at gain 1.0.
     - ``+test=lengths``
   * - DR-11
     - With a 40 um macro halo, a 130 um channel keeps 50 um of rows for about 35,000 um2 of cells, and no read register sits within 30 um of its pin.
     - serious
     - The channel is about 150 um, the pin-edge halo about 15 um, and partial blockages hold the channel's density down.
     - ``check_floorplan.py`` on every placement (channels at 38.7 to 41.5% density, all 384 read registers within 27.9 um of their pins)
   * - DR-12
     - "``s_axis_tready`` is low while reset is asserted" is false for a registered reset: a beat can be accepted at the edge that first samples ``rst_n`` low.
     - serious
     - The interface specification states the port behaviour in clock edges from E0 and E1. A beat may be transferred at E0 alone: the handshake outputs are ANDed with the reset register's output, so they are 0 from E0+1, although the registers behind them clear only at E0+1.
     - ``+test=reset`` (base), ``+test=hold_reset`` (B and C steppings), which check the ports from E0+1
   * - DR-13
     - The SRAM inputs need 0.9 to 1.1 ns of hold at the slow corner, so about 500 pins fail there if hold is repaired only at the fast corner.
     - serious
     - The macros are clocked about 0.8 ns ahead of the register tree's mean, and hold is repaired at both corners.
     - Hold slack on every SRAM input pin at both corners, in the flow's stage reports (runs/03-clock-tree.rst: all 508 met after the tree) and in sign-off

Second pass
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - C is clamped only when an acquiring ramp loads it. Sixty muted ramps (F = 0) decay C from 400 to 0.13, and the next normal ramp (F = 400) is judged interfered for good when ``reacquire_count`` is 0.
     - serious
     - ``clean_floor_min`` is applied after every update of C.
     - ``+test=startup``, model test
   * - DR-19
     - Acquisition loaded C in the acquiring ramp's output pass. The next ramp's gate decision comes earlier, so it used the old C, and an output stall changed which C it saw.
     - serious
     - C is loaded and ``acquired`` set at the acquiring ramp's gate decision, in ramp order. Only the reference is loaded in the output pass.
     - ``+test=stalls``, ``+test=relearn``, model test
   * - DR-20
     - A short ramp keeps sorter entries at their maximum, so its F is huge and it would count as interfered, start a false acquisition after ``reacquire_count`` such ramps, and in the B stepping freeze the next H ramps.
     - serious
     - A ramp with a length error is its own kind: interfered 0, the count of interfered ramps unchanged, a pending ``relearn`` carried over, and (B stepping) the hold counter untouched.
     - ``+test=relearn``, ``+test=lengths``, B stepping ``+test=hold_relearn``, model test
   * - DR-21
     - With reads winning the ramp buffer port and a one-word write buffer, a 3-beat ramp followed by a 1-beat ramp while a full ramp leaves loses a word.
     - serious
     - Writes always win the port, so no write buffer is needed. A read that waits leaves a bubble, and the output pauses if its prefetched bins run out.
     - ``+test=lengths``

Release 1.1 review
------------------

The clock-tree section of the plan for release 1.1 was reviewed as the plan was, by one reviewer who had only the requirements and the plan, and who recomputed its budgets from the kit's Liberty tables. DR-14 to DR-17 were found in the plan for release 1.1 before its section was written, and DR-22 to DR-30 in that section. Each finding's fix is in the plan and the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - A leaf of eight clock pins and 60 um of wire is about 32 fF, which ``sg13g2_buf_1`` or a clock gate drives in about 140 ps at typical, 7% under the 150 ps limit. SRAM read-register leaves span 80 to 240 um of pin row (38 to 60 fF) and reach 163 to 252 ps on ``sg13g2_buf_1``. In release 1.0 the routed repair moved cells to meet this, and release 1.1 allows no move.
     - serious
     - ``sg13g2_buf_2`` is the smallest leaf buffer, and every buffer is sized for the slew at its loads, which gives the read-register leaves ``sg13g2_buf_4``. Each gate drives only the buffer beside it.
     - Clock-tree stage log (buffer sizes), sign-off clock-pin slew at typical, and the routed repair's log of moves
   * - DR-15
     - The 128-bit input capture bank sits behind one gate that may drive eight pins, so it needs 16 leaves and two buffers below the gate. Hung from a leaf like a register, it is clocked 0.78 ns after the ungated ``s_axis_tready`` register, and no mean puts both within 0.30 ns.
     - serious
     - Each gate hangs as many levels higher as its branch is deep, repeaters included, and delay pads bring every branch to one target.
     - Clock report at the clock-tree stage and at sign-off: port registers from the mean, gated and ungated
   * - DR-16
     - The B stepping adds 14 flops to existing leaves. Full leaves of eight leave no spare sink, and a new flop outside the planned ones would need a new leaf buffer, which changes the frozen tree.
     - serious
     - Every ``u_gate`` leaf, every ungated leaf and the output stage's status and pass leaves keep three spare sinks, and a trial ECO on the release 1.1 base passes the frozen check before the release run.
     - Clock report ``gate_leaves``, the ECO on the release 1.1 base and its sign-off ``frozen``
   * - DR-17
     - Sign-off derates the clock 5% early and 5% late, so clocks that part at the root lose 0.10 x 2.96 = 0.30 ns, not 0.15 ns. The same derates shorten the SRAM lead by about 0.21 ns, so a lead of 0.65 ns acts as 0.44 ns against 0.9 to 1.1 ns of hold.
     - serious
     - The plan states the lead after derating at both corners (0.61 ns at slow, 0.31 ns at fast) and counts up to 16,600 um2 of SRAM-input delay cells in the area budget.
     - Sign-off hold at slow and fast on every SRAM input, and the area by class at the run of record
   * - DR-22
     - Pads were first placed against the latest sibling at each level. A branch may then stay 0.059 ns behind at each of six levels and end 0.35 ns early, and with the pads pulling the mean to the late end an input capture bank sits 0.33 ns from it. A pad that overshoots its sibling by up to 0.09 ns widens this further.
     - serious
     - Every child is compared with one target for the whole tree, the latest register before padding, and gets the nearest whole number of pads. The target stays fixed.
     - Clock report at the clock-tree stage and at sign-off: port registers from the mean
   * - DR-23
     - No kit buffer meets the 0.08 ns limit above the leaves on the top net, whose children lie 600 to 1,100 um away behind their first repeaters (about 280 fF, 127 ps on ``sg13g2_buf_16``), so "the smallest size that meets the limit" has no answer.
     - serious
     - The limit above the leaves is 0.10 ns, a buffer that no size brings within it takes the largest, and the plan gives the top net's slew.
     - Clock-tree stage log of buffer sizes, sign-off slew check
   * - DR-24
     - A gate driving a ``sg13g2_buf_16`` beside it (16.5 fF) gives 122 ps of slew at slow, over the limit for nets above the leaves.
     - serious
     - The gate's own net is allowed up to about 0.125 ns at slow (about 80 ps at typical), which the largest buffer input keeps it within.
     - Sign-off slew check on the 67 gate outputs
   * - DR-25
     - The ``u_gate`` candidate bank at five registers a leaf has 11 leaves, so it needs a level more than the plan's table gave for banks of 9 to 64.
     - lesser
     - The table gives the extra level where a bank has more than eight leaves.
     - Clock-tree stage log of leaves and depth per branch
   * - DR-26
     - Halving a bank into equal parts gives a power of two leaves, 128 for a 592-register scaler bank instead of 74.
     - lesser
     - The plan states that each cut shares the registers in proportion to the leaves on each side, which gives n/8 leaves rounded up.
     - Clock-tree stage log of leaves per branch
   * - DR-27
     - The tree's power was planned at 12 to 15 mW. Pins and wire alone are 63 to 80 pF (12 to 16 mW), and the buffers' own internal power adds 11 to 13 mW, about 23 to 29 mW in all, within 1 to 7 mW of the 30 mW target.
     - lesser
     - The plan budgets about 25 mW for the tree and 136 to 140 mW for the block, and the limit above the leaves is 0.10 ns rather than 0.08 ns, which takes fewer ``sg13g2_buf_16``.
     - Sign-off power by class at the run of record
   * - DR-28
     - Cells at typical take 0.69 to 0.73 of their slow delay and at fast 0.48 to 0.53, not 0.67 and 0.45, and the fast hold need of the SRAM inputs is 0.38 to 0.41 ns.
     - lesser
     - Corrected in the plan. About 0.1 ns is still left for hold repair at fast.
     - Sign-off hold at fast on the SRAM inputs
   * - DR-29
     - The trunk from the clock pin to the core's centre is about 1,740 um, not 1,500 um.
     - lesser
     - Corrected. Four repeaters still keep each segment under 350 um.
     - Clock-tree stage log of repeaters
   * - DR-30
     - The bank that receives the B stepping's new configuration field was not on the list of leaves with spare sinks, so three new flops could meet a full leaf.
     - lesser
     - The plan names the 14 flops and their clocks. The patch keeps ``hold_ramps_q`` and ``ramp_hold_q`` ungated in ``u_gate``, whose leaves all keep spares, and no ``u_input`` bank grows.
     - The ECO on the release 1.1 base: every new flop on an existing leaf

Release 1.2 review
------------------

The plan's sections on spare cells and on the C stepping were reviewed by one reviewer who had only the requirements, the plan, the interface specification and the two patches. DR-31 to DR-34 were found in the plan for release 1.2 before its sections were written, and DR-35 to DR-42 in those sections. After the C stepping's third layout changed how spare flops extend a gated bank, one more reviewer, with only the requirements and the plan, reviewed the two sections again and found DR-43 to DR-51. When the B stepping began to build its new flops from spare flops, a third reviewer, again with only the requirements and the plan, reviewed that change and found DR-52 to DR-55.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-31
     - A new C-stepping net runs about 200 um to a spare input of 0.19 to 0.24 um2 of gate, which sits at the kit's antenna ratio, and a new diode is a new cell, which the metal-only change forbids.
     - serious
     - Every cluster holds two unconnected ``sg13g2_antennanp``, which the C stepping's script can wire to a net that breaks the rule, in metal.
     - Sign-off ``antenna`` and ``frozen`` (``base_layers``) on ``jalousie-c``
   * - DR-32
     - With ``hold_ramps`` 2 a length-error ramp after a held ramp would report 0 while the next clean ramp still reports ``frozen``, and the eighth interfered ramp with ``reacquire_count`` 8 would report 2 although the next ramp acquires.
     - serious
     - ``hold_remaining`` is H after the decision when ``acquired`` stays set and no ``relearn`` is carried, else 0, length-error ramps included, taken from the hold counter's D inputs.
     - C-stepping bench runs and model tests for length errors, ``relearn`` and ``reacquire_count`` with H above 0
   * - DR-33
     - Seven clusters of the first mix hold 14 flops but only 7 MUX2, so a change of the B stepping's size does not fit within 200 um.
     - serious
     - Each cluster holds one MUX2 per flop, and the density is derived from gates as well as flops.
     - The spare report on the placed and final base
   * - DR-34
     - The locked testbench picks its traffic by case name, and every base case with stalls or gaps sets ``hold_ramps`` to 0, so no run would carry a nonzero field through a stall, a gap or a full queue.
     - serious
     - The model writes the C stepping's cases under the B stepping's names into the C build's copy of tests/cases, with a length error and a ``relearn`` while H is above 0.
     - ``jalousie-c`` design, bench, coverage and mutants
   * - DR-35
     - A slice channel takes one lattice row, so a point on it midway between two clusters sees only two within 200 um, and the next row lies across a macro. A change at the 2P pin rows, where the reference write enables land, would find 4 to 6 spare flops.
     - serious
     - None in the cells. The plan keeps every functional change in ``u_gate`` (DR-8), where the spares are densest, and the plan's four control units get the added clusters. The spare report states what each channel offers, so a later change there is judged before it is planned.
     - The spare report's channel rows
   * - DR-36
     - A control unit spread thinly under the north pins (``u_output``, ``u_input``) has few bins with 5% of its cells, so the rule adds few clusters there, while the C stepping rebuilds six flops around ``pass_q`` and ``status_q``.
     - lesser
     - The spare report judges every bin of each unit that holds 5% of its cells, and the C stepping's script records the distance of every spare it takes.
     - The spare report, and the C stepping's spare list in its run record
   * - DR-37
     - Every B-stepping flop has an enable, so rebuilt from spares it needs 14 hold MUX2 plus the patch's own selections (about 9 more), against 14 MUX2 in seven clusters.
     - serious
     - None in the mix, which keeps one MUX2 per flop as the plan for release 1.2 sets it. A selection without a MUX2 takes an AO21 with a NAND2 or an inverter, and ``u_gate`` has 12 to 15 clusters within 200 um, not 7.
     - The spare report's ``u_gate`` rows
   * - DR-38
     - The 190 spare flops are missing from the leaf plan and the tree budget, and a cluster's 28 tied-low and 2 tied-high inputs need five tie cells, not four.
     - lesser
     - The plan counts the spare sinks and the ties, and the tree and tie figures are taken from the clock-tree stage and the placement log of release 1.2.
     - Clock-tree stage log and power by class at the run of record
   * - DR-39
     - The D pin of ``acquired_q`` includes the synchronous reset, so a decision taken at a reset edge would load the slot with 0 in the netlist and with H in the patch, and a register-matched equivalence check fails.
     - serious
     - The patch takes ``acquired`` and the carried ``relearn`` as those registers will hold them after the edge, reset included. ``status_q`` and ``pass_q`` have no reset.
     - Sign-off ``equiv`` on ``jalousie-c``
   * - DR-40
     - The field needs an inverter and four AND2, five cells, not four.
     - lesser
     - Corrected in the plan's table.
     - The C stepping's spare list
   * - DR-41
     - The new paths start where the decision path ends, at the three D pins, and add about 0.95 ns at slow, while the slot enables gain about 40 fF checked at the clock gates.
     - lesser
     - The field gates are taken beside those registers, the slacks at the three D nets and the enables are read before and after the change, and a net whose slack falls too far gets a spare buffer.
     - Sign-off ``slack`` on ``jalousie-c``
   * - DR-42
     - Spare gates are dont_touch from placement, and odb refuses every connection to them, so the tie stage and the C stepping's script would be refused.
     - lesser
     - Spares are tied before the flag is set, the tie stage lifts it while it regroups the ties, and the C stepping's script lifts it around each connection.
     - The placement log (shared ties) and the C stepping's run
   * - DR-43
     - A spare flop whose clock pin moves onto a gated ``sg13g2_buf_2`` leaf from 150 um away adds about 30 fF of wire, so the leaf reaches about 170 to 205 ps of slew at slow, and two such flops on one leaf more. The leaf's buffer cannot be resized in a metal-only change.
     - serious
     - A leaf takes one spare flop at most, whose registers' centre lies within 80 um (about 15 fF). Where no leaf qualifies, the flop stays on its root leaf behind a hold MUX2.
     - Sign-off ``slew`` on ``jalousie-c`` (runs/30-release-1.2-development.rst)
   * - DR-44
     - The plan does not show that the status and pass banks have leaves with room after the B stepping, which takes one place on each. A bank whose leaves are full sends its flops back to a hold MUX2 on the pass enable, the net at the end of run 28's failing path.
     - moderate
     - The C script names each flop's leaf, or warns when it falls back to a hold MUX2, and the run record gives the counts.
     - The C stepping's layout log (FLW-0904, FLW-0905)
   * - DR-45
     - The plan says odb refuses connections to dont_touch spare gates, but not how the C script connects them.
     - lesser
     - The script lifts the flag around each connection and sets it again (DR-42). The plan now says so.
     - The C stepping's layout
   * - DR-46
     - The plan's Leaves section names the B stepping's ``hold_ramps_q`` and ``ramp_hold_q``, and the C section reads ``hold_count_q``, which the plan does not define.
     - lesser
     - ``hold_ramps_q`` holds the configured H, ``ramp_hold_q`` marks a frozen ramp, and ``hold_count_q`` counts the ramps still to hold. The C section now says which D pins form the field.
     - ``equiv`` on ``jalousie-c`` against the patched RTL
   * - DR-47
     - The field path adds a tap buffer, an AND2 or NAND2 and inverter, and up to about 330 um of wire after the decision-stage D nets, and the slot flops must capture in exactly the decision cycle. The plan gives neither the slack nor the cycle.
     - moderate
     - The cycle is the patched RTL's, proved by ``equiv`` and run by the C bench (back-to-back ramps with different H in ``hold_relearn``). The slack is sign-off's.
     - ``equiv``, ``bench`` and ``slack`` on ``jalousie-c``
   * - DR-48
     - A moved spare flop keeps its scan neighbours while its clock arrives up to the register spread later, which comes off the hold margin of its scan hop. No cell can be added to mend it.
     - moderate
     - Sign-off times hold in the ``shift`` mode at every corner on the C stepping's layout, and a miss would be mended by another spare flop choice.
     - Sign-off ``slack`` (``shift``, fast) on ``jalousie-c``
   * - DR-49
     - A touched net that had any Metal5 shape changes Metal5 and Via4 even when it is routed again on lower layers, and spare pins on Metal1 change Via1. The plan lists neither the clock leaves nor the flops' Q nets among the rerouted nets.
     - moderate
     - The masks are measured, not assumed: the project's GDS comparison lists every changed layer, and the run record gives it. The rerouted nets are listed by the script.
     - ``make check-c-layers``, the C summary (``nets_rerouted``)
   * - DR-50
     - In a slice channel the row of clusters 180 um apart gives two clusters within 90 um of a midpoint, four flops and two buffers, where the B stepping changed the write enables.
     - lesser
     - No fix in this release. The B stepping's write-enable change is made by the cell ECO, which adds cells, and the spare report judges the control units, where the steppings' logic is.
     - ``make check-spares`` (count by region)
   * - DR-51
     - ``m_axis_tuser[6:4]`` are driven through an AND2 and a buffer from spare flops whose RESET_B is tied high, against the rule that control outputs come from reset registers.
     - lesser
     - No fix. The base's own status and pass registers have no reset either, and the port reads ``status_q`` only while ``m_axis_tlast``, which comes from a reset register and is masked by the reset register's output, is high, so every ``m_axis_tuser`` bit is 0 after reset. The four-state reset simulation runs on the C netlist.
     - ``make check-c-eco`` (four-state reset)
   * - DR-52
     - A spare flop that the B stepping moves onto a five-sink ``u_gate`` leaf from up to 120 um away adds 15 to 20 fF of clock wire, and three such flops on one leaf would take it past the 150 ps clock-pin slew limit.
     - serious
     - No new rule in this release. The B stepping places at most the leaf's own room, and sign-off measures the slew of every clock pin.
     - Sign-off ``clocks`` on ``jalousie-eco`` and ``jalousie-c``: 102.5 and 107.8 ps at typical (run 31)
   * - DR-53
     - The plan said that a spare leaves its chain, not that it joins another, and the longer clock stub delays its leaf, which comes off the hold margin of the scan hops into it.
     - moderate
     - The spare is linked into a chain ahead of its nearest flop like any new flop, which the plan now says. Hold is sign-off's, at every corner and in both modes.
     - ``make check-eco`` (scan shift, 8,638 flops); sign-off hold +0.016 ns at fast, a hop into a spare-built flop (run 31)
   * - DR-54
     - The B stepping can take up to 12 of the 14 spare flops that placement guarantees near ``u_gate``, and the C stepping then needs 9 slot flops within 80 um of the slot banks' leaves, so some fall back to a hold MUX2 on a slot enable.
     - serious
     - No fix in this release: one slot bit fell back in run 31, on an enable with 3.7 ns of slack. Adding clusters at ``u_gate`` would change the base, and its area is 884 um2 from the goal.
     - The C stepping's layout log (FLW-0904)
   * - DR-55
     - A cluster whose root leaf holds only its own two spare flops loses that leaf's load when the B stepping takes both, and the leaf's buffer drops out of the frozen tree.
     - moderate
     - The B stepping takes a spare flop only from a root leaf that keeps another sink, as the C stepping does. The plan now says so.
     - Sign-off ``frozen`` (clock tree) on ``jalousie-eco`` (run 31)

Lesser findings
---------------

* The 2P clock-to-output at the slow corner is up to 5.57 ns. The plan quotes both macros.
* The first latency table left out S + N, the clamp and the gain's fan-out. The plan's table has every step and totals 30 of 32 cycles (31 measured back to back).
* Pairing into 64-bit words in the north band would send about 700 nets through the spine. Pairing happens at the macros, so 32 bits per cycle per channel travel each way.
* ``m_axis_tlast`` and ``m_axis_tuser`` come from reset registers, so the four-state reset simulation sees no unknown control output.
* The gain format holds 1.0 exactly, so -32768 and 32767 pass unchanged at gain 1.0 (``+test=edges``).
* A configuration beat after 256 beats without ``tlast`` is never dropped. It ends the ramp with a length error and applies (``+test=lengths``).
* K sets which order statistic the floor is, so the reset value of ``floor_scale``, the model and the bench take K as a parameter.
* The acquiring ramp writes the reference in its output pass, as any update does, so it never meets the previous ramp's writes on port B.
* With a supply pin on every TopMetal1 strap, static drop reads under 1% and shows little. It is judged with feed points at the SoC's TopMetal2 strap crossings.
* The first cell estimate left out the sample delay. About 6,800 flops bring the cells to about 0.67 mm2 and the core to about 2,080 x 1,300 um.
* After scan shift the port registers hold shifted values, so ``rst_n`` is asserted before functional traffic.
