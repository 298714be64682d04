# ==================================================================
# scan_chains.tcl  Top's own four chains, stitched by location
# ==================================================================

# Chains 16 to 19 take the top's own scan flops. The placed flops are
# cut into four slices of equal count from west to east. Within a slice
# the flops of one clock net are chained together, in 10 um columns,
# up and down in turn, and the clock nets follow one another from west
# to east. A chain that ran from one bank's read register straight into
# the next bank's crossed two gated trees at every step and gave the
# worst hold misses (run 11).
proc stitch_top_chains {} {
    set block [ord::get_db_block]
    set chains 4
    set first 16
    set column 10.0

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
        }
    }
    set flops [lsort -real -index 0 $flops]
    set count [llength $flops]
    if {$count < $chains} {
        error "fenugreek_cdu: $count scan flops cannot fill $chains chains"
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set from [expr {$chain * $count / $chains}]
        set to   [expr {($chain + 1) * $count / $chains - 1}]

        # Clock nets west to east, then a column walk in each
        set members [dict create]
        foreach flop [lrange $flops $from $to] {
            lassign $flop x y inst
            dict lappend members [[[$inst findITerm CLK] getNet] getName] $flop
        }
        set order {}
        dict for {clock group} $members {
            lappend order [list [expr {[tcl::mathop::+ 0.0 {*}[lmap flop $group {lindex $flop 0}]] / [llength $group]}] $clock]
        }
        set ordered {}
        foreach entry [lsort -real -index 0 $order] {
            set keyed {}
            foreach flop [dict get $members [lindex $entry 1]] {
                lassign $flop x y inst
                set slot [expr {int(floor($x / $column))}]
                set key [expr {$slot % 2 ? -$y : $y}]
                lappend keyed [list $slot $key $inst]
            }
            set keyed [lsort -real -index 1 $keyed]
            set ordered [concat $ordered [lsort -integer -index 0 $keyed]]
        }

        # Chain input
        set port [expr {$first + $chain}]
        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$port"]
            $scan_in connect $net
        }

        foreach entry $ordered {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $net
            }
        }

        # Chain output, which the RTL ties low until now
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            $scan_out disconnect
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
                    odb::dbInst_destroy $tie
                }
            }
            if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
                odb::dbNet_destroy $old
            }
        }
        $scan_out connect $net
        puts [format "fenugreek_cdu: chain %d, %d flops from x %.1f to %.1f um" \
            $port [llength $ordered] [lindex $flops $from 0] [lindex $flops $to 0]]
    }
}
