# Jalousie

Jalousie is the range-domain interference suppressor of a four-receiver automotive radar SoC. After the range FFT, a chirp from another radar raises the noise floor across a whole ramp. The block takes one range bin of four channels per clock on a 128-bit AXI4-Stream, finds each ramp's noise floor with an order statistic, decides whether the ramp was hit, and scales every bin by a Wiener gain built from a clean per-bin reference. It is one flat block, `jalousie`, in IHP SG13G2 at 137.5 MHz, with four single-port and four two-port SRAM macros.

![Routed layout](runs/routed.png)

The routed and repaired block of run 21 (runs/21-release.rst), drawn by `scripts/layout_picture.py`: macros in dark grey, registers coloured by unit (sorter orange, gain blue, gate pink, scalers green, reference slices cyan, input stage yellow-orange, output stage violet), and unnamed combinational cells in light grey. North is up. The four ramp buffers (pins down) face their reference macros (pins up) across the slice channels, with the spine between the two columns.

Two revisions ship. The base, `jalousie`, freezes the reference for a ramp that fails the gate. The B stepping, `jalousie-eco`, also freezes it for the next `hold_ramps` ramps, and is made by a scripted ECO on the base's routed block (doc/interface.rst, doc/integration.rst).

Release 1.0 is commit 31ce55f. One `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of it (run 21) gave SIGNOFF PASS for both revisions with the release bars and an empty pending list, and every project check passed with its bad case. `make handoff` then wrote the hand-off views of both revisions from that build.

## Release 1.1, in progress

Release 1.1 keeps the RTL, outline, macros, pins and grid of release 1.0 and replaces its clock tree, which the flow's builder had made of 2,279 `sg13g2_buf_16` and 710 dummy loads, with a tree planned from its sinks (doc/plan.rst, Clock tree, reviewed in doc/design_review.rst as DR-14 to DR-17 and DR-22 to DR-30), and shares tie cells by location. Release 1.1 is not made yet: no commit is release 1.1, and release 1.0 (31ce55f) is the signed-off design. A worktree or clone of 31ce55f rebuilds release 1.0 with `make signoff SIGNOFF_FLAGS=--release` (run 21), or its database alone with `make repair` (run 22).

Trial E (run 26) is the latest: one `make signoff SIGNOFF_FLAGS=--record` from an empty build folder in a worktree, with the tree stage of 5aff28b and the routed repair of b3a2448, whose two sign-off runs wrote runs/signoff.csv. Every project check passed. It is no release run, since no locked limits stood beside the worktree and sign-off does not take `--release` and `--record` together. Against release 1.0 and the first routed trial:

| Figure | 1.1 target | Release 1.0, run 21 (31ce55f) | Trial A, run 24 (d410415) | Trial E, run 26 (5aff28b, b3a2448) | Status of trial E |
|---|---|---|---|---|---|
| Power at the workload, `power_mw` | at most 145 mW | 164.5 mW | 132.06 mW | 129.18 mW | met |
| Clock-tree power (tree buffers, dummy loads, gate and SRAM clock buffers; `make power-classes`) | at most 30 mW | 53.67 mW (run 22, rebuild of 31ce55f) | 22.82 mW | 20.51 mW | met |
| Standard-cell area, `cell_area_um2` | at most 1,000,000 um2 | 1,077,783 um2 | 973,181 um2 | 958,664 um2 | met |
| Registers and tree cells moved by the routed repair | none | 266 | 26 registers, 0 tree cells | none in either round | met |
| B stepping ECO on the 1.1 base | at most 150 cells, frozen check passes | 71 | 89 added with the ECO fix of 5aff28b; `frozen` passes (run 26) | 85 cells added, 4 removed, none moved, every new flop on an existing leaf; `frozen`, `slack` (+0.179 ns, hold +0.041 ns) and `clocks` pass, and its sign-off fails only the base's split net | met, not signed off |
| Setup, slow, and hold at every corner | at least 0 | +0.264 ns, +0.163 / +0.093 / +0.043 ns | +0.222 ns, +0.171 / +0.109 / +0.046 ns | +0.180 ns, +0.069 / +0.057 / +0.046 ns | met |
| Port-register skew from the mean, the plan's limit | 0.30 ns | 0.278 ns | 0.410 ns in sign-off | 0.155 ns in sign-off, -0.157 to +0.139 ns in the clock report | met |
| SRAM clock lead at slow | 0.80 plus or minus 0.15 ns | 0.716 to 0.843 ns | 0.374 to 0.647 ns | 0.662 to 0.906 ns | met |
| Clock-pin slew, typical | 150 ps | 72 ps | 103.7 ps | 102.2 ps | met |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | two SRAM bit-mask pins at 0.404 ns against 0.38 ns, fast | none over | met |
| Parasitics of every routed net | complete | complete | complete | one net split by extraction | missed |
| IR drop, DRC, LVS, antennas | 12 mV share, clean | 2.31 mV, clean | 1.91 mV, clean | 1.14 mV, clean | met |

In trial E the tree has 2,010 buffers in 9 levels (1,125 `sg13g2_buf_2`, 677 `sg13g2_buf_4`, 179 `sg13g2_buf_8`, 29 `sg13g2_buf_16`, 316 of them repeaters), 1,035 delay pads, 8 SRAM clock buffers with 6 trimming stages, and no dummy load. At slow its registers arrive 3.48 to 3.94 ns after the clock pin (mean 3.64 ns) on the routed block. Its sign-off fails one item: the extraction of one routed net, `g_channel[2].u_reference.absolute_i_q[0]`, leaves one load on a node of its own although the layout is connected and LVS passes, and routing the net again gave the same wire (runs/26-tree-room.rst). Trial E also found and fixed a fault of the ECO script that the 8-register leaves of release 1.0 had hidden, and a cause of register moves in the routed repair. What is left for release 1.1: a change of that net's topology in the repair, then one `make signoff SIGNOFF_FLAGS=--release` from a fresh clone, `make handoff`, and the picture of that run.

## Targets and measured results

Every figure but the bench row comes from run 21 (runs/21-release.rst), the run of record: `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of 31ce55f with `build/` linked to an empty folder, which built the base from synthesis to GDS, ran the B stepping's ECO on it, ran the project's checks on both and gave SIGNOFF PASS for `jalousie` and `jalousie-eco`.

| Target | Required | Base, run 21 | Status | B stepping, run 21 |
|---|---|---|---|---|
| `clk_core` setup, slow corner with 5% OCV | 7.27 ns, 0.22 ns uncertainty | +0.264 ns (`u_gate.clean_floor_q[5]` to `u_gate.base_room_q[24]`) | met | +0.267 ns |
| Hold, every corner | 0.05 ns uncertainty | +0.163 ns slow, +0.093 ns typ, +0.043 ns fast (`u_gain.first_divisor_q[19]` to the scan input of `g_channel[1].u_reference.reference_magnitude[2]`) | met | +0.163 / +0.093 / +0.043 ns |
| `scan_clk`, shift mode | 40 ns | setup met with 33 ns to spare, hold as in `func` | met | met |
| Throughput | 256 cycles a ramp | 256 (`FIGURE cycles_per_ramp`) | met | 256 |
| Latency, last input to first output beat | 32 cycles | 31 in the workload run, 32 at worst over all runs | met, no margin | 31, 32 at worst |
| Port budgets (2.9 ns streams, 3.6 ns TREADYs, reset, test) | from the mean clock arrival | sign-off `sdc`, `constrained`, `exceptions` and port timing pass | met | met |
| Skew at port registers | the plan's 0.30 ns from the mean (sign-off: 500 ps with macros) | -0.275 to +0.193 ns at slow (`scripts/clock_report.tcl`), 0.278 ns in sign-off | met | 0.280 ns in sign-off |
| SRAM clock lead | 0.80 plus or minus 0.15 ns | 0.716 to 0.843 ns on all twelve clock pins | met | frozen |
| Clock-pin slew | 150 ps at typical | 72 ps at worst (run 17: 394 ps on 11 pins) | met | as the base |
| Slew, capacitance, fanout | Liberty and SDC limits | none over (worst capacitance 265 fF of 300) | met | none over |
| Room for the B stepping on u_gate clock leaves | at most 7 sinks a leaf | 154 leaves, at most 7 sinks, 312 free | met | 14 new flops on existing leaves |
| Full scan | every flop a scan flop, eight chains | 8,428 scan flops in 8 chains of 1,053 to 1,054, shift simulated on the final netlist | met | 8,442 flops, chains of 1,055 to 1,056 |
| Clock gating | every register bank with an enable | 67 `sg13g2_slgcp_1` clock gates | met | the same gates |
| Outline | rectangle 1.6:1 at 53%, die at most 2,911,000 um2 | core 2130.72 x 1330.56 um (1.601), die 2150.88 x 1353.24 um (2,910,657 um2), start 53.0% | met | frozen |
| Macro area goal | at least 757,000 um2 | 757,789 um2 | met | frozen |
| Pin edges and order | streams north in pin-order file order, clock, reset and scan west | checked by `scripts/check_floorplan.py` | met | frozen |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 empty | sign-off `routing` passes | met | met |
| Static IR drop | 3% (36 mV) per rail, 12 mV of it the block's share | 2.31 mV (0.19%) with feed points at the SoC's TopMetal2 crossings 100 um apart, at 164 mW | met | 2.31 mV at 159 mW |
| DRC, LVS, antennas | clean | sign-off `drc`, `lvs`, `antenna` pass; the kit's extra rules gave no marker on run 19's GDS (runs/19), which is run 21's layout | met | pass |
| RTL against the final netlist | proved or matched over random runs | `rtl`, `equiv` and `gatesim` pass | met | met against the patched RTL |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | bench runs at e27b7ea: 11 of 11 runs, 100% lines and branches, sign-off draw 30 of 30 and 19 of 20, draws 1 to 9 at least 29 of 30 and 19 of 20 (tb/README.rst, Mutants) | met | 12 of 12 runs, 100%, 30 of 30 and 19 of 20, draws 1 to 9 at least 29 and 18 |
| ECO size | at most 150 cells added or moved | | | 71 added, 0 moved, 0 resized, 323 nets with changed wires (sign-off `frozen` and goals pass) |
| Cells | about 31,000 planned | 85,642 synthesized with ABC's buffers, 58,444 placed and routed (1,077,783 um2) | above plan, see runs/01-trial-synthesis.rst | 58,514 (71 added, 5 removed) |

The design is flat, so there is no hierarchy to time flat.

The bench, coverage and mutant figures come from bench runs at commit e27b7ea (tb/README.rst, Mutants). Since the release, ramps were added to `edges`, `relearn`, `config` and `startup`, and resets of one and two edges and resets with the output stalled to `reset` and `hold_reset`, so that every mutant surviving a draw has a test or an argument. The RTL, constraints and flow are those of run 21, so run 21's bench, coverage and sign-off-draw results stand for the release, and the later runs pass the same bars on the same RTL.

## Status

Release 1.0 (31ce55f): both revisions are signed off, and nothing is on the pending list. The table above is release 1.0's, from run 21. Release 1.1 is in progress (see its section): trial E (run 26) meets every 1.1 target it measured, but its sign-off fails the parasitics of one net, and no release run of 1.1 has been made. In the bench, every mutant that survives the sign-off draw or the draws of seeds 1 to 9 has an argument that no input reaches it, and a hand copy of it passes every run. Still weak: the short resets catch two of the reset mutants at only three points of their sweep each, and the stalled resets are placed from the output latency of 31 cycles (tb/README.rst, Mutants).

How the release was made. Run 21 cloned 31ce55f into a fresh folder, linked `build/` to an empty folder, and ran one `make signoff SIGNOFF_FLAGS=--release` from start to finish, with no file or time set by hand and no stage taken from another build (runs/21-release.rst). It took 4 hours 34 minutes on 15 cores. The locked limits stood beside the clone, so both sign-off runs judged `lock` too. `make handoff` and `make handoff-check-bad` then ran in the same clone. The flow reproduced exactly: the finished base's database and netlist equal those of run 19, which had been assembled by hand from runs 17 and 18 (runs/19-second-repair-round.rst), and its GDS differs from run 19's only in time stamps.

How the closure got there. Run 17, the first `make signoff` from a fresh clone (c0af375), missed only the clock-pin slew limit, on 11 register clock pins behind tree nets above the leaves (runs/17-run-of-record.rst). Run 18 moved the registers and leaf buffers of the upper tree nets in the routed repair and missed hold by 23 ps at the fast corner behind a buffer copy whose input wire the repair's session could not see (runs/18-upper-tree-registers.rst). The repair therefore runs in two rounds (a397eae): the second starts from the first round's routed and extracted block, sees every wire, and repairs only sizing, setup and hold. Run 20, a fresh clone of 98de0ba, showed that the second round's hold repair pushed placed cells aside and left one path 17 ps short (runs/20-fresh-clone-two-rounds.rst), so every placed cell is now locked while its hold cells go in (23755b4).

The routed repair fixes the SRAM clock lead, the capacitance miss and the clock-pin slew of run 13 at their causes, and its second round the hold misses that its own edits leave. The tree-stage split of run 12 was judged at global route and made setup, hold, slew and capacitance worse (runs/12-clock-leaves-tree.rst), so the moves stay in the routed repair. The standard-cell area growth from synthesis to sign-off is broken down by stage and class in runs/14-area-growth.rst.

The RTL is frozen at commit e936472. From there on an RTL change needs a reason from a report, a review or a failing test.

The B stepping is specified (doc/interface.rst), its RTL change is eco/hold-ramps.patch, its bench runs pass on the patched RTL (tb/README.rst), and `make eco` applies it to the routed base as a scripted ECO. In run 21 it added 71 cells, removed 5 and resized or moved none, and `make check-eco` passed (chains of 1,055 to 1,056 flops, reset clean). `make signoff` builds and signs off the B stepping beside the base's own checks and sign-off, since it reads only the repaired base.

The sorter is built at depth 40, the accepted depth nearest the planned cell count, and even so the block has about 58,000 cells against the 31,000 of the plan (runs/01-trial-synthesis.rst). The latency budget of 32 cycles is fully used after the pipelining that placement called for (runs/02-placement-timing.rst).

## Deliverables

| Deliverable | Make target | Where |
|---|---|---|
| Base layout, netlist, timing and IR reports | `make signoff` (flow, routed repair, checks, sign-off) | `build/flow/repair/results/`, `build/signoff/jalousie/` |
| B stepping layout, netlist, reports | `make eco`, `make check-eco`, within `make signoff` | `build/eco/layout/results/`, `build/signoff/jalousie-eco/` |
| Hand-off views of both revisions (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes, reports) | `make handoff` | `build/handoff/` |
| Pin-order file | `make pins` writes it, the floorplan check holds it | `flow/jalousie.pins` |
| Flow library | | `flow/` |

## Repository

| Path | Contents |
|---|---|
| `doc/` | Interface specification, design plan, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Bit-accurate Python model, its tests, and the generator of the bench's cases |
| `tb/`, `tests/cases/` | Self-checking top-level testbench and its case files |
| `tests/unit/` | Unit testbenches |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | Flow scripts and settings (ORFS with our own floorplan, macro, pin, grid, scan and repair steps), pin-order file |
| `scripts/` | Own checks: floorplan and scan targets, scan shift, four-state reset |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools and test command

The project needs the machine's `signoff` command (the project's sign-off), Verilator, Icarus Verilog, Yosys, OpenROAD with ORFS in `$FLOW_HOME`, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, `signoff run signoff/jalousie.toml --only lock,design,bench,coverage,mutants`, the flow through placement with its constraint, supply and placement checks, `signoff run --early` on the placed database, and the floorplan, reset and scan checks, each with its bad case, in about 15 minutes. `make` builds the flow through placement, `make gds` the routed block, `make repair` the repaired block (both rounds), and `make signoff` the whole flow to GDS and the repair, then runs the project's own checks on the final netlist and layout and the full sign-off run, with the B stepping's ECO, checks and sign-off beside them, reporting every failed check at the end. `make signoff SIGNOFF_FLAGS=--release` applies the release bars to both sign-off runs. After a sign-off run, `make power-classes` splits its power by cell class (`scripts/power_classes.py`), with the clock tree's buffers and dummy loads found by connectivity from `clk`, and its bad case `check-power-bad` is one of the project's checks in `make signoff`. Build results go to `build/`, which may be a link to a cache folder.
