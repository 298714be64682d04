# ==================================================================
# global_reroute.tcl  Whole new global route of the repaired lane
# ==================================================================

source flow/cdu_lane/setup.tcl
set ::clock_tree_built 1
lane_open 5_1_grt {ss ff}
lane_layers
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M5 0.10

# The global-route stage ends with an incremental route of the sized
# and hold-repaired lane, which can leave a net the long way round: on
# the netlist of review row C15 one net of an upsized buffer read
# 50.9 fF and the stage -79.9 ps (run 24). Here the lane is routed anew
# from its saved placement, the worst tenth of the nets first. The
# same route in the global-route stage's own session, straight after
# the repair, read -455.0 ps; in a session of its own it read -19.8 ps
# and, after a threshold-voltage pass, +4.6 ps (run 24 trial).
estimate_parasitics -global_routing
puts "cdu_lane global reroute: as saved"
report_worst_slack -max
report_worst_slack -min
report_tns

global_route -congestion_iterations 50 -verbose \
    -critical_nets_percentage 10 -resistance_aware \
    -congestion_report_file $build/reports/5_1_reroute_congestion.rpt
estimate_parasitics -global_routing
puts "cdu_lane global reroute: after the new route"
report_worst_slack -max
report_worst_slack -min
report_tns

# Threshold-voltage swaps keep every cell's footprint and pins, so the
# route stands as it is.
repair_timing -setup -sequence "vt_swap" -setup_margin 15 -repair_tns 100 \
    -skip_last_gasp -skip_pin_swap -skip_size_down -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal
estimate_parasitics -global_routing
puts "cdu_lane global reroute: after threshold-voltage repair"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_antennas -iterations 5
check_placement -verbose

lane_report 5_1_reroute
lane_save 5_1_reroute
