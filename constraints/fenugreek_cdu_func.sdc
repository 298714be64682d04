# ==================================================================
# fenugreek_cdu_func.sdc  Functional mode constraints, 938 ps
# ==================================================================

# ------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------

create_clock -name clk -period 938 [get_ports clk]

# Scan shift is off in function, so the scan multiplexers and the clock
# gates' test enables stay on their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------

set port_delay     375
set register_delay 515
source [file join [file dirname [info script]] fenugreek_cdu_common.sdc]

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------

# With scan_en low the chain inputs reach no functional register and the
# chain outputs carry no function, so they are timed in shift mode only.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]
