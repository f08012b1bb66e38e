name,figure,value
jalousie,bench_cycles_per_ramp,256
jalousie,bench_ramp_latency_cycles,31
jalousie,cell_area_um2,995525
jalousie,core_area_um2,2.83505e+06
jalousie,die_area_um2,2.91066e+06
jalousie,excepted_endpoints,0
jalousie,exceptions,2
jalousie,hold_slack_ns,0.046952
jalousie,period_ns,7.27
jalousie,power_mw,133.436
jalousie,setup_slack_ns,0.283221
jalousie,synth_cells,86086
jalousie,timed_endpoints,35576
jalousie,wire_length_um,2.93143e+06
jalousie-c,bench_cycles_per_ramp,256
jalousie-c,bench_ramp_latency_cycles,31
jalousie-c,cell_area_um2,996220
jalousie-c,core_area_um2,2.83505e+06
jalousie-c,die_area_um2,2.91066e+06
jalousie-c,excepted_endpoints,0
jalousie-c,exceptions,2
jalousie-c,hold_slack_ns,0.046441
jalousie-c,metal_only_cells,0
jalousie-c,period_ns,7.27
jalousie-c,power_mw,127.783
jalousie-c,setup_slack_ns,0.085094
jalousie-c,synth_cells,85817
jalousie-c,timed_endpoints,35648
jalousie-c,wire_length_um,2.95489e+06
jalousie-eco,bench_cycles_per_ramp,256
jalousie-eco,bench_ramp_latency_cycles,31
jalousie-eco,cell_area_um2,996220
jalousie-eco,core_area_um2,2.83505e+06
jalousie-eco,die_area_um2,2.91066e+06
jalousie-eco,eco_cells,69
jalousie-eco,excepted_endpoints,0
jalousie-eco,exceptions,2
jalousie-eco,hold_slack_ns,0.046932
jalousie-eco,period_ns,7.27
jalousie-eco,power_mw,127.868
jalousie-eco,setup_slack_ns,0.283402
jalousie-eco,synth_cells,86296
jalousie-eco,timed_endpoints,35612
jalousie-eco,wire_length_um,2.94161e+06
