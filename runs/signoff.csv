name,figure,value
smvd,bench_candidate_cycles,32
smvd,bench_lanes,4
smvd,candidate_cycles_times_lanes,128
smvd,cell_area_um2,9616.46
smvd,core_area_um2,26396.8
smvd,die_area_um2,26958.4
smvd,excepted_endpoints,2246
smvd,exceptions,22
smvd,hold_slack_ns,0.000924
smvd,max_delays_ns,11.3
smvd,period_ns,1
smvd,power_mw,71.9306
smvd,setup_slack_ns,0.003869
smvd,synth_cells,55906
smvd,timed_endpoints,44545
smvd,wire_length_um,456063
smvd_eco,bench_candidate_cycles,32
smvd_eco,bench_lanes,4
smvd_eco,candidate_cycles_times_lanes,128
smvd_eco,cell_area_um2,9627.49
smvd_eco,core_area_um2,26396.8
smvd_eco,die_area_um2,26958.4
smvd_eco,excepted_endpoints,2256
smvd_eco,exceptions,22
smvd_eco,hold_slack_ns,0.00073
smvd_eco,max_delays_ns,11.3
smvd_eco,period_ns,1
smvd_eco,power_mw,71.9394
smvd_eco,setup_slack_ns,0.006764
smvd_eco,synth_cells,55796
smvd_eco,timed_endpoints,44557
smvd_eco,wire_length_um,457972
