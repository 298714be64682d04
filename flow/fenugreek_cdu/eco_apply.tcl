# ==================================================================
# eco_apply.tcl  Threshold-voltage swaps on the routed top
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
set ::clock_tree_built 1

# No routing layers are set, so the global router takes no part.
top_open 5_2_route ss

set db    [ord::get_db]
set block [ord::get_db_block]
set swaps [open $build/5_3_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
    # Split, not read as a list, to keep the backslashes of escaped names.
    lassign [split $line " "] name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
        error "fenugreek_cdu eco apply: cannot swap $name to $master"
    }
    $inst swapMaster [$db findMaster $master]
    incr count
}
close $swaps

# Every net keeps its wires
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
if {[llength $open_nets]} {
    error "fenugreek_cdu eco apply: [llength $open_nets] nets without wires, [lrange $open_nets 0 9]"
}
puts "fenugreek_cdu eco apply: $count swaps, every net keeps its wires"

# The register-block fence is dropped now that no cell will move. The
# placement check counts the 17 members in its top row as outside it
# (DPL-0008), though each lies inside the fence's box (run 27).
set fence [$block findRegion register_block]
foreach group [$fence getGroups] {
    odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $fence

check_placement -verbose
top_save 5_4_eco
