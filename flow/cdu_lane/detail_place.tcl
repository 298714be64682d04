# ==================================================================
# detail_place.tcl  Port buffers, repair and legal placement at SS
# ==================================================================

source flow/cdu_lane/setup.tcl
lane_open 3_1_global ss
lane_layers
estimate_parasitics -placement

# ------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------

buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------

repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

lane_report 3_2_detail
lane_save 3_2_detail
