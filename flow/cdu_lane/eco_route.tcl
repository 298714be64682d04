# ==================================================================
# eco_route.tcl  Detailed route of the nets that the repair changed
# ==================================================================

source flow/cdu_lane/setup.tcl
set ::clock_tree_built 1
lane_open 5_3_eco ss
lane_layers

# A session of its own, because the router with the timing graph and
# two corners of parasitics passed 28 GB.
detailed_route -output_drc $build/reports/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/reports/5_4_antennas.rpt

lane_save 5_4_eco_route
