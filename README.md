# Jalousie

Jalousie is the range-domain interference suppressor of a four-receiver automotive radar SoC. After the range FFT, a chirp from another radar raises the noise floor across a whole ramp. The block takes one range bin of four channels per clock on a 128-bit AXI4-Stream, finds each ramp's noise floor with an order statistic, decides whether the ramp was hit, and scales every bin by a Wiener gain built from a clean per-bin reference. It is one flat block, `jalousie`, in IHP SG13G2 at 137.5 MHz, with four single-port and four two-port SRAM macros.

![Routed layout](runs/routed.png)

The routed and repaired block of run 18 (runs/18-upper-tree-registers.rst: run 17's flow at c0af375, routed repair at 05414ab), drawn by `scripts/layout_picture.py`: macros in dark grey, registers coloured by unit (sorter orange, gain blue, gate pink, scalers green, reference slices cyan, input stage yellow-orange, output stage violet), and unnamed combinational cells in light grey. North is up. The four ramp buffers (pins down) face their reference macros (pins up) across the slice channels, with the spine between the two columns.

Two revisions ship. The base, `jalousie`, freezes the reference for a ramp that fails the gate. The B stepping, `jalousie-eco`, also freezes it for the next `hold_ramps` ramps, and is made by a scripted ECO on the base's routed block (doc/interface.rst, doc/integration.rst).

The B stepping on run 18's base gives SIGNOFF PASS. The base is not signed off: one endpoint misses hold by 23 ps at the fast corner. Release 1.0 has not been made (see Status).

## Targets and measured results

Base figures come from run 18: the flow to GDS of run 17 (`make signoff` from a fresh clone of c0af375 on a new machine, with `build/` linked to an empty folder, runs/17-run-of-record.rst), then the routed repair of 05414ab, the project's checks and `signoff run signoff/jalousie.toml --release` on a copy of that build (runs/18-upper-tree-registers.rst). B-stepping figures come from `make eco` and `make check-eco` on run 18's base and `signoff run signoff/jalousie-eco.toml --record` on the result, which gave SIGNOFF PASS (runs/18-upper-tree-registers.rst).

| Target | Required | Base, run 18 | Status | B stepping |
|---|---|---|---|---|
| `clk_core` setup, slow corner with 5% OCV | 7.27 ns, 0.22 ns uncertainty | +0.216 ns (`m_axis_tready` to `u_output.g_entry[1].data_q[68]`) | met | +0.215 ns |
| Hold, every corner | 0.05 ns uncertainty | +0.084 ns slow, +0.041 ns typ, -0.023 ns fast on one endpoint (`g_channel[3].u_scaler.delay_q[129]` to the scan input of `u_ramp_buffer.g_stage[2].stage_data_q[115]`) | **missed** at fast, pending | +0.086 / +0.041 / +0.004 ns, the base's miss repaired by the ECO's hold pass |
| `scan_clk`, shift mode | 40 ns | setup met with 33 ns to spare, hold as in `func` | met | met |
| Throughput | 256 cycles a ramp | 256 (`FIGURE cycles_per_ramp`) | met | 256 |
| Latency, last input to first output beat | 32 cycles | 31 in the workload run, 32 at worst over all runs | met, no margin | 31, 32 at worst |
| Port budgets (2.9 ns streams, 3.6 ns TREADYs, reset, test) | from the mean clock arrival | sign-off `sdc`, `constrained`, `exceptions` and port timing pass | met | met |
| Skew at port registers | the plan's 0.30 ns from the mean (sign-off: 500 ps with macros) | -0.280 to +0.190 ns at slow (`scripts/clock_report.tcl`), 0.283 ns in sign-off | met | as the base |
| SRAM clock lead | 0.80 plus or minus 0.15 ns | 0.718 to 0.846 ns on all twelve clock pins | met | as the base |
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
| DRC, LVS, antennas | clean | sign-off `drc`, `lvs`, `antenna` pass (the kit's extra rules run once on run 10's GDS, no marker, runs/16) | met | pass |
| RTL against the final netlist | proved or matched over random runs | `rtl`, `equiv` and `gatesim` pass | met | met against the patched RTL |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 11 of 11 runs, 100% lines and branches, 30 of 30 and 19 of 20 mutants | met | 12 of 12 runs, 100%, 30 of 30 and 19 of 20 |
| ECO size | at most 150 cells added or moved | | | 72 added, 0 moved, 0 resized, 391 nets rerouted (sign-off `frozen` and goals pass) |
| Cells | about 31,000 planned | 85,642 synthesized with ABC's buffers, 58,386 placed and routed (1,076,808 um2) | above plan, see runs/01-trial-synthesis.rst | 72 added, 5 removed (run 18's base) |

The design is flat, so there is no hierarchy to time flat.

## Status

The base is not signed off. Run 18 gives SIGNOFF FAIL with 29 checks passing and one failing, `slack`: the scan input of one ramp buffer stage register misses hold by 23 ps at the fast corner. `clocks` and `electrical` pass, and so does every project check with its bad case, the clock report included. The miss stands in signoff/pending with its figure and cause.

How the figures were made. The machine had been replaced, so run 17 started from nothing: `make signoff` from a fresh clone of c0af375, with `build/` linked to an empty folder, built synthesis to GDS, the routed repair, the checks and the sign-off run. It gave SIGNOFF FAIL on one open item, clock-pin slew on 11 registers hung on tree nets above the leaves across a macro from their buffer (runs/17-run-of-record.rst). A first fix that moved those tree buffers (f2d7149) broke hold by 1.8 ns and was reverted. The second (4c2f937, then 05414ab) moves such registers to a leaf on their side or behind a copy of their buffer. It ran as run 18 on a copy of run 17's build, so its flow to GDS is run 17's and only the repair and what follows ran at 05414ab. The project's checks ran with `make`, and the sign-off command ran from the main checkout (`--release`, with `flow_build` pointed at that build), so the lock was compared too. No single `make signoff` from a fresh clone of 05414ab has been run.

The routed repair now fixes the SRAM clock lead, the capacitance miss and the clock-pin slew of run 13 at their causes. The tree-stage split of run 12 was judged at global route and made setup, hold, slew and capacitance worse (runs/12-clock-leaves-tree.rst), so the moves stay in the routed repair. The standard-cell area growth from synthesis to sign-off is broken down by stage and class in runs/14-area-growth.rst.

The RTL is frozen at commit e936472. From there on an RTL change needs a reason from a report, a review or a failing test.

The B stepping is specified (doc/interface.rst), its RTL change is eco/hold-ramps.patch, its bench runs pass on the patched RTL (tb/README.rst), and `make eco` applies it to the routed base as a scripted ECO. On run 18's base it added 72 cells, removed 5 and moved none, and its hold repair, with a margin of 0, also mended the base's one hold miss. `make check-eco` passed (chains of 1,055 to 1,056 flops, reset clean). Its sign-off on that block, `signoff run signoff/jalousie-eco.toml --record` from the main checkout, gave SIGNOFF PASS with 30 checks passing, and wrote its row to runs/signoff.csv. It is signed off on a base that is not, and `--release` was not run for it. `make handoff-eco` wrote its hand-off views from that build. The base's views are not written while its sign-off fails. `make signoff` runs the ECO after the base.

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

It runs the model's tests, `signoff run signoff/jalousie.toml --only lock,design,bench,coverage,mutants`, the flow through placement with its constraint, supply and placement checks, `signoff run --early` on the placed database, and the floorplan, reset and scan checks, each with its bad case, in about 15 minutes. `make` builds the flow through placement, `make gds` the routed block, `make repair` the repaired block, and `make signoff` the whole flow to GDS and the repair, then runs the project's own checks on the final netlist and layout and the full sign-off run, reporting every failed check at the end. Build results go to `build/`, which may be a link to a cache folder.
