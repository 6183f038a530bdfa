name,figure,value
scarba,bench_group_cycles,205
scarba,bench_mark_acq_cycles,4
scarba,bench_sector_latency_cycles,1260
scarba,cell_area_um2,833501
scarba,core_area_um2,2.27247e+06
scarba,die_area_um2,4.99076e+06
scarba,excepted_endpoints,1030
scarba,exceptions,29
scarba,hold_slack_ns,0.049079
scarba,max_delays_ns,136.598
scarba,multicycles,2
scarba,period_ns,7.299
scarba,power_mw,24.6846
scarba,setup_slack_ns,0.120319
scarba,synth_cells,34946
scarba,timed_endpoints,35690
scarba,wire_length_um,2.75926e+06
