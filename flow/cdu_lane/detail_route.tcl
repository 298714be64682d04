# ==================================================================
# detail_route.tcl  Detailed route on M2 to M5 and antenna repair
# ==================================================================

source flow/cdu_lane/setup.tcl
set ::clock_tree_built 1
lane_open 5_1_grt ss
lane_layers

set route_arguments [list \
    -output_drc $build/reports/5_2_route_drc.rpt \
    -droute_end_iter 64 -verbose 1]

detailed_route {*}$route_arguments

# Repair and route alternate until the antenna rule holds or three
# rounds are spent.
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route {*}$route_arguments
    incr round
}
check_antennas -report_file $build/reports/5_2_antennas.rpt

lane_save 5_2_route
