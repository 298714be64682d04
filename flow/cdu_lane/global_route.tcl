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
# Port-net buffers
# ------------------------------------------------------------------

# Only the joined buffers move, into the strips beside their pins.
source flow/cdu_lane/port_buffers.tcl
set joined [dict create]
foreach inst [join_port_buffers] {
    dict set joined [$inst getName] 1
}
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $joined [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

# The worst tenth of the nets by slack are routed first and get their
# layers by resistance. In run 21 the worst routed path ran over two nets
# that the router had sent 2.8 and 5.6 times their half perimeter, and
# at the top the same options gained 39 ps on the long buses (run 18).
global_route -congestion_iterations 50 -verbose \
    -critical_nets_percentage 10 -resistance_aware \
    -congestion_report_file $build/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Slew and capacitance are repaired first, on the placement's
# parasitics, and the nets of the new buffers and of the cells that the
# legalizer moves for them are then routed again. On the routed
# parasitics the repair routes each changed net at once, before the
# legalizer: from a clean checkout it put a wire buffer on a scan link
# beside the SRAM column at x 9.40, y 138.24 um, in the 2.16 um keep-out
# between the node and triangle SRAMs where no row runs, and the router
# stopped there (GRT-0183, heap underflow in its maze); run 32 stopped in
# the same way on a net at the node SRAM's pins. The router's
# incremental mode opens before the repair, so that it knows the nets
# that the repair creates: opened after it, the legalizer's moves named
# a net that it did not know, and it crashed (signal 11 in
# addDirtyNet).
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
join_port_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
puts "cdu_lane global route: after repair_design"
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup is then repaired by threshold voltage, and what is left by
# sizing, without new buffers. On run 21's global route the threshold
# voltage reached -99.4 ps and sizing -37.4 ps with 196 cells resized.
# Run 19 had resized many more cells, which the legalizer moved up to
# 49.8 um, and its incremental route ran for over 50 minutes; a whole
# new route of a sized placement either overflowed (6,655) or routed
# other nets the long way (run 20). Hold is then repaired on the
# global-route parasitics at SS and FF: in run 21 it was left to the
# routed lane, where only threshold-voltage swaps can be routed, and a
# scan path in u_transform missed by 19.8 ps at FF.
repair_timing -setup -sequence "vt_swap" -setup_margin 15 -repair_tns 100 \
    -skip_last_gasp -skip_pin_swap -skip_size_down -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal
puts "cdu_lane global route: after threshold-voltage repair"
report_worst_slack -max
report_tns
repair_timing -setup -setup_margin 10 -repair_tns 100 \
    -skip_last_gasp -skip_buffering -skip_gate_cloning -skip_buffer_removal
puts "cdu_lane global route: after sizing"
report_worst_slack -max
report_tns
repair_timing -hold -hold_margin 10

# The legalizer places the resized cells and the hold buffers, and an
# incremental route mends their nets.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_sized.rpt
estimate_parasitics -global_routing
puts "cdu_lane global route: after sizing and hold repair, routed again"
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

repair_antennas -iterations 5
check_placement -verbose

lane_report 5_1_grt
lane_save 5_1_grt
