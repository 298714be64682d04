# ==================================================================
# cdu_lane_shift.sdc  Lane scan-shift constraints
# ==================================================================

# ------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------

set period 10000.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift
# scan_en is not held here: it is timed like every other input, from
# its 2.5 ns input delay to the flops' scan selects and the clock
# gates' test enables, and the functional paths are timed at this
# period as well (integration notes, section 9).

source constraints/cdu_lane_common.sdc

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Scan ports and the functional ports alike get 2.5 ns outside the
# lane at the 100 MHz shift clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  2500.0
set_input_delay  {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0.0     [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0     [all_outputs]
