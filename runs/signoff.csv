name,figure,value
jalousie,bench_cycles_per_ramp,256
jalousie,bench_ramp_latency_cycles,31
jalousie,cell_area_um2,1.07944e+06
jalousie,core_area_um2,2.83505e+06
jalousie,die_area_um2,2.91066e+06
jalousie,excepted_endpoints,0
jalousie,exceptions,2
jalousie,hold_slack_ns,0.027024
jalousie,period_ns,7.27
jalousie,power_mw,166.813
jalousie,setup_slack_ns,0.149435
jalousie,synth_cells,85642
jalousie,timed_endpoints,35184
jalousie,wire_length_um,2.94426e+06
jalousie-eco,bench_cycles_per_ramp,256
jalousie-eco,bench_ramp_latency_cycles,31
jalousie-eco,cell_area_um2,1.07815e+06
jalousie-eco,core_area_um2,2.83505e+06
jalousie-eco,die_area_um2,2.91066e+06
jalousie-eco,eco_cells,72
jalousie-eco,excepted_endpoints,0
jalousie-eco,exceptions,2
jalousie-eco,hold_slack_ns,0.004337
jalousie-eco,period_ns,7.27
jalousie-eco,power_mw,158.993
jalousie-eco,setup_slack_ns,0.214858
jalousie-eco,synth_cells,86377
jalousie-eco,timed_endpoints,35240
jalousie-eco,wire_length_um,3.00189e+06
