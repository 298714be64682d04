# ==================================================================
# pdn.tcl  Top power grid, M8 and M9 straps
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
top_open 2_3_pins ss

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# Rails on M1 and M2, M5 straps over the central region and the
# channels, and M8 and M9 straps across the whole strip, which are the
# top's supply pins. The M5 pitch of 4.32 um matches the lanes. M6 and
# M7 carry only the via stacks, so they stay free for the east-west
# buses over the bank cluster.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 3.24
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Stacks above M6 are spread wider than pdngen's default, which breaks
# the kit's cut spacing on V6 and V8. The M5 to M8 stacks stand every
# 4.32 um along the strip, so a full-width stack would take 25 M6
# tracks under each M8 strap, about 15% of M6 in all. Two rows of cuts
# keep that to about 4%, and M6 is the only east-west layer over the
# banks and the lanes.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------

# The lane's supply pins are its own M5 straps, reached from M8.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells {cdu_lane} -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 2

# ------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------

# The SRAM supply bars on M4 meet the core's M5 straps over the macro.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeram7_256x256} \
    -halo {1.296 1.08 1.296 1.08}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

top_save 2_4_pdn
