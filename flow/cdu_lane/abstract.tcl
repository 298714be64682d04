# ==================================================================
# abstract.tcl  Placed-lane abstract for the top's trial placement
# ==================================================================

source flow/cdu_lane/setup.tcl

# The top is placed before the lane is routed, from views of the placed
# lane with estimated wires. One corner a session, without a driving
# cell, as for the final views.
set corner $::env(LANE_CORNER)
set ::lane_driver ""

asap7_read_libs $vts $macros $corner
read_db $build/3_2_detail.odb
lane_read_sdc $sdc
unset_case_analysis [get_ports scan_en]
asap7_wire_rc
estimate_parasitics -placement

set abstract $build/abstract
file mkdir $abstract
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $abstract/cdu_lane.lef
}
write_timing_model -library_name cdu_lane_$corner $abstract/cdu_lane_$corner.lib
