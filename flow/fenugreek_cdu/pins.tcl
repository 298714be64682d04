# ==================================================================
# pins.tcl  Top pin order on the west, south and north edges
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
top_open 2_2_macros ss

set block [ord::get_db_block]
set die_width  [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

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
            error "fenugreek_cdu: no port matches $pattern"
        }
        foreach entry [lsort -integer -index 0 $found] {
            lappend bits [lindex $entry 1]
        }
    }
    return $bits
}

# Pins are 4 pitches deep, spread evenly over the span, each on the
# M4 or M5 track nearest its share.
set pitch        0.048
set track_offset 0.012
set depth        0.192
set width        0.024

proc on_track {position} {
    global pitch track_offset
    return [expr {$track_offset + round(($position - $track_offset) / $pitch) * $pitch}]
}

# M5 tracks of a span that stand clear of the core grid's M5 straps.
# Pins next to a strap had no access from M6, and the router left
# shorts between the south query pins and the VDD straps (run 10).
set strap_clearance 0.3
proc clear_tracks {from to} {
    global pitch track_offset strap_clearance
    global m5_strap_pitch m5_strap_offset m5_strap_width m5_strap_spacing
    set low  [expr {$m5_strap_offset - $strap_clearance}]
    set high [expr {$m5_strap_offset + 2 * $m5_strap_width + $m5_strap_spacing + $strap_clearance}]
    set tracks {}
    for {set x [on_track $from]} {$x <= $to} {set x [expr {$x + $pitch}]} {
        set phase [expr {fmod($x, $m5_strap_pitch)}]
        if {$phase >= $low && $phase <= $high} {
            continue
        }
        lappend tracks $x
    }
    return $tracks
}

proc place_span {edge names from to} {
    global pitch depth width die_height
    set count [llength $names]
    if {$edge eq "west"} {
        set step [expr {($to - $from) / $count}]
        if {$step < 2 * $pitch} {
            error "fenugreek_cdu: $count pins do not fit between $from and $to um on the $edge edge"
        }
    } else {
        set tracks [clear_tracks $from $to]
        if {[llength $tracks] < 2 * $count} {
            error "fenugreek_cdu: $count pins do not fit between $from and $to um on the $edge edge"
        }
    }
    set index 0
    foreach name $names {
        switch $edge {
            west {
                set position [on_track [expr {$from + ($index + 0.5) * $step}]]
                place_pin -pin_name $name -layer M4 -pin_size [list $depth $width] \
                    -location [list [expr {$depth / 2}] $position]
            }
            south {
                set position [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
                place_pin -pin_name $name -layer M5 -pin_size [list $width $depth] \
                    -location [list $position [expr {$depth / 2}]]
            }
            north {
                set position [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
                place_pin -pin_name $name -layer M5 -pin_size [list $width $depth] \
                    -location [list $position [expr {$die_height - $depth / 2}]]
            }
        }
        incr index
    }
}

# ------------------------------------------------------------------
# South and north edges
# ------------------------------------------------------------------

# Query, result and load pins span the central region between the
# channels, over the dispatch, merge and load units in the bands. The
# result pins stand in the middle of the south edge, between the two
# halves of the query data, so that the merge sits midway between the
# lanes. At the east end of the edge they drew the merge to x = 610 um,
# and lane 1's result select ran 360 um out to the lane and back
# (-117 ps at global route).
set lane1 [[$block findInst u_lane1] getBBox]
set lane2 [[$block findInst u_lane2] getBBox]
set region_x0 [expr {[ord::dbu_to_microns [$lane1 xMax]] + 10.0}]
set region_x1 [expr {[ord::dbu_to_microns [$lane2 xMin]] - 10.0}]

set query [port_bits {query_valid query_ready query_data*}]
set half  [expr {[llength $query] / 2}]
set south [concat [lrange $query 0 [expr {$half - 1}]] \
    [port_bits {result_valid result_ready result_data*}] [lrange $query $half end]]
place_span south $south $region_x0 $region_x1

set north [port_bits {load_valid load_ready load_data*}]
place_span north $north $region_x0 $region_x1

# ------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------

# The clock enters at mid-height. Scan sits below it, because every
# lane has its scan pins in the lower half of the edge that faces the
# centre, below its clock pin, and the reset and register port above it.
set middle [on_track [expr {$die_height / 2}]]
place_pin -pin_name clk -layer M4 -pin_size [list $depth $width] \
    -location [list [expr {$depth / 2}] $middle]

set lower [port_bits {scan_en scan_in* scan_out*}]
place_span west $lower 2.0 [expr {$middle - 2.0}]

set upper [port_bits {rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}]
place_span west $upper [expr {$middle + 2.0}] [expr {$die_height - 2.0}]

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
    error "fenugreek_cdu: ports without a place in the pin order: $missing"
}

top_save 2_3_pins
