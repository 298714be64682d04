# ==================================================================
# pins.tcl  Lane pin order on the east and south edges
# ==================================================================

source flow/cdu_lane/setup.tcl
lane_open 2_1_floorplan ss

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x1  [ord::dbu_to_microns [$die xMax]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

# Port bits in the order of the patterns, each bus from bit 0 up
proc port_bits {patterns} {
    set bits {}
    foreach pattern $patterns {
        set found {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            set index 0
            regexp {\[(\d+)\]$} $name -> index
            lappend found [list $index $name]
        }
        if {![llength $found]} {
            error "cdu_lane: no port matches $pattern"
        }
        foreach entry [lsort -integer -index 0 $found] {
            lappend bits [lindex $entry 1]
        }
    }
    return $bits
}

# Pins are 0.192 um deep, on the M4 (east) or M5 (south) tracks, which
# both have a pitch of 0.048 um and an offset of 0.012 um.
set pitch        0.048
set track_offset 0.012
set depth        0.192
set width        0.024

proc tracks_between {from to} {
    global pitch track_offset
    set tracks {}
    set first [expr {int(ceil(($from - $track_offset) / $pitch))}]
    set last  [expr {int(floor(($to - $track_offset) / $pitch))}]
    for {set index $first} {$index <= $last} {incr index} {
        lappend tracks [expr {$track_offset + $index * $pitch}]
    }
    return $tracks
}

# M5 tracks under a supply strap, with one track of clearance, are
# left free, so that no south pin is reached through a strap. The
# strap offset is that of the centre of the first strap of each pair.
proc clear_of_straps {tracks} {
    global pitch width core_x0 strap_width strap_spacing strap_pitch strap_offset
    set pair   [expr {2 * $strap_width + $strap_spacing}]
    set left   [expr {$core_x0 + $strap_offset - $strap_width / 2}]
    set margin [expr {$width / 2 + $pitch}]
    set free {}
    foreach x $tracks {
        set phase [expr {fmod($x - $left + 2 * $strap_pitch, $strap_pitch)}]
        if {$phase < $pair + $margin || $phase > $strap_pitch - $margin} continue
        lappend free $x
    }
    return $free
}

# The names are spread evenly over the tracks given.
proc place_on_tracks {edge names tracks} {
    global depth width die_x1
    set step [expr {double([llength $tracks]) / [llength $names]}]
    if {$step < 2.0} {
        error "cdu_lane: [llength $names] pins do not fit on [llength $tracks] tracks of the $edge edge"
    }
    set index 0
    foreach name $names {
        set position [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        if {$edge eq "east"} {
            place_pin -pin_name $name -layer M4 -pin_size [list $depth $width] \
                -location [list [expr {$die_x1 - $depth / 2}] $position]
        } else {
            place_pin -pin_name $name -layer M5 -pin_size [list $width $depth] \
                -location [list $position [expr {$depth / 2}]]
        }
        incr index
    }
}

# ------------------------------------------------------------------
# East edge
# ------------------------------------------------------------------

# The east edge faces the banks and the top's register block. The
# environment fetch and the control ports take the lower half, with the
# clock at mid-height to keep the tree's longest branch short, and the
# two library buses take the upper half.
set middle [expr {$track_offset + round(($core_y0 + $core_y1) / 2 / $pitch) * $pitch}]
place_pin -pin_name clk -layer M4 -pin_size [list $depth $width] \
    -location [list [expr {$die_x1 - $depth / 2}] $middle]

set lower [port_bits {
    env_req_valid env_req_addr* env_req_tag* env_req_credit
    env_rsp_next_valid env_rsp_next_tag* env_rsp_valid env_rsp_tag* env_rsp_data*
    cfg_env_root* cfg_link_present*
    stat_node_test stat_tri_test stat_fetch_rt_valid stat_fetch_rt*
    scan_en scan_in* scan_out* rst_n
}]
place_on_tracks east $lower [tracks_between [expr {$core_y0 + 1.0}] [expr {$middle - 1.0}]]

set upper [port_bits {
    lib_req_valid lib_req_addr* lib_req_credit
    lib_rsp_valid* lib_rsp_tag0* lib_rsp_tag1* lib_rsp_data0* lib_rsp_data1*
}]
place_on_tracks east $upper [tracks_between [expr {$middle + 1.0}] [expr {$core_y1 - 1.0}]]

# ------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------

# Query and result face the top's dispatch and merge in the south band.
set south [port_bits {
    query_valid query_ready query_data*
    result_valid result_ready result_data*
}]
place_on_tracks south $south [clear_of_straps [tracks_between [expr {$core_x0 + 1.0}] [expr {$core_x1 - 1.0}]]]

# ------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "cdu_lane: ports without a place in the pin order: $missing"
}

lane_save 2_2_pins
