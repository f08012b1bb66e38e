name,figure,value
jalousie,bench_cycles_per_ramp,256
jalousie,bench_ramp_latency_cycles,31
jalousie,cell_area_um2,958640
jalousie,core_area_um2,2.83505e+06
jalousie,die_area_um2,2.91066e+06
jalousie,excepted_endpoints,0
jalousie,exceptions,2
jalousie,hold_slack_ns,0.045932
jalousie,period_ns,7.27
jalousie,power_mw,129.182
jalousie,setup_slack_ns,0.179927
jalousie,synth_cells,85642
jalousie,timed_endpoints,35184
jalousie,wire_length_um,2.85951e+06
jalousie-eco,bench_cycles_per_ramp,256
jalousie-eco,bench_ramp_latency_cycles,31
jalousie-eco,cell_area_um2,960113
jalousie-eco,core_area_um2,2.83505e+06
jalousie-eco,die_area_um2,2.91066e+06
jalousie-eco,eco_cells,85
jalousie-eco,excepted_endpoints,0
jalousie-eco,exceptions,2
jalousie-eco,hold_slack_ns,0.041165
jalousie-eco,period_ns,7.27
jalousie-eco,power_mw,123.652
jalousie-eco,setup_slack_ns,0.179292
jalousie-eco,synth_cells,86377
jalousie-eco,timed_endpoints,35240
jalousie-eco,wire_length_um,2.86808e+06
