# ==================================================================
# finish.tcl  Fill, extraction and the final database
# ==================================================================

source flow/cdu_lane/setup.tcl
set ::clock_tree_built 1
lane_open 5_4_eco ss

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Each threshold voltage has its own implant, so gaps are filled with
# cells of every flavour.
set fillers {}
foreach vt $vts {
    set tag [string map {VT ""} $vt]
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$tag
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------

# Extraction drops the router's patch wires, so the database and the DEF
# are written before it.
lane_save 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

lane_report 6_final
