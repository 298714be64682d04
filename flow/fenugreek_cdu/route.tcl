# ==================================================================
# route.tcl  Detailed route
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
top_read_libs {ss ff}
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
top_read_sdc $sdc
asap7_wire_rc
set_dont_use $dont_use
top_layers

# The router stops after 32 passes so that a database is written in
# any case. Most markers go in the first ten; run 27 stopped at its
# bound of 20 with the markers still falling (54 and 36 in the last
# two passes), and the late passes take minutes each. The markers are written
# every fourth pass too, so that a route that does not converge can be
# judged where its markers lie before it ends: the route of run 25 still
# held 3,618 after eight passes, 35% of them on M6, and was stopped
# without a database.
detailed_route \
    -output_drc $build/reports/route_drc.rpt \
    -drc_report_iter_step 4 \
    -droute_end_iter 32 \
    -verbose 1

# The kit has no antenna rules, so this only confirms that none apply.
check_antennas -report_file $build/reports/antenna.rpt

top_save 5_2_route
