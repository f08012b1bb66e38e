# Jalousie

Jalousie is the range-domain interference suppressor of a four-receiver automotive radar SoC. After the range FFT, a chirp from another radar raises the noise floor across a whole ramp. The block takes one range bin of four channels per clock on a 128-bit AXI4-Stream, finds each ramp's noise floor with an order statistic, decides whether the ramp was hit, and scales every bin by a Wiener gain built from a clean per-bin reference. It is one flat block, `jalousie`, in IHP SG13G2 at 137.5 MHz, with four single-port and four two-port SRAM macros.

![Routed layout](runs/routed.png)

The repaired base of release 1.3 (run 33, runs/33-release-1.3.rst), drawn by `scripts/layout_picture.py`: macros in dark grey, registers coloured by unit (sorter orange, gain blue, gate pink, scalers green, reference slices cyan, input stage yellow-orange, output stage violet), unnamed combinational cells in light grey, and the spare cells in black. North is up. The four ramp buffers (pins down) face their reference macros (pins up) across the slice channels, with the spine between the two columns.

Three revisions ship. The base, `jalousie`, freezes the reference for a ramp that fails the gate. The B stepping, `jalousie-eco`, also freezes it for the next `hold_ramps` ramps, and is made by a scripted ECO on the base's routed block. The C stepping, `jalousie-c`, also reports the ramps still held in `m_axis_tuser[6:4]`, and is made from the base's spare cells on the B stepping's block in metal and via layers alone (doc/interface.rst, doc/integration.rst, doc/plan.rst).

## Targets and measured results

Release 1.3 is commit 7978345: run 33 (runs/33-release-1.3.rst) is its run of record, and every 1.3 figure below comes from it. Release 1.2 is 939d701, with its figures from run 31 (runs/31-release-1.2.rst). Port skew and the SRAM lead are judged twice, by sign-off against its own bar and by the project's clock report (`make check-clock`) against the plan's tighter one.

| Target | Required | 1.2 base, run 31 | 1.3 base, run 33 | 1.3 B stepping | 1.3 C stepping |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS with the release bars | PASS | PASS | PASS (after its record was renewed, see run 33) | PASS (after its exception list was mended, see run 33) |
| No transfer at E0+1 of a reset | bench `reset`, `hold_reset` | missed (found later) | met | met | met |
| `clk_core` setup, slow corner with 5% OCV | 7.27 ns, 0.22 ns uncertainty | +0.232 ns | +0.283 ns | +0.283 ns | +0.085 ns (`reset_n_q` to a spare-built status flop) |
| Hold, slow / typical / fast | 0.05 ns uncertainty | +0.110 / +0.073 / +0.047 ns | +0.100 / +0.074 / +0.047 ns | +0.100 / +0.074 / +0.047 ns | +0.099 / +0.073 / +0.046 ns |
| `scan_clk`, shift mode | 40 ns | met, 32.96 ns to spare | met, 33.01 ns to spare | met, 33.01 ns to spare | met, 32.82 ns to spare |
| Throughput and latency | 256 cycles a ramp, at most 32 cycles | 256, 31 | 256, 31 | 256, 31 | 256, 31 |
| Port budgets (2.9 ns streams, 3.6 ns TREADYs, reset, test) | from the mean clock arrival | met | met | met | met |
| Port skew, sign-off | 0.5 ns | 0.212 ns | 0.179 ns | 0.181 ns | 0.181 ns |
| Port registers, plan (`make check-clock`) | every one within 0.30 ns of the mean | -0.181 to +0.192 ns | -0.189 to +0.145 ns | frozen | frozen |
| SRAM clock lead (`make check-clock`) | 0.80 plus or minus 0.15 ns | 0.634 to 0.806 ns, missed | 0.750 to 0.829 ns | frozen | frozen |
| Clock-pin slew | 150 ps at typical | 102.5 ps | 103.3 ps | 106.3 ps | 111.9 ps |
| Static IR drop, block's share | 12 mV (3%, 36 mV, per rail in all) | 1.83 mV | 1.36 mV | 1.36 mV | 1.36 mV |
| DRC, LVS, antennas | clean | pass | pass | pass | pass |
| Kit's extra-rules DRC deck | clean | not finished | not run | not run | not run |
| RTL against the final netlist | proved or matched | pass | pass | pass against its patched RTL | pass against its patched RTL |
| Bench, coverage, mutants | every run, 90% lines and branches, 26 of 30 and 14 of 20 mutants | pass | pass (100%, 100%, 30 of 30, 19 of 20) | pass | pass |
| Power at the workload | at most 145 mW | 133.56 mW | 133.44 mW | 127.87 mW | 127.78 mW |
| Clock-tree power (`make power-classes`) | at most 30 mW | 23.37 mW | 23.47 mW | | |
| Standard-cell area | at most 1,000,000 um2 | 999,116 um2 | 995,525 um2 | 996,220 um2 | 996,220 um2 |
| Registers and tree cells moved by the routed repair | none | none | none in either round | | |
| ECO size | at most 150 added or moved; none for the C stepping | | | 69 added, 13 removed, 1 resized, 0 moved (sign-off); 10 of the 14 new flops built from spare flops, all on existing leaves | 0 added, removed, resized or moved; 42 spares used, 115 nets routed again; nine masks (Metal1 to Metal5, Via1 to Via4) |
| Frozen check | B: ports, pins, outline, clock tree and placement; C: also every base layer | | | pass, with the 3 removed cells and 10 used spare flops named | pass, with the 14 spare flops that change leaf named |
| Spare cells (`make check-spares`) | every unit with a change of the B stepping's size within 200 um | 104 clusters | 98 clusters, 1,666 cells, every check passes | 10 spare flops used | 42 spares used; one status bit behind a hold MUX2 |
| Outline, pins, layers, macros | rectangle 1.6:1 at 53%, pin edges and order, Metal1 to Metal5 signals | met | met | frozen | frozen |
| Full scan, clock gating | every flop on one of eight chains, every bank gated | 8,636 flops | 8,624 flops (196 spare), 8 chains of 1,078, 67 clock gates | 8,628 flops in 8 chains of 1,078 to 1,079 | the same chains |
| Cells | about 31,000 planned | 57,488 placed | 57,647 placed | | |

The design is flat, so there is no hierarchy to time flat. The bench and its case files are locked. Release 1.3 runs the locked bench that checks the ports from E0+1 of every reset, which release 1.2's RTL fails; the C stepping runs it from a project root of its own, with its own cases (doc/c_stepping_bench.rst).

## Closed and open

Release 1.3 repairs the reset window. The registers behind `s_axis_tready`, `m_axis_tvalid` and `m_axis_tlast` clear one edge after the reset register samples `rst_n` low, so a beat could be transferred on either stream at E0+1. These outputs are now ANDed with the reset register's output (547cadf), in the base RTL and so in every revision, and the interface specification allows a transfer at E0 alone. In run 33:

- All three revisions give SIGNOFF PASS with the release bars, the base with 30 checks passed, the B stepping with 31 and the C stepping with 30, `lock` and `record` judged (`lock` reads N/A in the C stepping's own project root). The B stepping's first sign-off failed `record` alone, because its ECO size moved from 72 to 69 cells, and the C stepping's failed `frozen` alone, because its exception list named the spare flop that stays on its root leaf. Both passed on the same build once the record was renewed and the name removed.
- The first build of the repair (run 32) missed the 1,000,000 um2 goal by 4,036 um2, because its tree came out two levels deeper and needed 1,855 delay pads. The pads are now the smallest buffer (same delay, four fifths of the area) and the spare lattice is 180 um instead of 160 um, which gave 995,525 um2 (runs/32-reset-repair-base.rst).
- The B stepping's frozen check now keeps the placement, and both steppings name the spare flops that they use instead of excepting every spare flop. The integration notes give the chain lengths, the C stepping and `scan_en`'s timing on each revision's final layout (`make scan-enable`).
- Every project check passes with its bad case, the clock report now included, so signoff/pending is empty. The reset check's sink now waits four edges after reset, and the clock report's bad case finds its register by name, since the reset mask put a gate between the port and its register.
- Still open: the C stepping changes all nine metal and via masks (Metal1 to Metal5, Via1 to Via4), and one of its status bits stands behind a hold MUX2 because the B stepping took the spare flops near `u_gate` (DR-54). The kit's extra-rules DRC deck and the stricter antenna deck were not run on release 1.3.

## Releases

| Release | Commit | Run of record | Rebuilt by |
|---|---|---|---|
| 1.3 | 7978345 | run 33 | `make signoff SIGNOFF_FLAGS=--release`, then `make handoff` |
| 1.2 | 939d701 | run 31 | the same, in a clone or worktree of 939d701 |
| 1.1 | dd64eef | run 27 | the same, in a clone or worktree of dd64eef |
| 1.0 | 31ce55f | run 21 | the same, in a clone or worktree of 31ce55f (`make repair` alone gives its repaired block, run 22) |

How each release got there is in its run records (runs/runs.rst lists them all). The RTL was frozen at commit e936472 and has changed since only with a reason from a failing test, most recently the reset mask of release 1.3. The sorter is built at depth 40, the accepted depth nearest the planned cell count, and even so the block has about 57,600 placed cells against the 31,000 of the plan (runs/01-trial-synthesis.rst).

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

It runs the model's tests, `signoff run signoff/jalousie.toml --only lock,design,bench,coverage,mutants`, the flow through placement with its constraint, supply and placement checks, `signoff run --early` on the placed database, and the floorplan, reset and scan checks, each with its bad case, and the bad cases of the spare report and the GDS layer comparison, in about 20 minutes. `make` builds the flow through placement, `make gds` the routed block, `make repair` the repaired block (both rounds), and `make signoff` the whole flow to GDS and the repair, then runs the project's own checks on the final netlist and layout and the full sign-off run, with the B and C steppings' layouts, checks and sign-off beside them, reporting every failed check at the end. `make signoff SIGNOFF_FLAGS=--release` applies the release bars to all three sign-off runs. After a sign-off run, `make power-classes` splits its power by cell class (`scripts/power_classes.py`), with the clock tree's buffers and dummy loads found by connectivity from `clk`, and its bad case `check-power-bad` is one of the project's checks in `make signoff`. `make scan-enable` times a change of `scan_en` at the pin on each revision's final layout, for the integration notes. Build results go to `build/`, which may be a link to a cache folder.
