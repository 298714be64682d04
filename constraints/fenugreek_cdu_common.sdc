# ==================================================================
# fenugreek_cdu_common.sdc  Top-level loads, derates and port budgets
# ==================================================================

# Sourced by each mode after its clock and case analysis. Times are
# in ps and capacitances in fF.

# ------------------------------------------------------------------
# Uncertainty and derates
# ------------------------------------------------------------------

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram models carry a typical view only, so their own delays are
# derated by 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set port_inputs      [get_ports {query_valid query_data[*] result_ready load_valid load_data[*] rst_n scan_en scan_in[*]}]
set port_outputs     [get_ports {query_ready result_valid result_data[*] load_ready scan_out[*]}]

set_input_delay  {*}$outside -max $port_delay     $port_inputs
set_input_delay  {*}$outside -min 0               $port_inputs
set_output_delay {*}$outside -max $port_delay     $port_outputs
set_output_delay {*}$outside -min 0               $port_outputs
set_input_delay  {*}$outside -max $register_delay $register_inputs
set_input_delay  {*}$outside -min 0               $register_inputs
set_output_delay {*}$outside -max $register_delay $register_outputs
set_output_delay {*}$outside -min 0               $register_outputs
