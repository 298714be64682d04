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

# The scan-enable tree names each net after the buffer that drives it,
# which a Verilog netlist cannot hold, so the sign-off found no
# parasitics on those 690 nets (run 34). They are renamed here, on the
# routed database, since a rename keeps every wire.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "cdu_lane: $renamed nets renamed apart from their drivers"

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
