name,figure,value
cdu_lane,bench_fetch_round_trip_cycles,5
cdu_lane,bench_multipliers,4
cdu_lane,bench_node_tests_per_cycle,2.432
cdu_lane,bench_triangle_pair_cycles,9.005
cdu_lane,cell_area_um2,15072.6
cdu_lane,core_area_um2,24876
cdu_lane,die_area_um2,25609.9
cdu_lane,excepted_endpoints,0
cdu_lane,exceptions,1
cdu_lane,hold_slack_ns,-0.004796
cdu_lane,period_ns,0.938
cdu_lane,power_mw,59.456
cdu_lane,setup_slack_ns,-0.015237
cdu_lane,synth_cells,111420
cdu_lane,timed_endpoints,63655
cdu_lane,triangle_pair_products,36.02
cdu_lane,wire_length_um,755776
fenugreek_cdu,bench_fetch_round_trip_cycles,5
fenugreek_cdu,bench_multipliers,4
fenugreek_cdu,bench_node_tests_per_cycle,2.432
fenugreek_cdu,bench_triangle_pair_cycles,9.005
fenugreek_cdu,cell_area_um2,5898.43
fenugreek_cdu,core_area_um2,213379
fenugreek_cdu,die_area_um2,213379
fenugreek_cdu,excepted_endpoints,40
fenugreek_cdu,exceptions,3
fenugreek_cdu,hold_slack_ns,-0.000375
fenugreek_cdu,period_ns,0.938
fenugreek_cdu,power_mw,383.416
fenugreek_cdu,setup_slack_ns,0.004257
fenugreek_cdu,synth_cells,22878
fenugreek_cdu,timed_endpoints,33067
fenugreek_cdu,wire_length_um,1.56058e+06
