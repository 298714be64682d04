# ==================================================================
# route.tcl  Detailed route, then rounds of rerouting until no marker
#            is left
# ==================================================================

# ROUTE_ROUND 0 routes the top; rounds 1 to 3, each in a session of its
# own, route again the nets of the markers that the round before left,
# and the last stops the stage on any marker (route_step in
# flow/common/route_markers.tcl).

source flow/fenugreek_cdu/setup.tcl
source flow/common/route_markers.tcl

# The router stops after 32 passes so that a database is written in
# any case. Most markers go in the first ten; run 27 stopped at its
# bound of 20 with the markers still falling (54 and 36 in the last
# two passes), and the late passes take minutes each. The markers are written
# every fourth pass too, so that a route that does not converge can be
# judged where its markers lie before it ends: the route of run 25 still
# held 3,618 after eight passes, 35% of them on M6, and was stopped
# without a database.
proc open_top {stage} {
    global build sdc dont_use
    top_read_libs {ss ff}
    read_db $build/$stage.odb
    set ::clock_tree_built 1
    top_read_sdc $sdc
    asap7_wire_rc
    set_dont_use $dont_use
    top_layers
}
set stage [route_step $::env(ROUTE_ROUND) 3 $build 5_1_grt $build/reports/route_drc open_top \
    {-drc_report_iter_step 4 -droute_end_iter 32 -verbose 1}]

# The kit has no antenna rules, so this only confirms that none apply.
if {$stage ne ""} {
    check_antennas -report_file $build/reports/antenna.rpt
    top_save $stage
}
