# ==================================================================
# detail_route.tcl  Detailed route on M2 to M5
# ==================================================================

source flow/cdu_lane/setup.tcl
set ::clock_tree_built 1
lane_open 5_1_reroute ss
lane_layers

# The passes are bounded at 30. In run 20 the lane came down to one
# marker by pass 29, and passes 41 to 48 then took up to 21 minutes each
# on that one marker without removing it. What the bound leaves is
# routed again by the ECO route, with the nets that the ECO changes.
set route_arguments [list \
    -output_drc $build/reports/5_2_route_drc.rpt \
    -droute_end_iter 30 -verbose 1]

detailed_route {*}$route_arguments

# The kit has no antenna diode (GRT-0246), so repair_antennas can only
# report. The router's own layer changes are all the repair there is.
check_antennas -report_file $build/reports/5_2_antennas.rpt

lane_save 5_2_route
