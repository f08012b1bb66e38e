# Jalousie

Jalousie is the range-domain interference suppressor of a four-receiver automotive radar SoC. After the range FFT, a chirp from another radar raises the noise floor across a whole ramp. The block takes one range bin of four channels per clock on a 128-bit AXI4-Stream, finds each ramp's noise floor with an order statistic, decides whether the ramp was hit, and scales every bin by a Wiener gain built from a clean per-bin reference. It is one flat block, `jalousie`, in IHP SG13G2 at 137.5 MHz, with four single-port and four two-port SRAM macros.

![Placed layout](runs/placed.png)

The placed block at commit 31b865b (clean-checkout run of `make ci`), drawn by `scripts/layout_picture.py`: macros in dark grey, registers coloured by unit (sorter orange, gain blue, gate pink, scalers green, reference slices cyan, input stage yellow-orange, output stage violet), and unnamed combinational cells in light grey. North is up. The four ramp buffers (pins down) face their reference macros (pins up) across the slice channels, with the spine between the two columns.

## Targets and measured results

Every figure below comes from one clean-checkout run of `make ci` at commit 31b865b (bench, coverage and mutants from `signoff run --only lock,design,bench,coverage,mutants`, layout figures from the flow's placed database and `scripts/check_floorplan.py`), unless the row says otherwise. Timing before the clock tree uses ideal clocks and placement parasitics, so it is an estimate of the routed result.

| Target | Required | Measured | Status |
|---|---|---|---|
| `clk_core` setup, slow corner with 5% OCV | 7.27 ns, 0.22 ns uncertainty | WNS -0.002 ns, TNS -0.002 ns after placement | placement bar (-0.36 ns) met; not routed |
| Hold, slow and fast corners | 0.05 ns uncertainty | -0.733 ns slow, -0.306 ns fast after placement, 410 of 508 SRAM input pins (before the 0.8 ns SRAM clock lead) | open, clock tree stage |
| `scan_clk` (shift mode) | 40 ns | constraints checked by `signoff --early`; not timed on a tree | open |
| Throughput | 256 cycles a ramp | 256 (`FIGURE cycles_per_ramp`, workload run) | met |
| Latency, last input to first output beat | 32 cycles | 31 in the workload run, 32 at worst over all runs (edges run) | met, no margin |
| Port budgets (2.9 ns streams, 3.6 ns TREADYs, reset, test) | in the SDC, from the mean clock arrival | `signoff --early`: sdc, constrained and exceptions pass in both modes | met before routing |
| Full scan | every flop a scan flop, eight chains | 8,428 scan flops; chains not stitched | open |
| Clock gating | every register bank with an enable | 67 `sg13g2_slgcp_1` clock gates | met in the RTL |
| Outline | rectangle 1.6:1 at 53% | core 2128.80 x 1330.56 um (1.600), start 53.0% (743,075 um2 cells, 757,789 um2 macros) | met |
| Macro area goal | at least 757,000 um2 | 757,789 um2 | met |
| Pin edges and order | streams north in the pin-order file, clock, reset and scan west | 295 north pins in order, west pins checked | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 empty | flow settings and grid script checked | met in settings; not routed |
| Static IR drop | 3% (36 mV) per rail | not measured | open |
| DRC, LVS, antennas | clean | not run | open |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 11 of 11 runs, 100% lines, 100% branches, mutants pass both bars (one control survivor that no input can reach, see tb/README.rst) | met |
| Placed cells | about 31,000 planned | 53,042 placed instances, 59.4% placed utilization | above plan, see runs/01-trial-synthesis.rst |

## Status

The block is not signed off. The RTL, specification, model and bench are complete, and the full-size design is placed with setup met at the slow corner before the clock tree. Closed so far: function and throughput (bench, coverage, mutants), the floorplan targets, the port budgets before routing, and setup at placement. Open: scan stitching, the clock tree with the SRAM clock lead, hold at both corners, routing, GDS, IR drop, DRC and LVS, and the whole `signoff run`. The B stepping has not been started.

The sorter is built at depth 40, the accepted depth nearest the planned cell count, and even so the block has about 53,000 placed cells against the 31,000 of the plan (runs/01-trial-synthesis.rst). The latency budget of 32 cycles is fully used after the pipelining that placement called for (runs/02-placement-timing.rst).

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

It runs the model's tests, `signoff run signoff/jalousie.toml --only lock,design,bench,coverage,mutants`, the flow through placement with its constraint, supply and placement checks, `signoff run --early` on the placed database, and the floorplan, reset and scan checks, each with its bad case. `make` builds the flow through placement. Build results go to `build/`, which may be a link to a cache folder.
