# Jalousie

Jalousie is the range-domain interference suppressor of a four-receiver automotive radar SoC. After the range FFT, a chirp from another radar raises the noise floor across a whole ramp. The block takes one range bin of four channels per clock on a 128-bit AXI4-Stream, finds each ramp's noise floor with an order statistic, decides whether the ramp was hit, and scales every bin by a Wiener gain built from a clean per-bin reference. It is one flat block, `jalousie`, in IHP SG13G2 at 137.5 MHz, with four single-port and four two-port SRAM macros.

![Routed layout](runs/routed.png)

The routed and repaired block of the run of record (runs/10-port-registers.rst: flow to GDS at commit e936472 from a clean checkout, routed repair at 5fed798), drawn by `scripts/layout_picture.py`: macros in dark grey, registers coloured by unit (sorter orange, gain blue, gate pink, scalers green, reference slices cyan, input stage yellow-orange, output stage violet), and unnamed combinational cells in light grey. North is up. The four ramp buffers (pins down) face their reference macros (pins up) across the slice channels, with the spine between the two columns.

## Targets and measured results

Routed figures come from run 10: `make signoff` on that block, which runs the project's own checks on its final netlist and layout and `signoff run signoff/jalousie.toml` on the repaired database (runs/10-port-registers.rst). Bench, coverage and mutants come from the same runs.

| Target | Required | Measured | Status |
|---|---|---|---|
| `clk_core` setup, slow corner with 5% OCV | 7.27 ns, 0.22 ns uncertainty | +0.149 ns (`m_axis_tready` to an output entry's clock-gate enable) | met |
| Hold, every corner | 0.05 ns uncertainty | +0.142 ns slow, +0.086 ns typ, +0.027 ns fast (output hold on `m_axis_tdata[54]`) | met |
| `scan_clk`, shift mode | 40 ns | setup met with over 32 ns to spare, hold as in `func` | met |
| Throughput | 256 cycles a ramp | 256 (`FIGURE cycles_per_ramp`) | met |
| Latency, last input to first output beat | 32 cycles | 31 in the workload run, 32 at worst over all runs | met, no margin |
| Port budgets (2.9 ns streams, 3.6 ns TREADYs, reset, test) | from the mean clock arrival | sign-off `sdc`, `constrained`, `exceptions` and port timing pass | met |
| Skew at port registers | the plan's 0.30 ns from the mean (sign-off: 500 ps with macros) | -0.261 to +0.260 ns at slow (`scripts/clock_report.tcl`), 0.265 ns in sign-off | met |
| SRAM clock lead | 0.80 plus or minus 0.15 ns | 0.71 to 0.84 ns on all twelve clock pins | met |
| Clock-pin slew | 150 ps at typical | 112 ps at worst | met |
| Slew, capacitance, fanout | Liberty and SDC limits | none over at any corner (worst 290.4 fF of 300, 0.549 ns of 0.595) | met |
| Room for the B stepping on u_gate clock leaves | at most 7 sinks a leaf | 155 leaves, at most 7 sinks, 313 free | met |
| Full scan | every flop a scan flop, eight chains | 8,428 scan flops in 8 chains of 1,053 to 1,054, shift simulated on the final netlist (`scripts/scan_shift.py`) | met |
| Clock gating | every register bank with an enable | 67 `sg13g2_slgcp_1` clock gates | met |
| Outline | rectangle 1.6:1 at 53% | core 2130.72 x 1330.56 um (1.601), die 2150.88 x 1353.24 um, start 53.0% | met |
| Macro area goal | at least 757,000 um2 | 757,789 um2 | met |
| Pin edges and order | streams north in pin-order file order, clock, reset and scan west | checked by `scripts/check_floorplan.py` | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 empty | sign-off `routing` passes with Metal5 as top signal layer and TopMetal1 as top supply layer | met |
| Static IR drop | 3% (36 mV) per rail | 0.17% (2.05 mV) with feed points at the SoC's TopMetal2 crossings 100 um apart, at 167 mW | met |
| DRC, LVS, antennas | clean | sign-off `drc`, `lvs`, `antenna` pass (main rules, the kit's extra rules left out above 10,000 cells) | met |
| RTL against the final netlist | proved or matched over random runs | 8,571 of 8,578 registers proved, 7 matched over 64 random runs of 20,000 cycles; `equiv` and `gatesim` pass | met |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 11 of 11 runs, 100% lines and branches, 30 of 30 and 19 of 20 mutants (the control survivor no input can reach, see tb/README.rst) | met |
| Cells | about 31,000 planned | 85,642 synthesized with ABC's buffers, 58,398 placed and routed | above plan, see runs/01-trial-synthesis.rst |

The design is flat, so there is no hierarchy to time flat.

## Status

The block is signed off at the targets. `make signoff` at commit 8048558, on the repaired block of run 10, gives SIGNOFF PASS (30 checks pass, and `frozen`, `rebuilt`, `levels` and `faults` have nothing to judge in this design), and every project check passes with its bad case. Nothing is pending, so signoff/pending has been removed.

Timing, slew and capacitance were closed by a repair stage on the routed block (`make repair`, `flow/routed_repair.tcl`). It reads the flow's extraction scaled to sign-off's slow and fast RC corners, moves clock-leaf registers and buffers that stand across a macro from their leaf, makes weak drivers stronger, sets the SRAM clock lead and the output stage's clock trees back to the plan, and repairs hold and setup (runs/07 to 10).

Run 10 was not one `make signoff` from a clean checkout. A fresh clone at e936472 built the flow to GDS, and `make signoff` at the later commits found the flow's stages up to date by the content of their inputs and ran only the repair, the project's checks and the sign-off command on that build. That build had also been brought back by hand after a failed global route (runs/08). The flow has since changed (sign-off's corner capacitance in the flow, the outline fixed as numbers, clock leaves split at the tree, a full global route after the global-route repair, runs 11 and 12), and a new run of record from a clean clone is in progress; until it is recorded here, the figures above are run 10's.

The RTL is frozen at commit e936472. From there on an RTL change needs a reason from a report, a review or a failing test. The B stepping is specified (doc/interface.rst), its RTL change is eco/hold-ramps.patch, its bench runs pass on the patched RTL (tb/README.rst), and `make eco` applies it to the routed base as a scripted ECO. On run 10's base it added 76 cells and moved none, and its sign-off passed every check but `record` (runs/15-eco.rst). It has not yet been run on the new base.

The sorter is built at depth 40, the accepted depth nearest the planned cell count, and even so the block has about 58,000 cells against the 31,000 of the plan (runs/01-trial-synthesis.rst). The latency budget of 32 cycles is fully used after the pipelining that placement called for (runs/02-placement-timing.rst).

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
