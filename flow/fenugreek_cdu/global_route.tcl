# ==================================================================
# global_route.tcl  Global route and repair on routed parasitics
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
top_read_libs {ss ff}
read_db $build/4_cts.odb
set ::clock_tree_built 1
top_read_sdc $sdc
asap7_wire_rc
set_dont_use $dont_use
top_layers

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# M6 carries the lane and library buses over the bank cluster at
# about 94% of its usable tracks, so it keeps most of its capacity.
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
repair_antennas -iterations 3 -ratio_margin 20

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

estimate_parasitics -global_routing
top_report "after global route"
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement -max_displacement {150 40}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/congestion_incremental.rpt

estimate_parasitics -global_routing
top_report "after repair at global route"

top_save 5_1_grt
