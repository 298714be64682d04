# ==================================================================
# route_checks.tcl  Slew and guide detours of a global route
# ==================================================================

# Rectilinear spanning tree of a list of {x y}, by Prim's method
proc spanning_tree {points} {
    lassign [lindex $points 0] from_x from_y
    set rest [lrange $points 1 end]
    set best {}
    foreach point $rest {
        lassign $point x y
        lappend best [expr {abs($x - $from_x) + abs($y - $from_y)}]
    }
    set total 0
    while {[llength $rest]} {
        set index 0
        set shortest [lindex $best 0]
        set position 0
        foreach distance $best {
            if {$distance < $shortest} {
                set shortest $distance
                set index $position
            }
            incr position
        }
        incr total $shortest
        lassign [lindex $rest $index] from_x from_y
        set rest [lreplace $rest $index $index]
        set best [lreplace $best $index $index]
        set updated {}
        foreach point $rest distance $best {
            lassign $point x y
            lappend updated [expr {min($distance, abs($x - $from_x) + abs($y - $from_y))}]
        }
        set best $updated
    }
    return $total
}

# Gcell edges crossed by a net's guides above M1, once per layer
proc guide_length {net step} {
    set edges [dict create]
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {[$layer getRoutingLevel] < 2} continue
        set name [$layer getName]
        set box [$guide getBox]
        set ix0 [expr {[$box xMin] / $step}]
        set ix1 [expr {([$box xMax] - 1) / $step}]
        set iy0 [expr {[$box yMin] / $step}]
        set iy1 [expr {([$box yMax] - 1) / $step}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            for {set iy $iy0} {$iy <= $iy1} {incr iy} {
                for {set ix $ix0} {$ix < $ix1} {incr ix} {
                    dict set edges "$name $ix $iy" 1
                }
            }
        } else {
            for {set ix $ix0} {$ix <= $ix1} {incr ix} {
                for {set iy $iy0} {$iy < $iy1} {incr iy} {
                    dict set edges "$name $ix $iy" 1
                }
            }
        }
    }
    return [expr {[dict size $edges] * $step}]
}

# ------------------------------------------------------------------
# Guide detours
# ------------------------------------------------------------------

# Nets with pins at least 5 um apart are held to the spanning tree of
# their pins. A net whose guides exceed 1.5 times that tree by more than
# 20 um is listed.
proc report_guide_detours {stage} {
    global build
    set block [ord::get_db_block]
    set grid_x [[$block getGCellGrid] getGridX]
    set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set min_span [ord::microns_to_dbu 5]
    set allowance [ord::microns_to_dbu 20]

    set nets 0
    set over 0
    set listed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set points {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] valid x y
            if {!$valid} {
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend points [list $x $y]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {[llength $points] < 2} continue
        set xs [lsort -integer -index 0 $points]
        set ys [lsort -integer -index 1 $points]
        set span [expr {[lindex $xs end 0] - [lindex $xs 0 0] + [lindex $ys end 1] - [lindex $ys 0 1]}]
        if {$span < $min_span} continue

        incr nets
        set tree [spanning_tree $points]
        set guides [guide_length $net $step]
        if {$guides > 1.5 * $tree} {
            incr over
            if {$guides > 1.5 * $tree + $allowance} {
                lappend listed [list [$net getName] [llength $points] [ord::dbu_to_microns $tree] \
                    [ord::dbu_to_microns $guides] [ord::dbu_to_microns [expr {$guides - $tree}]]]
            }
        }
    }

    set listed [lsort -real -decreasing -index 4 $listed]
    set report [open $build/reports/$stage.detours.rpt w]
    puts $report [format "%-48s %5s %10s %10s %10s" net pins tree_um guides_um excess_um]
    foreach row $listed {
        puts $report [format "%-48s %5d %10.1f %10.1f %10.1f" {*}$row]
    }
    close $report
    puts [format "cdu_lane %s: %d of %d nets with guides over 1.5 x their spanning tree, %d of them by more than 20 um" \
        $stage $over $nets [llength $listed]]
}

# ------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------

proc report_slew_violations {stage} {
    global build
    report_check_types -max_slew -violators > $build/reports/$stage.slew.rpt
    set count [sta::max_slew_violation_count]
    set slack [sta::max_slew_check_slack]
    set limit [sta::max_slew_check_limit]
    puts [format "cdu_lane %s: %d pins over their slew limit, worst %.1f ps against %.1f ps" \
        $stage $count [expr {$limit - $slack}] $limit]
}
