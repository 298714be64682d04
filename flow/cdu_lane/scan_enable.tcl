# ==================================================================
# scan_enable.tcl  Scan-enable buffer tree built by location
# ==================================================================

# Sourced by global_place.tcl once the flops are placed. The placer's
# own repair drives scan_en through a chain of about 900 BUFx16f and
# BUFx12f buffers, 130 deep, whose leaf nets span up to 166 um, and in
# run 26 a leaf of 16 loads read 933 ps of slew at sign-off. The chain
# is taken out here and the loads are split by recursive bisection into
# leaves of at most 20 loads within 20 um, which are then joined into a
# tree of the same kind.

set block [ord::get_db_block]
set db    [ord::get_db]
set leaf_master   [$db findMaster BUFx4_ASAP7_75t_R]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_R]
set leaf_loads    20
set leaf_span     20.0
set branch_loads  12

# ------------------------------------------------------------------
# Loads and the placer's buffers
# ------------------------------------------------------------------

set root [[$block findBTerm scan_en] getNet]
set loads   {}
set chain   {}
set pending [list $root]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend chain $inst
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            lappend loads $iterm
        } else {
            error "cdu_lane: scan_en reaches [$inst getName] ($master) on [[$iterm getMTerm] getName]"
        }
    }
}

set chain_nets {}
foreach inst $chain {
    lappend chain_nets [[$inst findITerm Y] getNet]
}
foreach iterm $loads {
    $iterm disconnect
}
foreach inst $chain {
    odb::dbInst_destroy $inst
}
foreach net $chain_nets {
    odb::dbNet_destroy $net
}

# ------------------------------------------------------------------
# Bisection
# ------------------------------------------------------------------

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each item is {object x y}. A group is split across its longer side
# until it holds at most count items within span um. The cut is placed
# so that both sides fill whole groups alike, which keeps the groups
# near the full count.
proc bisect {items count span} {
    set xs [lsort -integer -index 1 $items]
    set ys [lsort -integer -index 2 $items]
    set width  [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
    set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
    set size [llength $items]
    if {$size <= $count && $width + $height <= [ord::microns_to_dbu $span]} {
        return [list $items]
    }
    set sorted [expr {$width >= $height ? $xs : $ys}]
    set parts [expr {max(2, ($size + $count - 1) / $count)}]
    set half [expr {$size * ($parts / 2) / $parts}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
        [bisect [lrange $sorted $half end] $count $span]]
}

# One buffer per group, driving it through a new net. The buffer goes
# to the load nearest the centre of the group rather than to the centre
# itself, which can fall on an SRAM.
proc drive_group {name master group} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block $name]
    [$inst findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
        lassign $item iterm x y
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
    }
    set center_x [expr {$sum_x / [llength $group]}]
    set center_y [expr {$sum_y / [llength $group]}]
    set best ""
    foreach item $group {
        lassign $item iterm x y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set spot [list $x $y]
        }
    }
    lassign $spot x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set input [$inst findITerm A]
    return [list $input {*}[pin_center $input]]
}

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------

set items {}
foreach iterm $loads {
    lappend items [list $iterm {*}[pin_center $iterm]]
}

set level 0
set groups [bisect $items $leaf_loads $leaf_span]
set spans {}
set next {}
foreach group $groups {
    lappend next [drive_group scan_enable_leaf_[llength $next] $leaf_master $group]
    set xs [lsort -integer -index 1 $group]
    set ys [lsort -integer -index 2 $group]
    lappend spans [ord::dbu_to_microns [expr {[lindex $xs end 1] - [lindex $xs 0 1] + [lindex $ys end 2] - [lindex $ys 0 2]}]]
}
set leaves [llength $next]
set branches 0
while {[llength $next] > 1} {
    incr level
    set groups [bisect $next $branch_loads 1e6]
    set next {}
    foreach group $groups {
        lappend next [drive_group scan_enable_branch_${level}_[llength $next] $branch_master $group]
        incr branches
    }
}
[lindex $next 0 0] connect $root

set spans [lsort -real $spans]
puts [format "cdu_lane: scan_en drives %d loads through %d leaf and %d branch buffers in %d levels, in place of %d placer buffers" \
    [llength $loads] $leaves $branches [expr {$level + 1}] [llength $chain]]
puts [format "cdu_lane: scan_en leaf spans %.1f um median, %.1f um largest" \
    [lindex $spans [expr {[llength $spans] / 2}]] [lindex $spans end]]
