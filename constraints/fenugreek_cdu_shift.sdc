# ==================================================================
# fenugreek_cdu_shift.sdc  Scan shift mode constraints, 100 MHz
# ==================================================================

# ------------------------------------------------------------------
# Shift clock
# ------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

# scan_en is not held here: it is timed like every other input, from
# its 2.5 ns input delay to the flops' scan selects and the clock
# gates' test enables in both levels, and the functional paths are
# timed at this period as well (integration notes, section 9).

# ------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------

set port_delay     2500
set register_delay 2500
source [file join [file dirname [info script]] fenugreek_cdu_common.sdc]
