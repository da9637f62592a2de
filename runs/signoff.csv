name,figure,value
phasmid_dtu,bench_accept_latency_cycles,3
phasmid_dtu,bench_accept_spacing_cycles,2
phasmid_dtu,bench_decision_cycles,2
phasmid_dtu,bench_idle_end_ns,512948
phasmid_dtu,bench_idle_start_ns,502430
phasmid_dtu,bench_load_end_ns,409532
phasmid_dtu,bench_load_start_ns,94090.9
phasmid_dtu,cell_area_um2,576139
phasmid_dtu,core_area_um2,6.1423e+06
phasmid_dtu,die_area_um2,6.31618e+06
phasmid_dtu,excepted_endpoints,15338
phasmid_dtu,exceptions,16
phasmid_dtu,hold_slack_ns,0.124843
phasmid_dtu,max_delays_ns,62.475
phasmid_dtu,period_ns,12.475
phasmid_dtu,power_mw,53.1347
phasmid_dtu,setup_slack_ns,1.99646
phasmid_dtu,synth_cells,33932
phasmid_dtu,timed_endpoints,52753
phasmid_dtu,wire_length_um,3.57684e+06
