# ==================================================================
# eco_route.tcl  Detailed route of nets that the repair left open
# ==================================================================

source flow/cdu_lane/setup.tcl
set ::clock_tree_built 1
lane_open 5_3_eco ss
lane_layers

# The routed repair changes threshold voltage only, so every net keeps
# its wires and the database passes through. A net without wires stops
# the stage, because the router cannot yet route a few nets of a routed
# lane (run 21).
set open_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
if {[llength $open_nets]} {
    error "cdu_lane eco route: [llength $open_nets] nets without wires, [lrange $open_nets 0 9]"
}
puts "cdu_lane eco route: every net keeps its wires"

check_antennas -report_file $build/reports/5_4_eco_antennas.rpt
lane_save 5_4_eco_route
