# ==================================================================
# global_route.tcl  Global route, repair on its parasitics, antennas
# ==================================================================

source flow/cdu_lane/setup.tcl
set ::clock_tree_built 1
lane_open 4_cts {ss ff}
lane_layers

# The cells' pins crowd M2 and M3, so the global router is held to
# about half their tracks and sends longer wires up to M4 and M5.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M5 0.15

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The repair works on the routed parasitics. Only the nets that the
# legalizer then moves are routed again.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

repair_antennas -iterations 5
check_placement -verbose

lane_report 5_1_grt
lane_save 5_1_grt
