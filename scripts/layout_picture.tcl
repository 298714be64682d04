# ==================================================================
# layout_picture.tcl  Layout picture of a placed or routed level
# ==================================================================
# openroad -gui under a display (xvfb-run), with PICTURE_DB, PICTURE_PNG,
# PICTURE_WIDTH and optionally PICTURE_DENSITY (0 or 1)

read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Cells, macros and signal routing, without the power grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
# Placement density over a placed level; a routed level shows its wires
set density [expr {[info exists ::env(PICTURE_DENSITY)] ? $::env(PICTURE_DENSITY) : 1}]
gui::set_display_controls "Heat Maps/Placement Density" visible $density
gui::set_display_controls "Misc/Instances/Pins" visible false

save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
