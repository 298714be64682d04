# ==================================================================
# layout_picture.tcl  Layout picture of a placed or routed level
# ==================================================================
# openroad -gui under a display (xvfb-run), with PICTURE_DB and PICTURE_PNG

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
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false

save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
