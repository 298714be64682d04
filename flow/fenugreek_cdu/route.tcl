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

# The router stops after 20 passes so that a database is written in
# any case. Most markers go in the first ten.
detailed_route \
    -output_drc $build/reports/route_drc.rpt \
    -droute_end_iter 20 \
    -verbose 1

# The kit has no antenna rules, so this only confirms that none apply.
check_antennas -report_file $build/reports/antenna.rpt

top_save 5_2_route
