# ==================================================================
# global_place.tcl  Timing-driven global placement and scan chains
# ==================================================================

source flow/cdu_lane/setup.tcl
lane_open 2_5_scan ss
lane_layers

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

source flow/cdu_lane/port_fences.tcl

# No cell padding. With a site of padding on each side, the placer saw
# 89.2% of the free area taken, its routability mode could not inflate
# the congested cells (a target of 1.23 against 0.99) and reverted, and
# the global route detoured clock and data nets around the dense corner
# below the node macro (run 19: 1,046 mm of wire, a leaf clock net of
# 37 um routed in 428 um, hold -208.6 ps). Without padding the placer
# sees 73.6%, inflates where it is congested, and the same netlist
# routes in 1,004 mm with hold at -27.1 ps (run 20).
global_placement -timing_driven -routability_driven -density 0.80

estimate_parasitics -placement
report_worst_slack -max
report_tns

# ------------------------------------------------------------------
# Scan chains and scan enable
# ------------------------------------------------------------------

source flow/cdu_lane/scan_chains.tcl
source flow/cdu_lane/scan_enable.tcl

lane_save 3_1_global
