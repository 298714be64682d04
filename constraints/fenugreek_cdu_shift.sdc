# ==================================================================
# fenugreek_cdu_shift.sdc  Scan shift mode constraints, 100 MHz
# ==================================================================

# ------------------------------------------------------------------
# Shift clock
# ------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

# Shift holds scan_en high, so every scan flop takes its chain input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------

set port_delay     2500
set register_delay 2500
source [file join [file dirname [info script]] fenugreek_cdu_common.sdc]
