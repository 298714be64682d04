# ==================================================================
# views.tcl  Lane abstract, netlist and parasitics for the top
# ==================================================================

source flow/cdu_lane/setup.tcl
set ::clock_tree_built 1
lane_open 6_final ss

set views $build/views
file mkdir $views

# Every layer that the lane uses is blocked whole, which leaves M6 and
# M7 over the lane to the top.
write_abstract_lef -bloat_occupied_layers $views/cdu_lane.lef
write_verilog $views/cdu_lane.v
file copy -force $build/6_final.spef $views/cdu_lane.spef
file copy -force $build/6_final.gds $views/cdu_lane.gds
