# Jalousie

Jalousie is the range-domain interference suppressor of a four-receiver automotive radar SoC. After the range FFT, a chirp from another radar raises the noise floor across a whole ramp. The block takes one range bin of four channels per clock on a 128-bit AXI4-Stream, finds each ramp's noise floor with an order statistic, decides whether the ramp was hit, and scales every bin by a Wiener gain built from a clean per-bin reference. It is one flat block, `jalousie`, in IHP SG13G2 at 137.5 MHz, with four single-port and four two-port SRAM macros.

![Routed layout](runs/routed.png)

The repaired base of release 1.2 (run 31, runs/31-release-1.2.rst), drawn by `scripts/layout_picture.py`: macros in dark grey, registers coloured by unit (sorter orange, gain blue, gate pink, scalers green, reference slices cyan, input stage yellow-orange, output stage violet), unnamed combinational cells in light grey, and the spare cells in black. North is up. The four ramp buffers (pins down) face their reference macros (pins up) across the slice channels, with the spine between the two columns.

Three revisions ship. The base, `jalousie`, freezes the reference for a ramp that fails the gate. The B stepping, `jalousie-eco`, also freezes it for the next `hold_ramps` ramps, and is made by a scripted ECO on the base's routed block. The C stepping, `jalousie-c`, also reports the ramps still held in `m_axis_tuser[6:4]`, and is made from the base's spare cells on the B stepping's block in metal and via layers alone (doc/interface.rst, doc/integration.rst, doc/plan.rst).

## Targets and measured results

Release 1.2 is commit 939d701: run 31 (runs/31-release-1.2.rst) is its run of record, one `make signoff SIGNOFF_FLAGS=--release` in a fresh clone, and every 1.2 figure below comes from it unless the row says otherwise. Release 1.1 is dd64eef, and its figures come from run 27 (runs/27-release-1.1.rst). Port skew and the SRAM lead are judged twice, by sign-off against its own bar and by the project's clock report against the plan's tighter one.

| Target | Required | 1.1 base, run 27 | 1.1 B stepping | 1.2 base, run 31 | 1.2 B stepping | 1.2 C stepping |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS with the release bars | PASS | PASS | PASS | PASS (after its record was renewed, see run 31) | PASS |
| `clk_core` setup, slow corner with 5% OCV | 7.27 ns, 0.22 ns uncertainty | +0.180 ns | +0.179 ns | +0.232 ns (`m_axis_tready` to the enable of `u_output.g_entry[0]`'s clock gate) | +0.146 ns (`u_input.head_valid_q` to the enable of `u_input`'s head gate) | +0.119 ns (the same path) |
| Hold, slow / typical / fast | 0.05 ns uncertainty | +0.069 / +0.057 / +0.046 ns | +0.069 / +0.057 / +0.041 ns | +0.110 / +0.073 / +0.047 ns | +0.114 / +0.068 / +0.016 ns | +0.114 / +0.068 / +0.016 ns |
| `scan_clk`, shift mode | 40 ns | met, 32.9 ns to spare | met | met, 32.96 ns to spare | met, 32.88 ns to spare | met, 32.85 ns to spare |
| Throughput and latency | 256 cycles a ramp, at most 32 cycles | 256, 31 | 256, 31 | 256, 31 | 256, 31 | 256, 31 |
| Port budgets (2.9 ns streams, 3.6 ns TREADYs, reset, test) | from the mean clock arrival | met | met | met | met | met |
| Port skew, sign-off | 0.5 ns | 0.155 ns | 0.156 ns | 0.212 ns | 0.209 ns | 0.208 ns |
| Port skew, plan (`make check-clock`) | 0.30 ns spread at port registers | 0.296 ns | | 0.373 ns (-0.181 to +0.192 ns), missed | | |
| SRAM clock lead (`make check-clock`) | 0.80 plus or minus 0.15 ns | 0.662 to 0.827 ns | frozen | 0.634 to 0.806 ns, one 2P macro 16 ps short, missed | frozen | frozen |
| Clock-pin slew | 150 ps at typical | 102.2 ps | 102.2 ps | 102.5 ps | 102.5 ps | 107.8 ps |
| Static IR drop, block's share | 12 mV (3%, 36 mV, per rail in all) | 1.14 mV | 1.15 mV | 1.83 mV | 1.83 mV | 1.83 mV |
| DRC, LVS, antennas | clean | pass | pass | pass | pass | pass |
| Kit's extra-rules DRC deck | clean | not run | not run | not finished: still running after two hours when the build was closed, no result | not finished: still running after two hours when the build was closed, no result | not finished: still running after two hours when the build was closed, no result |
| RTL against the final netlist | proved or matched | pass | pass | pass | pass against its patched RTL | pass against its patched RTL |
| Bench, coverage, mutants | every run, 90% lines and branches, 26 of 30 and 14 of 20 mutants | pass | pass | pass (100%, 100%, 30 of 30, 19 of 20) | pass | pass |
| Power at the workload | at most 145 mW | 129.18 mW | 123.65 mW | 133.56 mW | 127.97 mW | 127.89 mW |
| Clock-tree power (`make power-classes`) | at most 30 mW | 20.51 mW | | 23.37 mW | | |
| Standard-cell area | at most 1,000,000 um2 | 958,640 um2 | 960,113 um2 | 999,116 um2 with 28,493 um2 of spares | 999,727 um2 | 999,727 um2 |
| Registers and tree cells moved by the routed repair | none | none | | none in either round | | |
| ECO size | at most 150 added or moved; none for the C stepping | | 85 added, 4 removed | | 72 added, 15 removed, 0 moved (sign-off); 12 of the 14 new flops built from spare flops, all on existing leaves | 0 added, removed, resized or moved; 43 spares used, 131 nets routed again |
| Masks changed by the C stepping | metal and via layers only, fewest possible | | | | | Metal1 to Metal5 and Via1 to Via4 (nine, as in run 28); no cell, base or grid layer |
| Spare cells (`make check-spares`) | every unit with a change of the B stepping's size within 200 um | | | 104 clusters, 1,768 cells, every check passes | | 43 spares used; one slot bit fell back to a hold MUX2, with no free flop near a leaf with room |
| Outline, pins, layers, macros | rectangle 1.6:1 at 53%, pin edges and order, Metal1 to Metal5 signals | met (`make check-floorplan`, sign-off) | frozen | met | frozen | frozen |
| Full scan, clock gating | every flop on one of eight chains, every bank gated | met | met | 8,428 scan flops and 208 spare flops, 67 clock gates | 8,638 flops in 8 chains of 1,079 to 1,080 | the same chains |
| Cells | about 31,000 planned | 54,483 placed | 54,571 | 57,488 placed | | |

The design is flat, so there is no hierarchy to time flat. The bench and its case files are locked and the base RTL is that of release 1.0, so all releases run the same bench; the C stepping runs it from a project root of its own, with its own cases (doc/c_stepping_bench.rst).

## Closed and open

Release 1.2 puts spare cells into the base, keeps the B stepping as a cell ECO on the base's routed block, and adds the C stepping as a metal-only change on the B stepping's block. In run 31:

- All three revisions give SIGNOFF PASS with the release bars: the base with 30 checks passed, the B stepping with 31 and the C stepping with 30, `lock` and `record` judged. The B stepping's first sign-off in the run failed `record` alone, as its ECO size had moved from 86 to 72 cells; it passed once that figure was renewed on the same build.
- Every project check passes with its bad case except the clock report (`make check-clock`), which misses two of the plan's own bars on the base: port skew 0.373 ns against 0.30 ns, and the channel-0 reference SRAM's clock lead, 0.634 ns against 0.65 ns at least. Sign-off's own port skew is 0.212 ns against 0.5 ns. Both stand in signoff/pending with their cause; no fix was tried in this release (runs/31-release-1.2.rst).
- The B stepping's ECO handles a read net whose driver's input is full (run 29's stop) by moving one load to the new buffer, and builds 12 of its 14 new flops from spare flops, which keeps it within the 1,000,000 um2 area goal (999,727 um2).
- The C stepping meets setup. Its spare flops join their banks' own gated leaves instead of taking a hold MUX2 on the bank's enable, and read nets are tapped where they have slack, so the pass gate's enable, which ended run 28's failing path, is no longer touched (the path table is in runs/30-release-1.2-development.rst). The worst hold of both steppings, +0.016 ns at fast, is a scan hop into a flop built from a spare.
- Still open: the C stepping changes all nine metal and via masks (Metal1 to Metal5, Via1 to Via4), as in run 28, because one shared tie net that its spares leave had a wire on Metal5. The kit's extra-rules DRC deck was started on all three GDS files of run 31 but had not finished after two hours, so release 1.2 has no extra-rules result (run 29's base passed it), and the stricter antenna deck was not run.

## Releases

| Release | Commit | Run of record | Rebuilt by |
|---|---|---|---|
| 1.2 | 939d701 | run 31 | `make signoff SIGNOFF_FLAGS=--release`, then `make handoff` |
| 1.1 | dd64eef | run 27 | the same, in a clone or worktree of dd64eef |
| 1.0 | 31ce55f | run 21 | the same, in a clone or worktree of 31ce55f (`make repair` alone gives its repaired block, run 22) |

How each release got there is in its run records (runs/runs.rst lists them all). The RTL is frozen at commit e936472, and from there on an RTL change needs a reason from a report, a review or a failing test. The sorter is built at depth 40, the accepted depth nearest the planned cell count, and even so the block has about 57,500 placed cells against the 31,000 of the plan (runs/01-trial-synthesis.rst).

## Deliverables

| Deliverable | Make target | Where |
|---|---|---|
| Base layout, netlist, timing and IR reports | `make signoff` (flow, routed repair, checks, sign-off) | `build/flow/repair/results/`, `build/signoff/jalousie/` |
| B stepping layout, netlist, reports | `make eco`, `make check-eco`, within `make signoff` | `build/eco/layout/results/`, `build/signoff/jalousie-eco/` |
| C stepping layout, netlist, reports | `make c-eco`, `make check-c-eco`, `make check-c-layers`, `make c-paths`, within `make signoff` | `build/c/layout/results/`, `build/signoff/jalousie-c/` |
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

It runs the model's tests, `signoff run signoff/jalousie.toml --only lock,design,bench,coverage,mutants`, the flow through placement with its constraint, supply and placement checks, `signoff run --early` on the placed database, and the floorplan, reset and scan checks, each with its bad case, and the bad cases of the spare report and the GDS layer comparison, in about 20 minutes. `make` builds the flow through placement, `make gds` the routed block, `make repair` the repaired block (both rounds), and `make signoff` the whole flow to GDS and the repair, then runs the project's own checks on the final netlist and layout and the full sign-off run, with the B and C steppings' layouts, checks and sign-off beside them, reporting every failed check at the end. `make signoff SIGNOFF_FLAGS=--release` applies the release bars to all three sign-off runs. After a sign-off run, `make power-classes` splits its power by cell class (`scripts/power_classes.py`), with the clock tree's buffers and dummy loads found by connectivity from `clk`, and its bad case `check-power-bad` is one of the project's checks in `make signoff`. Build results go to `build/`, which may be a link to a cache folder.
