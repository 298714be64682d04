# ==================================================================
# floorplan.tcl  Strip outline, rows and tracks
# ==================================================================

source flow/fenugreek_cdu/setup.tcl

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

top_read_libs ss
top_read_lefs
read_verilog $build/1_synth.v
link_design fenugreek_cdu
top_read_sdc $sdc
set_dont_use $dont_use

eliminate_dead_logic
remove_buffers

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Every lane spans the strip, so the lane's own height is the strip
# height. The width adds the port column, four lanes, four channels
# and the 430 um central region, rounded up to 10 nm (923.24 um with
# the 110.808 um lane of the specification, section 8.1).
set lane [[ord::get_db] findMaster cdu_lane]
set lane_width  [ord::dbu_to_microns [$lane getWidth]]
set lane_height [ord::dbu_to_microns [$lane getHeight]]
set port_column    10.0
set channel        10.0
set central_region 430.0
set strip_width [expr {$port_column + 4 * ($lane_width + $channel) + $central_region}]

set die_height $lane_height
set die_width  [format %.3f [expr {ceil($strip_width * 100 - 1e-6) / 100}]]
if {abs($die_height / 0.27 - round($die_height / 0.27)) > 1e-6} {
    error "fenugreek_cdu: lane height $die_height um is not a whole number of 0.27 um rows"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]

# The south and north rows are taken out, so that the rows stop one
# row short of the die's edges. With rows from the die edge, the south
# row's VSS rail lay half outside the die, pdngen left it unconnected
# and 838 cells of that row were off the grid (run 07). The lanes
# still span the whole height, which the floorplan's core must hold.
set die_top [[[ord::get_db_block] getDieArea] yMax]
set removed 0
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] == $die_top} {
        odb::dbRow_destroy $row
        incr removed
    }
}
if {$removed != 2} {
    error "fenugreek_cdu: $removed edge rows found where 2 are expected"
}
asap7_tracks

puts [format "fenugreek_cdu: strip %.3f x %.3f um from a lane of %.3f x %.3f um" \
    $die_width $die_height $lane_width $lane_height]

# ------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------

foreach {cell pin} {TIELOx1 L TIEHIx1 H} {
    set lib_cell [lindex [get_lib_cells */${cell}_ASAP7_75t_[string map {VT ""} [lindex $vts 0]]] 0]
    repair_tie_fanout -separation 0.5 [get_name [get_property $lib_cell library]]/[get_name $lib_cell]/$pin
}

top_save 2_1_floorplan
