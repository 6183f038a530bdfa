name,figure,value
scarba,bench_group_cycles,205
scarba,bench_mark_acq_cycles,4
scarba,bench_sector_latency_cycles,1261
scarba,cell_area_um2,836288
scarba,core_area_um2,2.21825e+06
scarba,die_area_um2,4.91066e+06
scarba,excepted_endpoints,988
scarba,exceptions,28
scarba,hold_slack_ns,0.076254
scarba,max_delays_ns,136.598
scarba,multicycles,2
scarba,period_ns,7.299
scarba,power_mw,24.7986
scarba,setup_slack_ns,0.118639
scarba,synth_cells,35520
scarba,timed_endpoints,35905
scarba,wire_length_um,2.78366e+06
