# Jalousie

Jalousie is the range-domain interference suppressor of a four-receiver automotive radar SoC. After the range FFT, a chirp from another radar raises the noise floor across a whole ramp. The block takes one range bin of four channels per clock on a 128-bit AXI4-Stream, finds each ramp's noise floor with an order statistic, decides whether the ramp was hit, and scales every bin by a Wiener gain built from a clean per-bin reference. It is one flat block, `jalousie`, in IHP SG13G2 at 137.5 MHz, with four single-port and four two-port SRAM macros.

![Routed layout](runs/routed.png)

The routed and repaired block of release 1.1 (run 27, runs/27-release-1.1.rst), drawn by `scripts/layout_picture.py`: macros in dark grey, registers coloured by unit (sorter orange, gain blue, gate pink, scalers green, reference slices cyan, input stage yellow-orange, output stage violet), and unnamed combinational cells in light grey. North is up. The four ramp buffers (pins down) face their reference macros (pins up) across the slice channels, with the spine between the two columns.

Two revisions ship. The base, `jalousie`, freezes the reference for a ramp that fails the gate. The B stepping, `jalousie-eco`, also freezes it for the next `hold_ramps` ramps, and is made by a scripted ECO on the base's routed block (doc/interface.rst, doc/integration.rst).

Release 1.1 is commit dd64eef. One `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of it (run 27) gave SIGNOFF PASS for both revisions with the release bars, the locked limits and an empty pending list, and every project check passed with its bad case. `make handoff` then wrote the hand-off views of both revisions from that build. Release 1.1 keeps the RTL, outline, macros, pins and grid of release 1.0 and replaces the flow's default clock tree with one planned from its sinks (doc/plan.rst, Clock tree, reviewed in doc/design_review.rst as DR-14 to DR-17 and DR-22 to DR-30), and shares tie cells by location.

Release 1.2, which puts spare cells into the base and adds the C stepping, `jalousie-c`, as a metal-only change on the B stepping, is not signed off yet. Its development build (run 28) signed off the base with spares and the B stepping, and built the C stepping from spares in metal and via layers alone, which passes every sign-off check but setup. Its first release attempt (run 29) stopped in the B stepping's ECO. The section on release 1.2 below gives its figures and what is open.

Release 1.0 is commit 31ce55f (run 21, runs/21-release.rst). A clone or worktree of 31ce55f rebuilds it with `make signoff SIGNOFF_FLAGS=--release`, or its repaired database alone with `make repair` (run 22).

## Targets and measured results

Every figure of release 1.1 comes from run 27, the run of record, and every figure of release 1.0 from run 21, except the bench row (see below).

| Target | Required | Release 1.1 base, run 27 (dd64eef) | Status | Release 1.0 base, run 21 (31ce55f) | B stepping, run 27 |
|---|---|---|---|---|---|
| `clk_core` setup, slow corner with 5% OCV | 7.27 ns, 0.22 ns uncertainty | +0.180 ns (`m_axis_tready` to the enable of `u_output.g_entry[1]`'s clock gate) | met | +0.264 ns | +0.179 ns |
| Hold, every corner | 0.05 ns uncertainty | +0.069 ns slow, +0.057 ns typ, +0.046 ns fast (`u_ramp_buffer.g_stage[1].stage_data_q[27]` to `g_channel[1].u_scaler.delay_q[306]`) | met | +0.163 / +0.093 / +0.043 ns | +0.069 / +0.057 / +0.041 ns |
| `scan_clk`, shift mode | 40 ns | setup met with 32.9 ns to spare, hold as in `func` | met | met | met |
| Throughput | 256 cycles a ramp | 256 (`FIGURE cycles_per_ramp`) | met | 256 | 256 |
| Latency, last input to first output beat | 32 cycles | 31 in the workload run (sign-off `bench`) | met | 31 in the workload run, 32 at worst over all runs | 31 |
| Port budgets (2.9 ns streams, 3.6 ns TREADYs, reset, test) | from the mean clock arrival | sign-off `sdc`, `constrained`, `exceptions` and port timing pass | met | met | met |
| Skew at port registers | the plan's 0.30 ns from the mean (sign-off: 500 ps with macros) | -0.157 to +0.139 ns at slow (`scripts/clock_report.tcl`), 0.155 ns in sign-off | met | -0.275 to +0.193 ns, 0.278 ns | 0.156 ns in sign-off |
| SRAM clock lead | 0.80 plus or minus 0.15 ns | 0.662 to 0.827 ns on all twelve clock pins | met | 0.716 to 0.843 ns | frozen |
| Clock-pin slew | 150 ps at typical | 102.2 ps at worst | met | 72 ps | 102.2 ps |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | met | none over | none over |
| Room for the B stepping on its clock leaves | at least 3 spare sinks (at most 5 used) on `u_gate`, ungated and output status and pass leaves | 269 leaves, at most 5 sinks, 1,186 free | met | 154 `u_gate` leaves of at most 7 | 14 new flops on existing leaves, 2 to 6 sinks after |
| Full scan | every flop a scan flop, eight chains | 8,428 scan flops in 8 chains of 1,053 to 1,054, shift simulated on the final netlist | met | as 1.1 | 8,442 flops, chains of 1,055 to 1,056 |
| Clock gating | every register bank with an enable | 67 `sg13g2_slgcp_1` clock gates | met | 67 | the same gates |
| Outline | rectangle 1.6:1 at 53%, die at most 2,911,000 um2 | core 2130.72 x 1330.56 um (1.601), die 2150.88 x 1353.24 um (2,910,657 um2), start 53.0% | met | the same | frozen |
| Macro area goal | at least 757,000 um2 | 757,789 um2 | met | the same | frozen |
| Pin edges and order | streams north in pin-order file order, clock, reset and scan west | checked by `scripts/check_floorplan.py` (77 items) | met | met | frozen |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 empty | sign-off `routing` passes | met | met | met |
| Static IR drop | 3% (36 mV) per rail, 12 mV of it the block's share | 1.14 mV (0.09%) with feed points at the SoC's TopMetal2 crossings 100 um apart, at 129 mW | met | 2.31 mV at 164 mW | 1.15 mV at 124 mW |
| DRC, LVS, antennas | clean | sign-off `drc`, `lvs`, `antenna` pass | met | pass | pass |
| RTL against the final netlist | proved or matched over random runs | `rtl`, `equiv` and `gatesim` pass | met | met | met against the patched RTL |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | sign-off `bench`, `coverage` and `mutants` pass on the locked bench (100% lines and branches, 100% and 95% of the sign-off draw) | met | bench runs at e27b7ea (tb/README.rst, Mutants) | pass |
| Power at the workload, `power_mw` | at most 145 mW (1.1) | 129.18 mW | met | 164.5 mW | 123.65 mW |
| Clock-tree power (tree, gate and SRAM clock buffers, dummy loads; `make power-classes`) | at most 30 mW (1.1) | 20.51 mW, no dummy load | met | 53.67 mW (run 22, rebuild of 31ce55f) | |
| Standard-cell area, `cell_area_um2` | at most 1,000,000 um2 (1.1) | 958,640 um2 | met | 1,077,783 um2 | 960,113 um2 |
| Registers and tree cells moved by the routed repair | none (1.1) | none in either round | met | 266 | |
| ECO size | at most 150 cells added or moved, frozen check | | | 71 added | 85 added, 4 removed, 0 moved (sign-off `frozen` and goals pass) |
| Cells | about 31,000 planned | 85,642 synthesized with ABC's buffers, 54,483 placed and routed | above plan, see runs/01-trial-synthesis.rst | 58,444 | 54,571 |

The design is flat, so there is no hierarchy to time flat.

The bench and its case files are locked, and the RTL is that of release 1.0, so both releases run the same bench. The 1.0 column's bench, coverage and mutant figures come from bench runs at commit e27b7ea (tb/README.rst, Mutants).

Area and power by class, release 1.0 against release 1.1 (runs/27-release-1.1.rst):

| Class | Release 1.0 | Release 1.1 |
|---|---|---|
| Clock-tree buffers | 2,279 cells, 103,375 um2, 51.45 mW | 2,010 cells, 25,570 um2 |
| Delay buffers or pads | 4,400 um2 | 1,035 pads, 9,390 um2 |
| Dummy loads | 710 cells, 10,329 um2, 2.22 mW | none |
| Tree, pads and SRAM clock buffers in all | 53.67 mW | 3,059 cells, 20.51 mW |
| Hold cells | 1,715 cells, 28,034 um2, 2.26 mW | 658 cells, 10,745 um2, 0.70 mW |
| Tie cells | 4,077 cells, 29,589 um2 | 1,296 cells, 9,391 um2 |
| Registers | 54.0 mW | 53.64 mW |

## Release 1.2, in progress

The base carries 94 to 104 spare clusters of 17 cells (two scan flops with reset, two MUX2, two each of NAND2, NOR2 and inverters, AND2, OR2, XOR2, AO21, `sg13g2_buf_4`, two antenna diodes), about 3% of the standard-cell area, on a lattice over every standard-cell region with more clusters at `u_gate`, `u_output`, `u_input` and the ramp buffer's control (doc/plan.rst, Spare cells; review rows DR-31 to DR-42). The C stepping reports the hold counter in `m_axis_tuser[6:4]` (doc/interface.rst, Hold report). Its RTL change is eco/hold-remaining.patch, and flow/eco_metal.tcl builds it on the B stepping's final database from spares alone, rewiring them in metal, with a spare buffer taking the new loads of every net it reads. Figures of run 28 (development build, 150 um lattice, 104 clusters, commits 587e6db to b708e99; runs/28-spares.rst):

| Target | Required | Base | B stepping | C stepping |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | every check but `slack` passes, `frozen` (base layers, ports, pins, pin order, outline, clock tree) and `equiv` included |
| Setup, slow | 0 ns or more | +0.131 ns | +0.130 ns | -0.235 ns (`read_slot_q[1]` to the pass gate's enable), missed |
| Hold, worst corner | 0 ns or more | +0.044 ns | +0.045 ns | pass |
| Port skew in sign-off | the plan's 0.30 ns | 0.154 ns | 0.149 ns | pass |
| Power at the workload | at most 145 mW | 133.48 mW | 127.94 mW | |
| Standard-cell area | at most 1,000,000 um2 | 997,243 um2 | 998,722 um2 | frozen |
| Spares | count, mix, and a change of the B stepping's size within 200 um of each control unit (`make check-spares`) | 104 clusters, 1,768 cells, 28,493 um2; two units short at one bin each on this build | | 62 spares used |
| ECO size | at most 150 added or moved; none for the C stepping | | 86 added, 4 removed, 0 moved | 0 added, removed, resized or moved |
| Masks changed by the C stepping | metal and via only, grid unchanged (`make check-c-layers`) | | | Metal1 to Metal5 and Via1 to Via4 (first layout), no cell, base or grid layer |

Run 29, the first release attempt from a fresh clone of d8ef42b (160 um lattice, 96 clusters), signed off its base with the release bars, `lock` and `record` judged (SIGNOFF PASS, 30 checks): setup +0.236 ns, hold +0.047 ns at fast, port skew 0.177 ns, clock-pin slew 102.5 ps, power 132.60 mW, clock-tree power 22.75 mW (`make power-classes`), standard-cell area 991,702 um2 with 26,302 um2 of spares, IR drop 1.34 mV, and every control unit with a change of the B stepping's size in reach (runs/29-release-1.2-attempt.rst).

What is open (signoff/pending):
- The B stepping's ECO stopped on run 29's base, where a net that the patch reads and its driver's input were both at the fanout limit. The patch needs a buffer that takes one of the full net's loads with the new ones.
- The C stepping misses setup by 0.235 ns: `read_slot_q` and the pass gate's enable lie on the block's worst path, and the spare buffers that take their new loads stand up to 100 um from the drivers.
- The routed repair moved two registers by 0.5 um in run 29, where two neighbours were sized up together.
- After run 29 the spare flops' scan inputs stay open until the chains are stitched, and every slice channel gets its own row of clusters. The landed flow has been built only through placement (CI at 228ddbb): 104 clusters, 1,768 spare cells, 28,493 um2, four clusters in each slice channel, and every spare check passing on the placed database, with 939,493 um2 of placed standard cells against run 29's 937,354 um2. It has not been routed or signed off.
- The kit's extra-rules DRC deck ran on run 29's base GDS only, and passed (38 minutes, runs/29-release-1.2-attempt.rst); the steppings have no GDS of a release run yet.

## Status

Release 1.1 (dd64eef): both revisions are signed off, nothing is on the pending list, and `make handoff` wrote both revisions' views (run 27). Release 1.0 (31ce55f) stays buildable and signed off (run 21). In the bench, every mutant that survives the sign-off draw or the draws of seeds 1 to 9 has an argument that no input reaches it, and a hand copy of it passes every run. Still weak: the short resets catch two of the reset mutants at only three points of their sweep each, and the stalled resets are placed from the output latency of 31 cycles (tb/README.rst, Mutants). The kit's extra-rules DRC deck was not run on release 1.1's GDS.

How release 1.1 got there. The first routed trial of the planned tree (run 24) met the power and area targets, but the routed tree's long wires came out five times lighter in RC than the tree stage's estimate, so padded branches and SRAM clocks ended late. The tree stage now estimates with the extracted clock wire, groups a channel's last branches at its mouth on the spine (run 25), puts each tree cell in the nearest bin with room in its own region, and counts repeaters along the wire's path through the channel mouth (run 26). On trial E (run 26) the routed repair stopped moving registers once every register and tree cell stayed locked whenever it legalizes, and a buffer at the one load whose extraction was split gave complete parasitics. Trial E also found a fault of the ECO script that release 1.0's full leaves had hidden: it placed a new flop by its leaf's centre taken with the unplaced flop counted, which put the B stepping's hold counter 600 um from its leaf. The run of record then reproduced trial E from a fresh clone in 1 hour 13 minutes.

How release 1.0 got there. Run 17, the first `make signoff` from a fresh clone (c0af375), missed only the clock-pin slew limit, on 11 register clock pins behind tree nets above the leaves (runs/17-run-of-record.rst). Run 18 moved the registers and leaf buffers of the upper tree nets in the routed repair and missed hold by 23 ps at the fast corner behind a buffer copy whose input wire the repair's session could not see (runs/18-upper-tree-registers.rst). The repair therefore runs in two rounds (a397eae): the second starts from the first round's routed and extracted block, sees every wire, and repairs only sizing, setup and hold. Run 20, a fresh clone of 98de0ba, showed that the second round's hold repair pushed placed cells aside and left one path 17 ps short (runs/20-fresh-clone-two-rounds.rst), so every placed cell is now locked while its hold cells go in (23755b4). The standard-cell area growth from synthesis to sign-off in release 1.0 is broken down by stage and class in runs/14-area-growth.rst.

The RTL is frozen at commit e936472. From there on an RTL change needs a reason from a report, a review or a failing test.

The B stepping is specified (doc/interface.rst), its RTL change is eco/hold-ramps.patch, its bench runs pass on the patched RTL (tb/README.rst), and `make eco` applies it to the routed base as a scripted ECO. In run 27 it added 85 cells, removed 4 and resized or moved none, and `make check-eco` passed (chains of 1,055 to 1,056 flops, reset clean). `make signoff` builds and signs off the B stepping beside the base's own checks and sign-off, since it reads only the repaired base.

The C stepping reports the hold counter in the ramp status as `hold_remaining` (doc/interface.rst, Hold report). Its RTL change is eco/hold-remaining.patch, which `make c-rtl` applies after the B stepping's patch. Its cases keep the B stepping's run names, so `make c-cases` writes them into a project root of its own in build/c/project, and `make c-bench` runs the design, bench, coverage and mutant checks there, which pass (doc/c_stepping_bench.rst). `make c-eco` builds its layout from spares on the B stepping's database, and `make signoff` signs it off from that project root beside the other two revisions (signoff/jalousie-c.toml). Sign-off's `lock` check reads N/A there, since that root has no locked folder beside it.

The sorter is built at depth 40, the accepted depth nearest the planned cell count, and even so the block has about 54,500 cells against the 31,000 of the plan (runs/01-trial-synthesis.rst). The latency budget of 32 cycles is fully used after the pipelining that placement called for (runs/02-placement-timing.rst).

## Deliverables

| Deliverable | Make target | Where |
|---|---|---|
| Base layout, netlist, timing and IR reports | `make signoff` (flow, routed repair, checks, sign-off) | `build/flow/repair/results/`, `build/signoff/jalousie/` |
| B stepping layout, netlist, reports | `make eco`, `make check-eco`, within `make signoff` | `build/eco/layout/results/`, `build/signoff/jalousie-eco/` |
| C stepping layout, netlist, reports | `make c-eco`, `make check-c-eco`, `make check-c-layers`, within `make signoff` | `build/c/layout/results/`, `build/signoff/jalousie-c/` |
| Hand-off views of the three revisions (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes, reports) | `make handoff` | `build/handoff/` |
| Pin-order file | `make pins` writes it, the floorplan check holds it | `flow/jalousie.pins` |
| Flow library | | `flow/` |

## Repository

| Path | Contents |
|---|---|
| `doc/` | Interface specification, design plan, design review, the C stepping's bench |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Bit-accurate Python model, its tests, and the generator of the bench's cases |
| `tb/`, `tests/cases/` | Self-checking top-level testbench and its case files |
| `tests/unit/` | Unit testbenches |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | Flow scripts and settings (ORFS with our own floorplan, macro, pin, grid, scan and repair steps), pin-order file |
| `scripts/` | Own checks: floorplan and scan targets, scan shift, four-state reset, spare cells, GDS layers of a metal change |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools and test command

The project needs the machine's `signoff` command (the project's sign-off), Verilator, Icarus Verilog, Yosys, OpenROAD with ORFS in `$FLOW_HOME`, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, `signoff run signoff/jalousie.toml --only lock,design,bench,coverage,mutants`, the flow through placement with its constraint, supply and placement checks, `signoff run --early` on the placed database, and the floorplan, reset and scan checks, each with its bad case, and the bad cases of the spare report and the GDS layer comparison, in about 20 minutes. `make` builds the flow through placement, `make gds` the routed block, `make repair` the repaired block (both rounds), and `make signoff` the whole flow to GDS and the repair, then runs the project's own checks on the final netlist and layout and the full sign-off run, with the B stepping's ECO, checks and sign-off beside them, reporting every failed check at the end. `make signoff SIGNOFF_FLAGS=--release` applies the release bars to both sign-off runs. After a sign-off run, `make power-classes` splits its power by cell class (`scripts/power_classes.py`), with the clock tree's buffers and dummy loads found by connectivity from `clk`, and its bad case `check-power-bad` is one of the project's checks in `make signoff`. Build results go to `build/`, which may be a link to a cache folder.
