# Jalousie

Jalousie is the range-domain interference suppressor of a four-receiver automotive radar SoC. After the range FFT, a chirp from another radar raises the noise floor across a whole ramp. The block takes one range bin of four channels per clock on a 128-bit AXI4-Stream, finds each ramp's noise floor with an order statistic, decides whether the ramp was hit, and scales every bin by a Wiener gain built from a clean per-bin reference. It is one flat block, `jalousie`, in IHP SG13G2 at 137.5 MHz, with four single-port and four two-port SRAM macros.

![Routed layout](runs/routed.png)

The routed block of the first full pass, built by the committed flow (commit a8313ef, RTL f8f3672, build `flow`) and drawn by `scripts/layout_picture.py`: macros in dark grey, registers coloured by unit (sorter orange, gain blue, gate pink, scalers green, reference slices cyan, input stage yellow-orange, output stage violet), and unnamed combinational cells in light grey. North is up. The four ramp buffers (pins down) face their reference macros (pins up) across the slice channels, with the spine between the two columns.

## Targets and measured results

Routed figures come from `signoff run signoff/jalousie.toml` on that block (runs/06-committed-flow-signoff.rst), the project's own checks on its final netlist, and the flow's stage reports. Bench, coverage and mutants come from the clean-checkout run of `make ci` at commit 2587585, which the sign-off run repeated with the same result.

| Target | Required | Measured | Status |
|---|---|---|---|
| `clk_core` setup, slow corner with 5% OCV | 7.27 ns, 0.22 ns uncertainty | -0.76 ns on 31 of 17,427 endpoints (split sample to the reference update in slice 0) | open |
| Hold, every corner | 0.05 ns uncertainty | -0.106 ns slow, -0.058 ns fast on up to 16 scan-shift endpoints; every SRAM input met | open |
| `scan_clk`, shift mode | 40 ns | setup met; hold as above | open |
| Throughput | 256 cycles a ramp | 256 (`FIGURE cycles_per_ramp`) | met |
| Latency, last input to first output beat | 32 cycles | 31 in the workload run, 32 at worst over all runs | met, no margin |
| Port budgets (2.9 ns streams, 3.6 ns TREADYs, reset, test) | from the mean clock arrival | sign-off `sdc`, `constrained`, `exceptions` and output timing pass | met |
| Skew at port registers | the plan's 0.30 ns (sign-off: 500 ps with macros) | -0.352 to +0.305 ns of the mean at slow (`scripts/clock_report.tcl`); sign-off's own bar met | open (plan) |
| SRAM clock lead | 0.80 plus or minus 0.15 ns | 0.80 to 0.93 ns after the tree; 1.03 to 1.40 ns on three macros after routing | open |
| Clock-pin slew | 150 ps at typical | 379 ps on 49 pins of one leaf net | open |
| Slew, capacitance, fanout | Liberty and SDC limits | 26 pins over slew, 30 over capacitance at slow | open |
| Full scan | every flop a scan flop, eight chains | 8,428 scan flops in 8 chains of 1,053 to 1,054, shift simulated on the final netlist (`scripts/scan_shift.py`) | met |
| Clock gating | every register bank with an enable | 67 `sg13g2_slgcp_1` clock gates | met |
| Outline | rectangle 1.6:1 at 53% | core 2128.80 x 1330.56 um (1.600), start 53.0% | met |
| Macro area goal | at least 757,000 um2 | 757,789 um2 | met |
| Pin edges and order | streams north in pin-order file order, clock, reset and scan west | checked by `scripts/check_floorplan.py` | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 empty | sign-off `routing` passes with Metal5 as top signal layer and TopMetal1 as top supply layer | met |
| Static IR drop | 3% (36 mV) per rail | 0.20% (2.4 mV) with feed points at the SoC's TopMetal2 crossings 100 um apart, at 166 mW | met |
| DRC, LVS, antennas | clean | sign-off `drc`, `lvs`, `antenna` pass (main rules, the kit's extra rules left out above 10,000 cells) | met |
| RTL against the final netlist | proved or matched over random runs | 582 of 7,682 registers differ or have no partner by name; `equiv` and `gatesim` pass | open |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 11 of 11 runs, 100% lines and branches, both mutant bars met (one control survivor that no input can reach, see tb/README.rst) | met |
| Placed cells | about 31,000 planned | 53,042 at placement, 57,979 routed | above plan, see runs/01-trial-synthesis.rst |

The design is flat, so there is no hierarchy to time flat.

## Status

The block is not signed off: the sign-off run ends in SIGNOFF FAIL on four checks, each listed in signoff/pending with its figure and cause, with the project's clock report as a fifth open item. Closed: function, throughput and latency, coverage and mutants, the floorplan and scan targets, equivalence to the synthesized netlist, gate-level simulation, DRC, LVS, antennas, static IR drop and the four-state reset check. Open: setup and hold on the routed wires, slew and capacitance, one clock leaf's slew, the skew and SRAM clock lead after routing, and the register-by-register match against the RTL. The next stage is repair on the routed database, whose first trial made setup worse (runs/05-routed-repair-trial.rst). `make signoff` has not yet been run end to end from a clean checkout. The RTL is not frozen yet, and the B stepping has not been started.

The sorter is built at depth 40, the accepted depth nearest the planned cell count, and even so the block has about 57,000 cells against the 31,000 of the plan (runs/01-trial-synthesis.rst). The latency budget of 32 cycles is fully used after the pipelining that placement called for (runs/02-placement-timing.rst).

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

It runs the model's tests, `signoff run signoff/jalousie.toml --only lock,design,bench,coverage,mutants`, the flow through placement with its constraint, supply and placement checks, `signoff run --early` on the placed database, and the floorplan, reset and scan checks, each with its bad case, in about 15 minutes. `make` builds the flow through placement, `make gds` the routed block, and `make signoff` the whole flow to GDS with the project's own checks on the final netlist and the full sign-off run. Build results go to `build/`, which may be a link to a cache folder.
