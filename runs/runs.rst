Runs
====

One row per run that decided something. Timing is at the slow corner (setup) and at the slow and fast corners (hold), from the flow's own report, with ideal clocks before the clock tree. Area is the placed standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Trial synthesis, K = 64 and 40
     - 76e72b1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 730,878 / 686,397 (synthesized)
     - 01-trial-synthesis
   * - First placement, full RTL
     - before 42bd4b9
     - placement
     - -2.355
     - -1826
     - 
     - 
     - 
     - 
     - 02-placement-timing
   * - Pipelined RTL, first flow
     - f8f3672, flow d31f44b
     - placement
     - -0.015
     - -0.022
     - 
     - 
     - 
     - 
     - 02-placement-timing
   * - Pipelined RTL, timing-driven placement
     - 504601b
     - placement, trial global route
     - -0.002
     - -0.002
     - -0.733 / -0.306
     - 0
     - 
     - 924,350 (59.4% with macros)
     - 02-placement-timing
   * - Clock tree, scan chains, SRAM clock lead
     - 6d13e03
     - clock tree
     - +0.037
     - 0
     - +0.063 / +0.048
     - 
     - 
     - 1,054,208
     - 03-clock-tree
   * - First full pass, sign-off FAIL (rtl, slack, clocks, electrical)
     - 6d13e03 and an uncommitted global-route trial (flow), f8f3672 (RTL)
     - GDS, sign-off
     - -0.591 (sign-off)
     - 
     - -0.115 / -0.150 (sign-off)
     - 0
     - 0 (router), DRC and LVS pass
     - 1,055,000
     - 04-first-full-pass
   * - Repair on the routed database, first trial (not used)
     - 6d13e03, script flow/eco_repair.tcl
     - GDS
     - -3.08 (flow report)
     - -26.61
     - 
     - 
     - 0 (router)
     - 
     - 05-routed-repair-trial
   * - Full pass with the committed flow, sign-off FAIL (rtl, slack, clocks, electrical)
     - a8313ef (flow), f8f3672 (RTL)
     - GDS, sign-off
     - -0.764 (sign-off)
     - 
     - -0.105 / -0.058 (sign-off)
     - 0
     - 0 (router), DRC and LVS pass
     - 1,069,767
     - 06-committed-flow-signoff
   * - Clean checkout, routed repair, sign-off FAIL (antenna, clocks, stale pending rows)
     - e936472 (flow to GDS, RTL), 43055aa (repair)
     - GDS, repair, sign-off
     - +0.150 (sign-off)
     - 0
     - +0.142 / +0.010 (sign-off)
     - 0
     - 0 (router), DRC and LVS pass, 1 antenna net
     - 1,079,089
     - 07-clean-checkout-repair
   * - Stray clock registers moved after the tree (failed)
     - b2051ff
     - global route
     - 
     - 
     - 
     - congested after repair (GRT-0116)
     - 
     - 
     - 08-clock-leaves
   * - Stray clock registers moved in the routed repair, sign-off FAIL (clocks, stale pending rows)
     - e936472 (flow to GDS), 621af66 (repair)
     - GDS, repair, sign-off
     - +0.151 (sign-off)
     - 0
     - +0.142 / +0.009 (sign-off)
     - 0
     - 0 (router), DRC, LVS and antenna pass
     - 1,079,056
     - 08-clock-leaves
   * - Clock leaf buffers moved in the routed repair, sign-off FAIL (one capacitance pin, stale pending row)
     - e936472 (flow to GDS), ed5d6ad (repair)
     - GDS, repair, sign-off
     - +0.152 (sign-off)
     - 0
     - +0.136 / +0.012 (sign-off)
     - 0
     - 0 (router), DRC, LVS and antenna pass
     - 1,079,116
     - 09-leaf-buffers
   * - Capacitance margin and port-register trees in the routed repair, then the recorded sign-off run
     - e936472 (flow to GDS), 5fed798 (repair)
     - GDS, repair, sign-off
     - +0.149 (sign-off)
     - 0
     - +0.142 / +0.027 (sign-off)
     - 0
     - 0 (router), DRC, LVS and antenna pass
     - 1,079,445
     - 10-port-registers
   * - Sign-off's corner capacitance in the flow, outline fixed (judged at global route, timed at sign-off RC)
     - 1c22865
     - global route
     - -0.487
     - -15.9
     - +0.087 / -0.066
     - 0
     - 
     - 
     - 11-corner-rc
   * - Clock leaves split at the tree (failed at global route), then with a full global route after the repair (passed global route, stopped)
     - a8867fa, ee8ce96
     - global route
     - 
     - 
     - 
     - congested after repair (GRT-0116); 0 with the full route
     - 
     - 
     - 12-clock-leaves-tree
   * - Run of record from a clean clone (flow to GDS at 67328b0, repair and sign-off at a379dea in the same build), sign-off FAIL (clocks, electrical)
     - 67328b0, a379dea
     - GDS, repair, sign-off
     - +0.263 (sign-off)
     - 0
     - +0.060 / +0.005 (sign-off)
     - 0
     - 0 (router), DRC, LVS and antenna pass
     - 1,076,759
     - 13-run-of-record
   * - Area growth from synthesis to sign-off, by stage and class (run 10's databases)
     - e936472 (flow), 5fed798 (repair), script 9833437
     - 
     - 
     - 
     - 
     - 
     - 
     - 745,842 synthesized, 1,079,445 signed off
     - 14-area-growth
   * - B stepping by ECO on run 10's base, sign-off FAIL (record only); on run 13's base, 71 cells added after the constraint-order fix
     - 2e93ec0 (run 10's base), 35a26ce (run 13's base)
     - ECO, sign-off
     - +0.147 (sign-off, run 10's base)
     - 0
     - +0.128 / +0.027 (sign-off, run 10's base)
     - 0
     - 0 (router), DRC, LVS and antenna pass (run 10's base)
     - 1,080,882
     - 15-eco
   * - DRC with the kit's extra rules on run 10's GDS
     - e936472 (flow), 5fed798 (repair)
     - DRC
     - 
     - 
     - 
     - 
     - 0 markers of 862 rules
     - 
     - 16-extra-rules-drc
   * - Clock leaves split at the tree with the full global route, judged at global route beside run 17
     - ee8ce96 on c0af375
     - global route
     - -1.809
     - -31.4
     - -0.270 (worst of both)
     - 0
     - 
     - 
     - 12-clock-leaves-tree
   * - Run of record from a fresh clone on a new machine, SIGNOFF FAIL (clock-pin slew open)
     - c0af375
     - sign-off
     - +0.216 (sign-off)
     - 0
     - +0.084 / +0.003 (sign-off)
     - 0
     - 0 (router), DRC, LVS and antenna pass
     - 1,076,701
     - 17-run-of-record
   * - Routed repair moving tree buffers across a macro, on run 17's block: SIGNOFF FAIL, reverted
     - f2d7149
     - sign-off
     - -0.610 (sign-off)
     - -4.43
     - -1.809 / -0.523 (sign-off)
     - 0
     - 
     - 
     - 17-run-of-record
   * - Routed repair moving registers off tree nets above the leaves, on run 17's block: 2 registers left over the clock-slew limit, stopped
     - 4c2f937
     - routed repair
     - 
     - 
     - 
     - 
     - 
     - 
     - 18-upper-tree-registers
   * - The same with a buffer copy where no leaf has room, on run 17's block: SIGNOFF FAIL on one hold endpoint (-0.023 ns, fast)
     - 05414ab
     - sign-off
     - see 18-upper-tree-registers
     - 0
     - -0.023 at fast (one endpoint)
     - 0
     - 0 (router)
     - 
     - 18-upper-tree-registers
   * - B stepping by ECO on run 18's base: SIGNOFF PASS, row recorded
     - 05414ab (base), a75b3fb (record)
     - ECO, sign-off
     - +0.215 (sign-off)
     - 0
     - +0.086 / +0.004 (sign-off)
     - 0
     - 0 (router), DRC, LVS and antenna pass
     - 1,078,155
     - 18-upper-tree-registers
   * - Second round of the routed repair on run 18's block, cells free to move: SIGNOFF FAIL on one hold endpoint (-0.017 ns, fast)
     - a397eae
     - sign-off
     - +0.264 (sign-off)
     - 0
     - fast -0.017 (one endpoint)
     - 0
     - 0 (router), DRC with the kit's extra rules: no marker
     - 
     - 19-second-repair-round
   * - The same with placed cells locked while hold cells go in: SIGNOFF PASS
     - 23755b4
     - sign-off
     - +0.264 (sign-off)
     - 0
     - +0.163 / +0.043 (sign-off)
     - 0
     - 0 (router), DRC, LVS and antenna pass, DRC with the kit's extra rules: no marker
     - 1,077,783
     - 19-second-repair-round
   * - B stepping by ECO on that base: SIGNOFF PASS
     - 23755b4
     - ECO, sign-off
     - +0.267 (sign-off)
     - 0
     - +0.163 / +0.043 (sign-off)
     - 0
     - 0 (router), DRC, LVS and antenna pass
     - 1,079,113
     - 19-second-repair-round
   * - make signoff --release from a fresh clone of 98de0ba (two rounds, cells free): base SIGNOFF FAIL on one hold endpoint (-0.017 ns, fast), as run 19's first trial; B stepping SIGNOFF PASS
     - 98de0ba
     - sign-off, both revisions
     - +0.264 (sign-off)
     - 0
     - fast -0.017 (one endpoint)
     - 0
     - 0 (router), DRC, LVS and antenna pass
     - 
     - 20-fresh-clone-two-rounds
   * - Release 1.0: make signoff --release from a fresh clone of 31ce55f, then make handoff: SIGNOFF PASS for the base and the B stepping
     - 31ce55f
     - sign-off and hand-off, both revisions
     - +0.264 base, +0.267 B stepping (sign-off)
     - 0
     - +0.163 / +0.043 (sign-off, both)
     - 0
     - 0 (router), DRC, LVS and antenna pass
     - 1,077,783 base, 1,079,113 B stepping
     - 21-release
   * - Release 1.0 rebuilt from 31ce55f (make repair in a worktree), power check only, split by cell class
     - 31ce55f
     - routed repair, sign-off power
     - 
     - 
     - 
     - 
     - 
     - 
     - 22-release-1.0-power-by-class
   * - Planned clock tree, trial A at the clock-tree stage (trials before it in the record)
     - d410415
     - clock tree
     - +0.05 (flow)
     - 0
     - +0.05 (flow)
     - 
     - 
     - 
     - 23-planned-clock-tree
   * - Trial A routed, repaired and signed off: SIGNOFF FAIL on two tie-driven SRAM bit-mask pins (slew 0.404 ns against 0.38 ns, fast) and the old record; 26 registers moved by the repair; plan's port skew and SRAM lead missed
     - d410415 (repair d9ac5ad)
     - sign-off, B stepping ECO and its checks
     - +0.222 (sign-off)
     - 0
     - +0.171 / +0.046 (sign-off)
     - 0
     - 0 (router), DRC, LVS and antenna pass
     - 973,181
     - 24-planned-tree-routed
   * - Trial C, the tree estimated with the extracted clock wire: global route stopped with congestion after its hold repair, lane 2 odd bank again behind a parent across a macro
     - 1abd86c
     - global route (failed)
     - -0.441 (global route)
     - -24.7
     - -0.034 after repair
     - 0 before the repair, congestion after
     - 
     - 
     - 25-clock-wire-estimate
   * - Trial D, channels' last branches grouped at their mouths, ties by pin-row side: SRAM leads 0.52 to 0.76 ns at the clock-tree stage (missed), port registers -0.085 to +0.106 ns
     - c0d74d9
     - global route
     - -0.50 (global route)
     - -24.6
     - +0.050 after 297 hold cells (global route)
     - 0
     - 
     - 
     - 25-clock-wire-estimate
   * - Trial D routed: no violation; port registers up to +0.343 ns and SRAM leads 0.19 to 0.71 ns on the extraction, a level-2 buffer moved 306 um across a macro by legalization and an SRAM buffer's wire round a macro
     - c0d74d9
     - detailed route, finish
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 
     - 25-clock-wire-estimate
   * - Trial E, tree cells at the nearest bin with room and repeaters along the wire's path: no tree cell moved over 19.4 um, SRAM leads 0.772 to 0.846 ns at the clock-tree stage, all clock report items pass on the routed block; the first repair shifted 12 sized-up registers (stopped there)
     - 5aff28b
     - routed repair, round 1
     - -0.484 (global route)
     - -3.0 (global route)
     - +0.05 (tree stage)
     - 0
     - 0 (router)
     - 
     - 26-tree-room
   * - B stepping sign-off on trial A's base: setup -3.156 ns and 435 ps clock slew on the hold counter, whose flops stood 600 um from their leaves (ECO script fault); with the fix of 5aff28b, 89 cells added, slack, clocks and frozen pass
     - d410415 (base), 5aff28b (ECO)
     - sign-off of jalousie-eco
     - +0.224 (with the fix)
     - 0
     - +0.046 (fast)
     - 
     - DRC, LVS pass
     - 974,740
     - 26-tree-room
   * - Trial E, repair with registers and tree cells locked and split nets routed again: no register or tree cell moved; SIGNOFF FAIL on the split parasitics of one net, every other check of both levels passes
     - b3a2448 (tree 5aff28b)
     - sign-off, B stepping ECO and its checks
     - +0.180 (sign-off)
     - 0
     - +0.069 / +0.046 (sign-off)
     - 0
     - 0 (router), DRC, LVS and antenna pass
     - 958,664
     - 26-tree-room
   * - Trial E, repair with a buffer at the load whose parasitics were split: no split net in the second round, sign-off's parasitics, slack, electrical and clocks pass
     - be88e2b (tree 5aff28b)
     - routed repair, sign-off of four checks
     - +0.180 (sign-off)
     - 0
     - +0.069 / +0.046 (sign-off)
     - 0
     - 0 (router)
     - 
     - 26-tree-room
   * - Release 1.1: make signoff --release from a fresh clone of dd64eef, SIGNOFF PASS for both revisions with lock and record judged, no register or tree cell moved by the repair, every project check passes; then make handoff and the --record runs
     - dd64eef
     - sign-off, B stepping ECO, hand-off
     - +0.180 (sign-off)
     - 0
     - +0.069 / +0.046 (sign-off)
     - 0
     - 0 (router), DRC, LVS and antenna pass
     - 958,640
     - 27-release-1.1
   * - Run 28, spares: development build of release 1.2 with 104 spare clusters (150 um lattice), the B stepping, and the C stepping from spares; base and B stepping SIGNOFF PASS and recorded, the C stepping's first layout missed setup by 1.29 ns where its multiplexers loaded read_slot_q and the pass gate's enable
     - 587e6db to b708e99
     - sign-off of the three revisions
     - +0.131 (sign-off)
     - 0
     - +0.099 / +0.044 (sign-off)
     - 0
     - 0 (router), DRC, LVS and antenna pass
     - 997,243
     - 28-spares
   * - Run 29, first release attempt of 1.2 from a fresh clone of d8ef42b (160 um lattice, 96 clusters): the base reached sign-off, the B stepping's ECO stopped (no room to copy a full net's driver), the floorplan check failed on the tied scan inputs of the spare flops, the spare report on two channels without a cluster, and the repair moved two registers by 0.5 um
     - d8ef42b, pulled to b708e99
     - base sign-off; B stepping ECO stopped
     - +0.236 (sign-off)
     - 0
     - +0.123 / +0.047 (sign-off)
     - 0
     - 0 (router), DRC, LVS and antenna pass
     - 991,702
     - 29-release-1.2-attempt
   * - Run 30, development build of 1.2 from the landed spare plan: routed repair with no register moved, the B stepping's ECO through the full net of run 29, the C stepping's path table and third layout (setup met, frozen clock tree failed on orphaned leaves)
     - 3a1a664 to 8c50c9c
     - base repaired and timed; B and C steppings
     - +0.232 (sign-off timing)
     - 0
     - +0.110 / +0.047 (sign-off timing)
     - 0
     - 0 (router)
     - 999,116
     - 30-release-1.2-development
   * - Run 31, release 1.2 from a fresh clone of 61e0384, pulled forward to 939d701: all three revisions signed off with the release bars; the clock report misses the plan's port skew and one SRAM lead
     - 61e0384 to 939d701
     - sign-off of base, B and C, hand-off
     - +0.232 (sign-off)
     - 0
     - +0.110 / +0.047 (sign-off)
     - 0
     - 0 (router), DRC, LVS and antenna pass
     - 999,116
     - 31-release-1.2
   * - Run 32, first build of the reset repair from a fresh clone of 547cadf: base signed off but for the area goal (1,004,036 um2) and the record; B and C steppings built, not signed off
     - 547cadf
     - base repaired and signed off; B and C steppings built
     - +0.035 (sign-off)
     - 0
     - +0.069 / +0.047 (sign-off)
     - 0
     - 0 (router), DRC, LVS and antenna pass
     - 1,004,036
     - 32-reset-repair-base
   * - Run 33, release 1.3: pads of the smallest buffer and a 180 um spare lattice (a 200 um build beside it came to 1,001,260 um2); all three revisions signed off with the release bars
     - a76566a to 7978345
     - sign-off of base, B and C, hand-off
     - +0.283 (sign-off)
     - 0
     - +0.100 / +0.047 (sign-off)
     - 0
     - 0 (router), DRC, LVS and antenna pass
     - 995,525
     - 33-release-1.3
