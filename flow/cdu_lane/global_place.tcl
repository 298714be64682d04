# ==================================================================
# global_place.tcl  Timing-driven global placement and scan chains
# ==================================================================

source flow/cdu_lane/setup.tcl
lane_open 2_5_scan ss
lane_layers

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

source flow/cdu_lane/port_fences.tcl

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

source flow/cdu_lane/scan_chains.tcl

lane_save 3_1_global
