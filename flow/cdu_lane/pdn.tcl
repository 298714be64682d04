# ==================================================================
# pdn.tcl  Lane power grid, supply pins on M5
# ==================================================================

source flow/cdu_lane/setup.tcl
lane_open 2_3_macros ss

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# M1 and M2 follow the rails. M5 straps run the lane's full height and
# are its supply pins, which the top reaches by via stacks from M8.
# The pitch of 4.32 um is 90 M5 tracks, and the pair blocks 8 of them.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro. The core straps
# pass over them and are joined by M4-M5 vias.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram7_64x256 fakeram7_256x32} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

lane_save 2_4_pdn
