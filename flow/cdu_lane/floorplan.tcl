# ==================================================================
# floorplan.tcl  Lane outline, rows and tracks
# ==================================================================

source flow/cdu_lane/setup.tcl

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

asap7_read_libs $vts $macros ss
asap7_read_lefs $vts $macros
read_verilog $build/1_synth.v
link_design cdu_lane
lane_read_sdc $sdc
asap7_wire_rc
set_dont_use $dont_use

eliminate_dead_logic
remove_buffers

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Flops are counted at the area of the scan flop that replaces them
# before placement.
set db    [ord::get_db]
set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline is fixed at RTL freeze: 856 rows of 0.27 um (107 x 2.16 um,
# also 4815 M5 pitches of 0.048 um) and 2,012 sites. The core width has a
# site count of 4 modulo 8, so the die width is 0.024 um off the M5 grid
# and a copy placed MY at the top has its pins on the same tracks as an
# upright copy when both origins lie on the 0.048 um grid.
set die_height 231.12
set margin     1.08
set core_height [expr {$die_height - 2 * $margin}]

set sites 2012
if {[info exists ::env(LANE_WIDTH)] && $::env(LANE_WIDTH) ne ""} {
    set sites [expr {round(($::env(LANE_WIDTH) - 2 * $margin) / 0.054)}]
}
set die_width [expr {$sites * 0.054 + 2 * $margin}]
if {$sites % 8 != 4} {
    error "cdu_lane: a die width of $die_width um leaves $sites sites, which is not 4 modulo 8"
}
set die_width [format %.3f $die_width]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
asap7_tracks

set core_area [expr {$sites * 0.054 * $core_height}]
set starting [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "cdu_lane: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $die_width $die_height $cell_area $macro_area $starting]

# Kept in the database for the placement checks
odb::dbDoubleProperty_create $block starting_utilization $starting

# ------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------

foreach {cell pin} {TIELOx1 L TIEHIx1 H} {
    set lib_cell [lindex [get_lib_cells */${cell}_ASAP7_75t_[string map {VT ""} [lindex $vts 0]]] 0]
    repair_tie_fanout -separation 0.5 [get_name [get_property $lib_cell library]]/[get_name $lib_cell]/$pin
}

lane_save 2_1_floorplan
