# ==================================================================
# eco.tcl  Timing repair on the routed top
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1
top_open 5_2_route {ss ff}
top_layers
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.0

eco_extract $build/5_3_routed.spef {ss ff}
top_report "routed, before repair"
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_3_electrical.rpt

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Slew, setup on the worst paths (bounded as after the tree, where a
# full pass does not end in the time of a stage), then hold at both
# corners. No buffer is removed, so each routed net that the repair
# leaves alone keeps its wires.
set snapshot [eco_snapshot]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 20 -max_iterations 400 \
    -skip_last_gasp -skip_gate_cloning -skip_buffer_removal
top_report "routed, after setup repair"
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
top_report "routed, after hold repair"

# Only the new and resized cells move.
set locked [eco_lock_unchanged $snapshot]
puts "fenugreek_cdu eco: [eco_evict_regions $snapshot] new cells moved out of the fences"
legalize_fenced
eco_unlock $locked
top_check_placement

set touched [eco_touched_nets $snapshot "fenugreek_cdu eco"]

# The nets of the detailed route's last markers are routed again too.
set marked [eco_marker_nets $build/reports/route_drc.rpt]
puts "fenugreek_cdu eco: [dict size $marked] nets named by the route's markers"
set touched [dict merge $touched $marked]
puts "fenugreek_cdu eco: [eco_destroy_wires $touched] wires removed"
global_route -end_incremental -congestion_report_file $build/reports/5_3_eco_congestion.rpt
puts "fenugreek_cdu eco: [llength [eco_open_nets]] nets to route"
puts "fenugreek_cdu eco: guides of [eco_clear_routed_guides] routed nets cleared"

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------

# The detailed router routes the nets that have guides, which are the
# nets without wires. Its first pass still visits the whole die, and on
# the lane it held 43.5 GB at 11 threads after a fifth of the die, so it
# runs on 6 threads at most.
set_thread_count [expr {min($::env(THREADS), 6)}]
detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter 20 -verbose 1
set open [eco_open_nets]
if {[llength $open]} {
    error "fenugreek_cdu eco: [llength $open] nets without wires after routing, [lrange $open 0 9]"
}
check_antennas -report_file $build/reports/5_3_antennas.rpt

# Extraction drops the router's patch wires, so the database is written
# before it.
top_save 5_3_eco
eco_extract $build/5_3_eco.spef {ss ff}
top_report "routed, after the ECO route"
puts "fenugreek_cdu: [llength [insts_named hold]] hold buffers"
