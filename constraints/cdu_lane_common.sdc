# ==================================================================
# cdu_lane_common.sdc  Lane drivers, loads and derates
# ==================================================================

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

# The sessions that write the lane's timing views set lane_driver to
# an empty string, because write_timing_model counts the port's
# driving cell into every arc of the view.
if {![info exists ::lane_driver]} {
    set ::lane_driver BUFx2_ASAP7_75t_R
}
if {$::lane_driver ne ""} {
    set_driving_cell -lib_cell $::lane_driver -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM models have a typical view only, so they carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_*]
