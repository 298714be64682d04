# ==================================================================
# liberty.tcl  Lane timing view at one corner
# ==================================================================

source flow/cdu_lane/setup.tcl

# One corner a session, because with several loaded every view gets
# the slow clock to output. No driving cell, because the model would
# count it into every arc.
set corner $::env(LANE_CORNER)
set ::clock_tree_built 1
set ::lane_driver ""

asap7_read_libs $vts $macros $corner
read_db $build/6_final.odb
lane_read_sdc $sdc
read_spef $build/6_final.spef

# The top times the lane in both modes, so scan_en is not held at 0
# here and the scan arcs stay in the view.
unset_case_analysis [get_ports scan_en]

file mkdir $build/views
write_timing_model -library_name cdu_lane_$corner $build/views/cdu_lane_$corner.lib
