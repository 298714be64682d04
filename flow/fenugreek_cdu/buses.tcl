# ==================================================================
# buses.tcl  Planned repeaters on the lane buses
# ==================================================================

# The return buses into the lanes (env_rsp, lib_rsp) get their
# repeaters at set places. No cell can stand over a lane, so each wire
# that crosses a lane is driven by a repeater in the channel where it
# leaves the central region, at the height of the lane pins it serves,
# and runs straight across on M6. Where the rest of the run inside the
# central region is longer than repeater_span, one more repeater stands
# in the pin channel or band column nearest its middle. The resizer
# buffers what is left.
#
# Planned on every lane bus, the repeaters cut the farthest return
# paths at global route by 20 to 110 ps, but cost the query broadcast,
# the requests and the results 70 to 200 ps against the resizer's own
# buffering, so those buses are left to the resizer.

set repeater_span 150.0

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    return [list [um $x] [um $y]]
}

proc net_driver_xy {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [iterm_xy $driver]
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        return [list [um $x] [um $y]]
    }
    return {}
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Repeater in front of some loads of a net, made in the database
proc repeat {net loads x y master} {
    global bus_repeaters
    set block [ord::get_db_block]
    set name bus_repeater_$bus_repeaters
    incr bus_repeaters
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {max(0.27, $y - 0.135)}]]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    foreach supply {VDD VSS} {
        [$inst findITerm $supply] connect [$block findNet $supply]
    }
    return $output
}

# Free columns of the central region between the macro columns, as
# the x of their centres
proc repeater_columns {region_x0 region_x1} {
    set block [ord::get_db_block]
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
            set box [$inst getBBox]
            lappend edges [list [um [$box xMin]] [um [$box xMax]]]
        }
    }
    set edges [lsort -unique -real -index 0 $edges]
    set columns {}
    set x $region_x0
    foreach edge $edges {
        lassign $edge x0 x1
        if {$x0 - $x > 5.0} {
            lappend columns [expr {($x + $x0) / 2}]
        }
        set x [expr {max($x, $x1)}]
    }
    if {$region_x1 - $x > 5.0} {
        lappend columns [expr {($x + $region_x1) / 2}]
    }
    return $columns
}

proc nearest {values target} {
    set best [lindex $values 0]
    foreach value $values {
        if {abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return $best
}

proc plan_lane_buses {} {
    global bus_repeaters repeater_span vts
    set block [ord::get_db_block]
    set bus_repeaters 0
    set master BUFx6f_ASAP7_75t_[string map {VT ""} [lindex $vts 0]]

    foreach index {0 1 2 3} {
        set inst [$block findInst u_lane$index]
        set box [$inst getBBox]
        set lane_x0($index) [um [$box xMin]]
        set lane_x1($index) [um [$box xMax]]
        set lane($inst) $index
    }
    set region_x0 $lane_x1(1)
    set region_x1 $lane_x0(2)
    set columns [repeater_columns [expr {$region_x0 + 10.0}] [expr {$region_x1 - 10.0}]]

    # Channel sites where a wire leaves the central region
    set west_exit [expr {$region_x0 + 4.0}]
    set east_exit [expr {$region_x1 - 4.0}]

    set nets [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "cdu_lane"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {![regexp {^(env_rsp|lib_rsp)} [[$iterm getMTerm] getName]]} {
                continue
            }
            dict set nets [$net getName] $net
        }
    }

    set counts [dict create input 0 constant 0]
    foreach net [dict values $nets] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            dict incr counts constant
            continue
        }

        # A repeater for each side's lane pins, where the wire leaves
        # the region, and one more half way to a far driver
        set source [net_driver_xy $net]
        if {![llength $source]} {
            continue
        }
        lassign $source driver_x driver_y
        foreach side {west east} {
            set pins {}
            set sum_y 0.0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![info exists lane($inst)] || [$iterm getIoType] ne "INPUT"} {
                    continue
                }
                if {($side eq "west") != ($lane($inst) < 2)} {
                    continue
                }
                lappend pins $iterm
                set sum_y [expr {$sum_y + [lindex [iterm_xy $iterm] 1]}]
            }
            if {![llength $pins]} {
                continue
            }
            set y [expr {$sum_y / [llength $pins]}]
            set exit [expr {$side eq "west" ? $west_exit : $east_exit}]
            set feed $net
            if {abs($driver_x - $exit) > $repeater_span} {
                set x [nearest $columns [expr {($driver_x + $exit) / 2}]]
                set feed [repeat $net $pins $x $y $master]
                set pins [net_loads $feed]
            }
            repeat $feed $pins $exit $y $master
        }
        dict incr counts input
    }
    puts [format "fenugreek_cdu: %d bus repeaters on %d return nets, %d constant nets left alone" \
        $bus_repeaters [dict get $counts input] [dict get $counts constant]]
}
