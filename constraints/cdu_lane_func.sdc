# ==================================================================
# cdu_lane_func.sdc  Lane functional-mode constraints
# ==================================================================

# ------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------

set period 938.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift held off
# scan_en is 0 in functional operation and at-speed capture, so the
# flops take D and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/cdu_lane_common.sdc

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Every lane port has its register next to it. The lane keeps 30% of
# the period, and the top's wire and logic get the other 70%, counted
# from the mean clock arrival at the lane's registers. The scan ports
# keep the same budget here, which they meet with room, because a false
# path from scan_in would leave the first flop of every chain without
# a check.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {0.7 * $period}]
set_input_delay  {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0.0     [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0     [all_outputs]

