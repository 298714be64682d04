# ==================================================================
# eco.tcl  Timing repair on the routed lane
# ==================================================================

source flow/cdu_lane/setup.tcl
set ::clock_tree_built 1
lane_open 5_2_route {ss ff}
lane_layers

# ------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------

# The kit has one extraction corner, so both timing corners read it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/5_3_routed.spef

# The resizer needs a global route of this session. Nets that it changes
# are then timed on global-route estimates and the others on the
# extracted parasitics.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M5 0.15
global_route -congestion_iterations 50
estimate_parasitics -global_routing
foreach corner {ss ff} {
    read_spef -corner $corner $build/5_3_routed.spef
}
puts "cdu_lane eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Cells that the repair leaves as they were are locked while the
# legalizer runs, so that only new and resized cells move.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Rerouting every net moved the worst slack by 11 ps (run 06), so
# setup is repaired with 20 ps of margin. Setup is repaired by sizing and
# threshold voltage alone, because new buffers and clones on long nets
# stopped the resizer's global-route update (RSZ-0074).
global_route -start_incremental
repair_timing -setup -setup_margin 20 -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 12

set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ------------------------------------------------------------------
# New guides for every net
# ------------------------------------------------------------------

# Guides from an incremental global route left pins of the changed
# nets uncovered, and the router then stopped (pin not visited). The
# signal wires are therefore removed and every net is routed again
# from a fresh global route with the settings of that stage.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/reports/5_3_congestion.rpt
estimate_parasitics -global_routing
puts "cdu_lane eco: after repair, with global-route parasitics"
report_worst_slack -max
report_worst_slack -min

check_placement -verbose

lane_save 5_3_eco
