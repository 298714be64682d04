# ==================================================================
# eco_apply.tcl  Threshold-voltage swaps made on the routed lane
# ==================================================================

source flow/cdu_lane/setup.tcl
set ::clock_tree_built 1
lane_open 5_2_route ss

# No routing layers are set, so the global router takes no part.
set db    [ord::get_db]
set block [ord::get_db_block]
set swaps [open $build/5_3_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
    # Split, not read as a list, to keep the backslashes of escaped names.
    lassign [split $line " "] name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
        error "cdu_lane eco apply: cannot swap $name to $master"
    }
    $inst swapMaster [$db findMaster $master]
    incr count
}
close $swaps

# Every net must keep its wires.
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
if {[llength $open_nets]} {
    error "cdu_lane eco apply: [llength $open_nets] nets without wires, [lrange $open_nets 0 9]"
}
puts "cdu_lane eco apply: $count swaps, every net keeps its wires"

check_placement -verbose
lane_save 5_4_eco
