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

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $build/reports/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
check_antennas -report_file $build/reports/antenna.rpt

top_save 5_2_route
