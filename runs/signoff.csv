name,figure,value
smvd,bench_candidate_cycles,32
smvd,bench_lanes,4
smvd,candidate_cycles_times_lanes,128
smvd,cell_area_um2,9601.97
smvd,core_area_um2,26396.8
smvd,die_area_um2,26958.4
smvd,excepted_endpoints,2246
smvd,exceptions,22
smvd,hold_slack_ns,0.003251
smvd,max_delays_ns,11.3
smvd,period_ns,1
smvd,power_mw,71.9345
smvd,setup_slack_ns,0.006802
smvd,synth_cells,55906
smvd,timed_endpoints,44545
smvd,wire_length_um,456170
