# ==================================================================
# macros.tcl  SRAM column on the west edge, keep-outs and taps
# ==================================================================

source flow/cdu_lane/setup.tcl
lane_open 2_2_pins ss

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# ------------------------------------------------------------------
# Macros by role
# ------------------------------------------------------------------

proc find_macro {master pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp -nocase $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "cdu_lane: expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

set nodes     [find_macro fakeram7_64x256 node]
set triangles [find_macro fakeram7_64x256 tri]
set stack     [find_macro fakeram7_256x32 .]

# ------------------------------------------------------------------
# Column
# ------------------------------------------------------------------

# North to south: the pair stack spill, the posed triangles and the
# posed nodes, flush with the west and north core edges, which leaves
# the south end of the lane free for the query and result registers.
# Each is MY so that its pins face east. The keep-outs of neighbours
# touch, so no sliver of rows is left between them. Bottom edges lie
# on the 0.048 um M4 grid, which puts the SRAM pins on tracks.
set keepout_side 2.16
set keepout_end  1.08

proc on_grid {value} {
    return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

set top $core_y1
foreach inst [list $stack $triangles $nodes] {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set y [on_grid [expr {$top - $height}]]
    place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation MY -exact
    $inst setPlacementStatus LOCKED
    set top [expr {$y - 2 * $keepout_end}]
}

# ------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------

set tap TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $vts 0]]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $keepout_side -halo_width_y $keepout_end

lane_save 2_3_macros
