# ==================================================================
# finish.tcl  Fill, final database and extracted reports
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
top_read_libs {ss ff}
read_db $build/5_4_eco.odb
set ::clock_tree_built 1
top_read_sdc $sdc
set_dont_use $dont_use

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
# Hand-off
# ------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
top_save 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# ------------------------------------------------------------------
# Supply grid
# ------------------------------------------------------------------

# M8 and M9 carry no resistance in the platform, which stops the drop
# analysis, so they get the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------
# Reports on extracted parasitics
# ------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the
# same file. Each is read into its own corner, because a single read
# left the fast corner's hold a few ps away from the sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/6_final.spef
}

top_report "final, extracted"
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas -report_file $build/reports/6_final_antennas.rpt
