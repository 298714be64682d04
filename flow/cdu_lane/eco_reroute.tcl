# ==================================================================
# eco_reroute.tcl  Repair on the extracted routed lane, then a whole
#                  new detailed route from the global route's guides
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

eco_extract $build/5_2r_routed.spef {ss ff}
puts "cdu_lane eco reroute: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_2r_electrical.rpt

set snapshot [eco_snapshot]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
join_port_buffers
repair_timing -setup -setup_margin 10 -repair_tns 100 \
    -skip_last_gasp -skip_gate_cloning -skip_buffer_removal
puts "cdu_lane eco reroute: after setup repair"
report_worst_slack -max
report_tns
repair_timing -hold -hold_margin 5
join_port_buffers
puts "cdu_lane eco reroute: after hold repair"
report_worst_slack -max
report_worst_slack -min

set locked [eco_lock_unchanged $snapshot]
puts "cdu_lane eco reroute: [eco_evict_regions $snapshot] new cells moved out of the fences"
detailed_placement
eco_unlock $locked
check_placement -verbose
set touched [eco_touched_nets $snapshot "cdu_lane eco reroute"]
puts "cdu_lane eco reroute: [eco_destroy_wires $touched] wires of touched nets removed"
global_route -end_incremental -congestion_report_file $build/reports/5_2r_congestion.rpt
estimate_parasitics -global_routing
puts "cdu_lane eco reroute: global-route estimate after the incremental route"
report_worst_slack -max
report_worst_slack -min

# Every signal wire is removed, and the detailed router routes the whole
# lane again inside the guides.
set removed 0
set unguided 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
        incr unguided
    }
}
puts "cdu_lane eco reroute: $removed wires removed, $unguided routable nets without guides"
if {$unguided} {
    error "cdu_lane eco reroute: $unguided nets have no guides"
}
write_db $build/5_2r_placed.odb
detailed_route -output_drc $build/reports/5_2r_route_drc.rpt -droute_end_iter 30 -verbose 1
set open [eco_open_nets]
if {[llength $open]} {
    error "cdu_lane eco reroute: [llength $open] nets without wires after routing, [lrange $open 0 9]"
}
check_antennas -report_file $build/reports/5_2r_antennas.rpt
lane_save 5_2r_route
eco_extract $build/5_2r_route.spef {ss ff}
puts "cdu_lane eco reroute: after routing"
lane_report 5_2r_route
