First full pass to GDS and sign-off
===================================

Routed from the clock tree database of run 03 (flow at commit 6d13e03, RTL f8f3672). Global routing and its repair come from a trial of the routing stage whose settings were changed again before they were committed, so this database cannot be rebuilt exactly from the repository. Detailed routing on six threads, one round of antenna repair, plain fill cells and the GDS followed with the committed settings (build ``lead-route``). Sign-off ran on it with ``signoff run signoff/jalousie.toml -D flow_build=build/lead-route -j 7 --record`` in 11 minutes.

Global routing had no overflow. Detailed routing went from 14,094 violations in its first iteration to 0 in its seventh, and six antenna violations were repaired with diodes and routed again. The flow's own final report read -0.26 ns of setup at the slow corner and -0.17 ns of hold at the fast one.

Sign-off verdict: FAIL, 25 checks passed, 4 failed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  rtl          5 of 6 items passed
   FAIL  slack        21 of 30 items passed
   FAIL  clocks       8 of 10 items passed
   FAIL  electrical   7 of 19 items passed
   figures: power_mw=165.32 setup_slack_ns=-0.59141 hold_slack_ns=-0.14993 core_area_um2=2.8325e+06

The failures and their causes:

* slack: setup -0.59 ns at the slow corner on 30 endpoints, worst from ``u_output.advance`` to the enable of a scaler's clock gate. A clock gate's clock arrives early, so its enable has less time than a flop's data, and ``advance`` reaches about 60 gates across the die from one register. Hold misses by up to 0.15 ns at the fast corner on 188 endpoints, most of them scan-shift paths (Q to SCD) whose wires grew in routing, and by 9 ps on nine ``m_axis_tdata`` outputs. The flow's repair at global route did not see these, because its estimates differ from the extracted wires.
* electrical: no repair ran on the routed wires, so long nets kept weak drivers. The worst are lane 3's SRAM write data (slew 3.17 ns at the slow corner against 0.60) and 44 nets over 300 fF.
* clocks: 55 clock pins of lane 3's pairing registers see 382 ps of slew at the typical corner against 150 ps, on one long leaf net.
* rtl: 582 of 7,682 registers differ from the RTL or have no partner by name. The scaler delay lines come out of synthesis under other names (``delay_q[0][100]`` for the RTL's ``delay_q[7][30]``), which leaves their fan-out unproved, and the magnitude unit's carry-save registers, the gain's first divider stage and the gate's operand pairs are reported as different. ``equiv`` against the synthesized netlist and the bench on both netlists (``gatesim``) pass, so the netlist's behaviour at the ports agrees with the RTL on every bench run. Keeping register names through synthesis is the next step here.

The project's own checks on the same netlist pass: ``scripts/scan_shift.py`` traces eight chains of 1,053 to 1,054 flops that hold all 8,428 flops and shift at their traced length, and ``scripts/reset_xcheck.py`` sees no unknown control output in 579 cycles from the second reset edge.

The failing items stand in signoff/pending. Repair on the routed database (slew, capacitance, setup and hold on extracted parasitics, then routing only the touched nets) is the next stage.
