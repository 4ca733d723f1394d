name,figure,value
smvd,bench_candidate_cycles,32
smvd,bench_lanes,4
smvd,candidate_cycles_times_lanes,128
smvd,cell_area_um2,9284.97
smvd,core_area_um2,26210.8
smvd,die_area_um2,26958.4
smvd,excepted_endpoints,1890
smvd,exceptions,22
smvd,hold_slack_ns,-0.120051
smvd,max_delays_ns,11.3
smvd,period_ns,1
smvd,setup_slack_ns,-0.077103
smvd,synth_cells,55630
smvd,timed_endpoints,43880
smvd,wire_length_um,434434
