# ==================================================================
# finish.tcl  Fill, final reports and hand-off views
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
top_read_libs {ss ff}
read_db $build/5_2_route.odb
set ::clock_tree_built 1
top_read_sdc $sdc
set_dont_use $dont_use

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

set tag [string map {VT ""} [lindex $vts 0]]
filler_placement [list DECAPx10_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx4_ASAP7_75t_$tag \
    DECAPx2_ASAP7_75t_$tag DECAPx1_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag]
global_connect
check_placement

# ------------------------------------------------------------------
# Reports on extracted parasitics
# ------------------------------------------------------------------

# M8 and M9 carry no resistance in the platform, which stops the
# drop analysis, so they get the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach corner {ss ff} {
    write_spef -corner $corner $build/6_final_$corner.spef
    read_spef -corner $corner $build/6_final_$corner.spef
}
top_report "final, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------

write_def $build/6_final.def
write_verilog $build/6_final.v
top_save 6_final
