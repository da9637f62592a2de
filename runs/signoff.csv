name,figure,value
phasmid_dtu,bench_accept_latency_cycles,3
phasmid_dtu,bench_accept_spacing_cycles,2
phasmid_dtu,bench_decision_cycles,2
phasmid_dtu,bench_idle_end_ns,507633
phasmid_dtu,bench_idle_start_ns,497116
phasmid_dtu,bench_load_end_ns,406452
phasmid_dtu,bench_load_start_ns,91046.7
phasmid_dtu,cell_area_um2,624888
phasmid_dtu,core_area_um2,6.1423e+06
phasmid_dtu,die_area_um2,6.31618e+06
phasmid_dtu,excepted_endpoints,16204
phasmid_dtu,exceptions,16
phasmid_dtu,hold_slack_ns,0.050239
phasmid_dtu,max_delays_ns,62.475
phasmid_dtu,period_ns,12.475
phasmid_dtu,power_mw,53.7143
phasmid_dtu,setup_slack_ns,0.920251
phasmid_dtu,synth_cells,35420
phasmid_dtu,timed_endpoints,55275
phasmid_dtu,wire_length_um,4.12352e+06
phasmid_dtu_eco,bench_accept_latency_cycles,3
phasmid_dtu_eco,bench_accept_spacing_cycles,2
phasmid_dtu_eco,bench_decision_cycles,2
phasmid_dtu_eco,bench_idle_end_ns,507633
phasmid_dtu_eco,bench_idle_start_ns,497116
phasmid_dtu_eco,bench_load_end_ns,406452
phasmid_dtu_eco,bench_load_start_ns,91046.7
phasmid_dtu_eco,cell_area_um2,626397
phasmid_dtu_eco,core_area_um2,6.1423e+06
phasmid_dtu_eco,die_area_um2,6.31618e+06
phasmid_dtu_eco,excepted_endpoints,16204
phasmid_dtu_eco,exceptions,16
phasmid_dtu_eco,hold_slack_ns,0.110686
phasmid_dtu_eco,max_delays_ns,62.475
phasmid_dtu_eco,period_ns,12.475
phasmid_dtu_eco,power_mw,54.1684
phasmid_dtu_eco,setup_slack_ns,0.879452
phasmid_dtu_eco,synth_cells,35420
phasmid_dtu_eco,timed_endpoints,55275
phasmid_dtu_eco,wire_length_um,4.12451e+06
