# ==================================================================
# eco.tcl  Timing and slew repair on the routed lane
# ==================================================================

source flow/cdu_lane/setup.tcl
source flow/common/eco.tcl
source flow/cdu_lane/port_buffers.tcl
set ::clock_tree_built 1
lane_open 5_2_route {ss ff}
lane_layers
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M5 0.10

eco_extract $build/5_3_routed.spef {ss ff}
puts "cdu_lane eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_3_electrical.rpt

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Slew and capacitance first, then setup by threshold voltage, sizing,
# pin swaps and buffers, then hold. No buffer is removed, so every
# routed net that the repair leaves alone keeps its wires. The routed
# lane of run 22 had 65 pins over the slew limit and missed setup by
# 38.5 ps after threshold-voltage swaps alone; on its routed database
# before those swaps (-101.5 ps), this repair reached +10.0 ps with
# 27 slew buffers, 19 load-splitting buffers, 344 cells sized up,
# 583 threshold-voltage swaps, 104 pin swaps and 24 hold buffers,
# before routing (trial of run 25).

set snapshot [eco_snapshot]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
join_port_buffers
repair_timing -setup -setup_margin 10 -repair_tns 100 \
    -skip_last_gasp -skip_gate_cloning -skip_buffer_removal
puts "cdu_lane eco: after setup repair"
report_worst_slack -max
report_tns
repair_timing -hold -hold_margin 5
join_port_buffers
puts "cdu_lane eco: after hold repair"
report_worst_slack -max
report_worst_slack -min

# Only the new and resized cells move. A new cell that the repair put
# inside a port fence is first moved out across the fence's inner edge:
# on run 22's database four hold buffers stood in a fence that they did
# not belong to, and the placement check failed (DPL-0008), while
# joining them to the fence left a port register that the legalizer
# could not place (DPL-0017).
set locked [eco_lock_unchanged $snapshot]
puts "cdu_lane eco: [eco_evict_regions $snapshot] new cells moved out of the fences"
detailed_placement
eco_unlock $locked
check_placement -verbose

set touched [eco_touched_nets $snapshot "cdu_lane eco"]

# The nets of the detailed route's last markers are routed again too.
set marked [eco_marker_nets $build/reports/5_2_route_drc.rpt]
puts "cdu_lane eco: [dict size $marked] nets named by the route's markers"
set touched [dict merge $touched $marked]
puts "cdu_lane eco: [eco_destroy_wires $touched] wires removed"
global_route -end_incremental -congestion_report_file $build/reports/5_4_eco_congestion.rpt
puts "cdu_lane eco: [llength [eco_open_nets]] nets to route"
puts "cdu_lane eco: guides of [eco_clear_routed_guides] routed nets cleared"

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

# The detailed router routes the nets that have guides, which are the
# nets without wires. Its first pass still visits the whole die, and on
# the lane it held 43.5 GB at 11 threads after a fifth of the die, so it
# runs on 6 threads at most.
set_thread_count [expr {min($::env(THREADS), 6)}]
detailed_route -output_drc $build/reports/5_4_eco_drc.rpt -droute_end_iter 20 -verbose 1
set open [eco_open_nets]
if {[llength $open]} {
    error "cdu_lane eco: [llength $open] nets without wires after routing, [lrange $open 0 9]"
}
check_antennas -report_file $build/reports/5_4_antennas.rpt

# Extraction drops the router's patch wires, so the database is written
# before it.
lane_save 5_4_eco
eco_extract $build/5_4_eco.spef {ss ff}
puts "cdu_lane eco: after routing"
lane_report 5_4_eco
