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
#
# M8 and M9 stand at 10.8 um. At 21.6 um the drop lay in the M5 straps
# between the M8 straps and reached 8.03% (run 14). Halving the M8
# pitch brought the top's cells to 0.91% and the SRAMs to 1.1% in that
# trial, and every lane strap now takes a stack every 10.8 um along its
# length.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 3.24
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Cut pitches above M5. pdngen's default arrays break the kit's cut
# spacing on V6 (34 nm apart, 45 wanted) and on V8, so every stack
# through M6 and M7 takes at least 0.078 um and the M8 to M9 vias
# 0.114 um. A stack from M5 to M8 uses the wider of the two. Two rows
# of cuts keep each stack to about 5 M6 tracks under its M8 strap,
# about 6% of M6 at this pitch.
set stack_pitch {0.114 0.114}
set top_pitch   {0.114 0.114}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $stack_pitch -max_rows 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $top_pitch

# ------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------

# The lane's supply pins are its own M5 straps, reached from M8.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells {cdu_lane} -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch $stack_pitch -max_rows 2

# ------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------

# The SRAM supply bars on M4 meet the core's M5 straps over the macro.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeram7_256x256} \
    -halo {1.296 1.08 1.296 1.08}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

top_save 2_4_pdn
