name,figure,value
phasmid_dtu,bench_accept_latency_cycles,3
phasmid_dtu,bench_accept_spacing_cycles,2
phasmid_dtu,bench_decision_cycles,2
phasmid_dtu,bench_idle_end_ns,507633
phasmid_dtu,bench_idle_start_ns,497116
phasmid_dtu,bench_load_end_ns,406452
phasmid_dtu,bench_load_start_ns,91046.7
phasmid_dtu,cell_area_um2,583523
phasmid_dtu,core_area_um2,6.1423e+06
phasmid_dtu,die_area_um2,6.31618e+06
phasmid_dtu,excepted_endpoints,15488
phasmid_dtu,exceptions,16
phasmid_dtu,hold_slack_ns,0.101221
phasmid_dtu,max_delays_ns,62.475
phasmid_dtu,period_ns,12.475
phasmid_dtu,power_mw,53.7713
phasmid_dtu,setup_slack_ns,1.86416
phasmid_dtu,synth_cells,35016
phasmid_dtu,timed_endpoints,52701
phasmid_dtu,wire_length_um,3.64695e+06
phasmid_dtu_eco,bench_accept_latency_cycles,3
phasmid_dtu_eco,bench_accept_spacing_cycles,2
phasmid_dtu_eco,bench_decision_cycles,2
phasmid_dtu_eco,bench_idle_end_ns,507633
phasmid_dtu_eco,bench_idle_start_ns,497116
phasmid_dtu_eco,bench_load_end_ns,406452
phasmid_dtu_eco,bench_load_start_ns,91046.7
phasmid_dtu_eco,cell_area_um2,584730
phasmid_dtu_eco,core_area_um2,6.1423e+06
phasmid_dtu_eco,die_area_um2,6.31618e+06
phasmid_dtu_eco,excepted_endpoints,15488
phasmid_dtu_eco,exceptions,16
phasmid_dtu_eco,hold_slack_ns,0.080611
phasmid_dtu_eco,max_delays_ns,62.475
phasmid_dtu_eco,period_ns,12.475
phasmid_dtu_eco,power_mw,54.206
phasmid_dtu_eco,setup_slack_ns,1.6447
phasmid_dtu_eco,synth_cells,35016
phasmid_dtu_eco,timed_endpoints,52701
phasmid_dtu_eco,wire_length_um,3.65051e+06
phasmid_dtu_metal,bench_accept_latency_cycles,3
phasmid_dtu_metal,bench_accept_spacing_cycles,2
phasmid_dtu_metal,bench_decision_cycles,2
phasmid_dtu_metal,bench_idle_end_ns,507633
phasmid_dtu_metal,bench_idle_start_ns,497116
phasmid_dtu_metal,bench_load_end_ns,406452
phasmid_dtu_metal,bench_load_start_ns,91046.7
phasmid_dtu_metal,cell_area_um2,584730
phasmid_dtu_metal,core_area_um2,6.1423e+06
phasmid_dtu_metal,die_area_um2,6.31618e+06
phasmid_dtu_metal,excepted_endpoints,15490
phasmid_dtu_metal,exceptions,16
phasmid_dtu_metal,hold_slack_ns,0.080608
phasmid_dtu_metal,max_delays_ns,62.475
phasmid_dtu_metal,period_ns,12.475
phasmid_dtu_metal,power_mw,54.2148
phasmid_dtu_metal,setup_slack_ns,1.63215
phasmid_dtu_metal,synth_cells,33806
phasmid_dtu_metal,timed_endpoints,52705
phasmid_dtu_metal,wire_length_um,3.65271e+06
