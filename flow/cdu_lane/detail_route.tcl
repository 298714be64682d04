# ==================================================================
# detail_route.tcl  Detailed route on M2 to M5, then rounds of
#                   rerouting until no marker is left
# ==================================================================

# ROUTE_ROUND 0 routes the lane; rounds 1 to 3, each in a session of its
# own, route again the nets of the markers that the round before left,
# and the last stops the stage on any marker (route_step in
# flow/common/route_markers.tcl).

source flow/cdu_lane/setup.tcl
source flow/common/route_markers.tcl
set ::clock_tree_built 1

# The passes are bounded at 30. In run 20 the lane came down to one
# marker by pass 29, and passes 41 to 48 then took up to 21 minutes each
# on that one marker without removing it.
proc open_lane {stage} {
    lane_open $stage ss
    lane_layers
}
set stage [route_step $::env(ROUTE_ROUND) 3 $build 5_1_reroute $build/reports/5_2_route_drc \
    open_lane {-droute_end_iter 30 -verbose 1}]

# The kit has no antenna diode (GRT-0246), so repair_antennas can only
# report. The router's own layer changes are all the repair there is.
if {$stage ne ""} {
    check_antennas -report_file $build/reports/5_2_antennas.rpt
    lane_save $stage
}
