# ==================================================================
# eco_route.tcl  Detailed route of the nets that the repair changed
# ==================================================================

source flow/cdu_lane/setup.tcl
set ::clock_tree_built 1
lane_open 5_3_eco ss
lane_layers

# A session of its own, because the router with the timing graph and
# two corners of parasitics passed 28 GB.
# The passes are bounded at 30, as in the detailed route.
set block [ord::get_db_block]
set route_arguments [list \
    -output_drc $build/reports/5_4_eco_drc.rpt -droute_end_iter 30 -verbose 1]

# A pin that has lost its access points stops the router (DRT-1231).
# Its net is then unrouted as well, and the route is run again, twice at
# most.
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_arguments} message]} break
    if {$attempt == 3 || ![string match "*DRT-1231*" $message]} {
        error "cdu_lane eco route: $message"
    }
    set nets 0
    foreach {pin inst_name term_name} [regexp -all -inline {([^\s/]+)/([^\s/]+)} $message] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr nets
        }
    }
    if {$nets == 0} {
        error "cdu_lane eco route: no net found in $message"
    }
    puts "cdu_lane eco route: attempt $attempt stopped on DRT-1231, $nets nets unrouted"
}

check_antennas -report_file $build/reports/5_4_eco_antennas.rpt
lane_save 5_4_eco_route
