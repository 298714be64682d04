# ==================================================================
# global_route.tcl  Global route, repair on its parasitics, antennas
# ==================================================================

source flow/cdu_lane/setup.tcl
set ::clock_tree_built 1
lane_open 4_cts {ss ff}
lane_layers

# The cells' pins crowd M2 and M3, so the global router keeps a part
# of their tracks free and sends longer wires up to M4 and M5. At the
# lane's 73% placed utilization, adjustments of 0.50 and 0.40 on M2 and
# M3 left overflow after 100 congestion iterations, and 0.35 and 0.25
# left 148 after five, around the node macro's pins.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M5 0.10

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

# The repair works on the routed parasitics. Setup is repaired by
# sizing alone here, because a pass with new buffers at 2,219 failing
# endpoints ran for over ten minutes. Hold is repaired on the routed
# lane, because global-route parasitics gave some leaf clock wires up to
# 179 ps, where the placement estimate gave 3 ps, and the hold buffers
# for them could not be legalized (DPL-0036). Only the nets that the
# legalizer then moves are routed again.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 15 -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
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
