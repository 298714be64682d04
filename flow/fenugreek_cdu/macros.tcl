# ==================================================================
# macros.tcl  Lanes, bank cluster, keep-outs and taps
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
top_open 2_1_floorplan ss

set block [ord::get_db_block]
set die_width  [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------

# West to east: port column, lane 0, lane 1, central region, lane 2
# and lane 3. Lanes 2 and 3 are mirrored so that every fetch edge
# faces the banks. Lane origins stay on the 0.432 um grid, on which an
# upright and a mirrored copy put their pins and sites on the same
# tracks. Each origin is snapped towards its neighbour across the
# channel, so that the port column and every channel come out at most
# 10 um (snapping away from it gave 10.37 and 10.15 um).
set grid        0.432
set port_column 10.0
set channel     10.0

set lane_master [[ord::get_db] findMaster cdu_lane]
set lane_width  [ord::dbu_to_microns [$lane_master getWidth]]

foreach index {0 1 2 3} {
    set inst [$block findInst u_lane$index]
    if {$inst eq "NULL"} {
        error "fenugreek_cdu: no instance u_lane$index"
    }
    set lanes($index) $inst
}

set lane_x(0) [snap_down $port_column $grid]
set lane_x(1) [snap_down [expr {$lane_x(0) + $lane_width + $channel}] $grid]
set lane_x(3) [snap_down [expr {$die_width - $lane_width}] $grid]
set lane_x(2) [snap_up [expr {$lane_x(3) - $channel - $lane_width}] $grid]

place_at $lanes(0) $lane_x(0) 0 R0
place_at $lanes(1) $lane_x(1) 0 R0
place_at $lanes(2) $lane_x(2) 0 MY
place_at $lanes(3) $lane_x(3) 0 MY

foreach {name width} [list \
        "port column"     $lane_x(0) \
        "u_lane0-u_lane1" [expr {$lane_x(1) - $lane_x(0) - $lane_width}] \
        "u_lane2-u_lane3" [expr {$lane_x(3) - $lane_x(2) - $lane_width}]] {
    if {$width > $channel + 1e-6 || $width < 0} {
        error [format "fenugreek_cdu: %s is %.3f um wide" $name $width]
    }
}

set region_x0 [expr {$lane_x(1) + $lane_width + $channel}]
set region_x1 [expr {$lane_x(2) - $channel}]

# ------------------------------------------------------------------
# Bank cluster
# ------------------------------------------------------------------

# Two rows of five columns. Node banks are in the south row, triangle
# banks in the north row, the library banks in the middle column.
set sram_master [[ord::get_db] findMaster fakeram7_256x256]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
        continue
    }
    if {![regexp {u_bank_(node|tri|lib)(\d)} [$inst getName] -> kind index]} {
        error "fenugreek_cdu: SRAM [$inst getName] belongs to no known bank"
    }
    set bank($kind$index) $inst
    lappend banks $inst
}
if {[llength $banks] != 10} {
    error "fenugreek_cdu: [llength $banks] SRAMs found where 10 banks are expected"
}

# Columns A to E, west to east. Every SRAM has its pins on its west
# edge, so A and D are mirrored to face B and E across a shared pin
# channel, and C faces channel C, which holds the stations and the
# match. The north row is flipped so that the address pins of both
# rows face the middle band.
set south_row   {node0 node1 lib0 node2 node3}
set north_row   {tri0 tri1 lib1 tri2 tri3}
set south_orient {MY R0 R0 MY R0}
set north_orient {R180 MX MX R180 MX}

# Gaps after columns A to D: pin channel AB, channel C with the
# space behind B, the backs of C and D, pin channel DE.
set gaps {20.0 30.0 10.0 20.0}
set cluster_width [expr {5 * $sram_width + [tcl::mathop::+ {*}$gaps]}]
set x [snap_down [expr {($region_x0 + $region_x1 - $cluster_width) / 2}] $grid]
foreach column {0 1 2 3 4} gap [concat $gaps 0] {
    set column_x($column) $x
    set x [snap_up [expr {$x + $sram_width + $gap}] $grid]
}
set cluster_x0 $column_x(0)
set cluster_x1 [expr {$column_x(4) + $sram_width}]

# The 63.12 um left beside the two 84 um rows is shared by the three
# bands. The south band holds dispatch, merge, the query and result
# port registers and the query repeaters, the middle band the stations,
# match and grant registers, the north band the mesh load path. Row
# origins lie on a 2.16 um grid of whole rows and M4 tracks, so macro
# pins are on track.
set south_band 21.6
set north_band 21.84
set south_y [snap_up $south_band 2.16]
set north_y [snap_down [expr {$die_height - $north_band - $sram_height}] 2.16]
if {$north_y < $south_y + $sram_height + 2.16} {
    error "fenugreek_cdu: the two SRAM rows do not fit a strip of $die_height um"
}

foreach column {0 1 2 3 4} {
    place_at $bank([lindex $south_row $column]) $column_x($column) $south_y [lindex $south_orient $column]
    place_at $bank([lindex $north_row $column]) $column_x($column) $north_y [lindex $north_orient $column]
}

puts [format "fenugreek_cdu: lanes at %s um, bank region %.3f to %.3f um" \
    "$lane_x(0) $lane_x(1) $lane_x(2) $lane_x(3)" $region_x0 $region_x1]
puts [format "fenugreek_cdu: cluster %.3f to %.3f um, SRAM rows at %.3f and %.3f um, middle band %.3f um" \
    $cluster_x0 $cluster_x1 $south_y $north_y [expr {$north_y - $south_y - $sram_height}]]

# ------------------------------------------------------------------
# Keep-outs, rows and taps
# ------------------------------------------------------------------

set halo_x 1.296
set halo_y 1.08
set tap_cell TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $vts 0]]
cut_rows -endcap_master $tap_cell -halo_width_x $halo_x -halo_width_y $halo_y
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# The channels between partitions carry no blockage. The global placer
# counts even a soft blockage as fixed area, which closes the channels
# between lanes 0 and 1 and between lanes 2 and 3 on every side. The
# tie cells and repeaters at those lanes' fetch pins then have no free
# bin within reach, and the placement diverges.

top_save 2_2_macros
