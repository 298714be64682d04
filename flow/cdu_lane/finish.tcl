# ==================================================================
# finish.tcl  Fill, extraction and the final database
# ==================================================================

source flow/cdu_lane/setup.tcl
set ::clock_tree_built 1
lane_open 5_2_route ss

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

set tag [string map {VT ""} [lindex $vts 0]]
filler_placement [lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    string cat $cell _ASAP7_75t_ $tag
}]
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

lane_report 6_final
lane_save 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
