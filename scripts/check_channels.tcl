# ==================================================================
# check_channels.tcl  Channel widths between the strip's partitions
# ==================================================================
# openroad -exit -no_init scripts/check_channels.tcl, with CHANNEL_DB
# (the top's database). Prints one CHANNEL line for each gap.

if {![info exists ::env(CHANNEL_DB)] || ![file readable $::env(CHANNEL_DB)]} {
    puts "check_channels: no readable database in CHANNEL_DB"
    exit 1
}
read_db $::env(CHANNEL_DB)
set block [ord::get_db_block]

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# ------------------------------------------------------------------
# Partitions from west to east
# ------------------------------------------------------------------

# Top cells other than repeaters, clock buffers, taps and fill belong
# to the port column or the central region. Each of those two spans
# from its first to its last such cell between the lanes.
set lanes {}
foreach index {0 1 2 3} {
    set inst [$block findInst u_lane$index]
    if {$inst eq "NULL" || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        puts "check_channels: u_lane$index is missing or not placed"
        exit 1
    }
    lappend lanes $inst
}
set lane_box {}
foreach inst $lanes {
    set box [$inst getBBox]
    lappend lane_box [list [um [$box xMin]] [um [$box xMax]]]
}
lassign [lindex $lane_box 0] lane0_x0 lane0_x1
lassign [lindex $lane_box 1] lane1_x0 lane1_x1
lassign [lindex $lane_box 2] lane2_x0 lane2_x1
lassign [lindex $lane_box 3] lane3_x0 lane3_x1

set column_x1 0.0
set region_x0 1e9
set region_x1 -1e9
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(BUF|INV|HB[0-9]|TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        puts "check_channels: [$inst getName] is not placed"
        exit 1
    }
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    if {$x1 <= $lane0_x0 + 1e-6} {
        set column_x1 [expr {max($column_x1, $x1)}]
    } elseif {$x0 >= $lane1_x1 - 1e-6 && $x1 <= $lane2_x0 + 1e-6} {
        set region_x0 [expr {min($region_x0, $x0)}]
        set region_x1 [expr {max($region_x1, $x1)}]
        incr logic
    }
}
if {!$logic} {
    puts "check_channels: no placed logic between u_lane1 and u_lane2"
    exit 1
}
if {$column_x1 == 0.0} {
    puts "check_channels: no logic west of u_lane0, so the port column counts as channel"
}

foreach {name from to} [list \
        "port column - u_lane0"    $column_x1 $lane0_x0 \
        "u_lane0 - u_lane1"        $lane0_x1  $lane1_x0 \
        "u_lane1 - central region" $lane1_x1  $region_x0 \
        "central region - u_lane2" $region_x1 $lane2_x0 \
        "u_lane2 - u_lane3"        $lane2_x1  $lane3_x0] {
    puts [format "CHANNEL %-26s %8.3f um  (%.3f to %.3f)" $name [expr {$to - $from}] $from $to]
}
exit 0
