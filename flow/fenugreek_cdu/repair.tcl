# ==================================================================
# repair.tcl  Buffering, setup repair and legal placement
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
top_open 3_1_place ss
top_layers
estimate_parasitics -placement

# ------------------------------------------------------------------
# Long wires
# ------------------------------------------------------------------

# The return buses cross the cluster and two lanes, so the resizer
# buffers them and the broadcasts before the timing repair.
repair_design -slew_margin 20 -cap_margin 20

# Buffers that land over a lane are moved to the nearest rows, so the
# design is legalized before the setup repair sees it. They can
# be up to a lane width from the nearest free row.
detailed_placement -max_displacement {150 40}
estimate_parasitics -placement
top_report "after repair_design"

# ------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------

repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement -max_displacement {150 40}
check_placement -verbose

estimate_parasitics -placement
top_report "after setup repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -fields {fanout cap slew}

# Every placed cell on the grid of both nets. Run 07 found the south
# row's VSS rail off the die only at the final stage.
check_power_grid -net VDD
check_power_grid -net VSS

top_save 3_3_repair
