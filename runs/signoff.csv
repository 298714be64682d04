name,figure,value
cdu_lane,bench_fetch_round_trip_cycles,5
cdu_lane,bench_node_tests_per_cycle,1.02
cdu_lane,cell_area_um2,11213.7
cdu_lane,core_area_um2,24872.8
cdu_lane,die_area_um2,25572.2
cdu_lane,excepted_endpoints,0
cdu_lane,exceptions,2
cdu_lane,hold_slack_ns,0.004088
cdu_lane,period_ns,0.938
cdu_lane,power_mw,44.6966
cdu_lane,setup_slack_ns,-0.015169
cdu_lane,synth_cells,83205
cdu_lane,timed_endpoints,36798
cdu_lane,wire_length_um,584118
