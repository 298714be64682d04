# ==================================================================
# repair.tcl  Buffering, setup repair and legal placement
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
source flow/fenugreek_cdu/buses.tcl
top_open 3_1_place ss
top_layers

# ------------------------------------------------------------------
# Lane buses
# ------------------------------------------------------------------

plan_lane_buses
legalize_fenced
estimate_parasitics -placement
top_report "after the planned bus repeaters"

# ------------------------------------------------------------------
# Long wires
# ------------------------------------------------------------------

# What the planned repeaters leave of the long wires is buffered by
# the resizer before the timing repair.
repair_design -slew_margin 40 -cap_margin 20

# Buffers that land over a lane are moved to the nearest rows, so the
# design is legalized before the setup repair sees it. They can
# be up to a lane width from the nearest free row.
legalize_fenced
estimate_parasitics -placement
top_report "after repair_design"

# ------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------

repair_timing -setup -setup_margin 10 -repair_tns 100
legalize_fenced
top_check_placement

estimate_parasitics -placement
top_report "after setup repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -fields {fanout cap slew}

# Every placed cell on the grid of both nets. Run 07 found the south
# row's VSS rail off the die only at the final stage.
check_power_grid -net VDD
check_power_grid -net VSS

top_save 3_3_repair
