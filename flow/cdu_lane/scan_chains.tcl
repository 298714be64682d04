# ==================================================================
# scan_chains.tcl  Stitch four scan chains by location
# ==================================================================

set block [ord::get_db_block]
set chains 4
set column_width 4.32

# ------------------------------------------------------------------
# Flops by location
# ------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend flops [list $inst $x $y]
    }
}
set count [llength $flops]
if {$count < $chains} {
    error "cdu_lane: $count scan flops for $chains chains"
}

# Columns of one band in the order of x, each run up or down in turn
proc serpentine {members direction} {
    global column_width
    set columns [dict create]
    foreach member $members {
        dict lappend columns [expr {int(floor([lindex $member 1] / $column_width))}] $member
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction eq "west"} {
        set keys [lreverse $keys]
    }
    set order {}
    set upward 1
    foreach key $keys {
        set column [lsort -real -index 2 [dict get $columns $key]]
        if {!$upward} {
            set column [lreverse $column]
        }
        lappend order {*}$column
        set upward [expr {!$upward}]
    }
    return $order
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

# Each chain takes a horizontal band of equal flop count. It runs west
# through the lower half of its band and back east through the upper
# half, so both of its ends lie near the scan pins on the east edge.
set by_height [lsort -real -index 2 $flops]
set report [open $build/scan_chains.txt w]

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set band  [lrange $by_height $first $last]
    set half  [expr {[llength $band] / 2}]
    set order [concat \
        [serpentine [lrange $band 0 [expr {$half - 1}]] west] \
        [serpentine [lrange $band $half end] east]]

    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }

    foreach member $order {
        set inst [lindex $member 0]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
        puts $report "$chain [$inst getName]"
    }

    # The RTL ties the scan outputs low. The port joins the last flop's
    # output, and a tie cell left without a load goes.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        set loads 0
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isOutputSignal]} {
                incr loads
            } elseif {![string match TIE* [[$driver getMaster] getName]]} {
                error "cdu_lane: scan_out\[$chain\] is driven by [$driver getName]"
            }
        }
        if {!$loads && ![llength [$tied getBTerms]]} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $net
    puts [format "cdu_lane: chain %d holds %d flops" $chain [llength $order]]
}
close $report
