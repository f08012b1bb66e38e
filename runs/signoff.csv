name,figure,value
jalousie,bench_cycles_per_ramp,256
jalousie,bench_ramp_latency_cycles,31
jalousie,cell_area_um2,997243
jalousie,core_area_um2,2.83505e+06
jalousie,die_area_um2,2.91066e+06
jalousie,excepted_endpoints,0
jalousie,exceptions,2
jalousie,hold_slack_ns,0.044468
jalousie,period_ns,7.27
jalousie,power_mw,133.479
jalousie,setup_slack_ns,0.131116
jalousie,synth_cells,85642
jalousie,timed_endpoints,35600
jalousie,wire_length_um,2.94314e+06
jalousie-c,bench_cycles_per_ramp,256
jalousie-c,bench_ramp_latency_cycles,31
jalousie-c,cell_area_um2,1.00061e+06
jalousie-c,core_area_um2,2.83505e+06
jalousie-c,die_area_um2,2.91066e+06
jalousie-c,excepted_endpoints,0
jalousie-c,exceptions,2
jalousie-c,hold_slack_ns,0.036882
jalousie-c,metal_only_cells,0
jalousie-c,period_ns,7.27
jalousie-c,power_mw,127.931
jalousie-c,setup_slack_ns,0.189283
jalousie-c,synth_cells,85662
jalousie-c,timed_endpoints,35692
jalousie-c,wire_length_um,2.96878e+06
jalousie-eco,bench_cycles_per_ramp,256
jalousie-eco,bench_ramp_latency_cycles,31
jalousie-eco,cell_area_um2,998722
jalousie-eco,core_area_um2,2.83505e+06
jalousie-eco,die_area_um2,2.91066e+06
jalousie-eco,eco_cells,72
jalousie-eco,excepted_endpoints,0
jalousie-eco,exceptions,2
jalousie-eco,hold_slack_ns,0.045281
jalousie-eco,period_ns,7.27
jalousie-eco,power_mw,127.937
jalousie-eco,setup_slack_ns,0.130451
jalousie-eco,synth_cells,86377
jalousie-eco,timed_endpoints,35656
jalousie-eco,wire_length_um,2.9521e+06
