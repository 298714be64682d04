# ==================================================================
# lane_port_inside.tcl  Inside part of each lane port group
# ==================================================================
# openroad -exit -no_init scripts/lane_port_inside.tcl, with LANE_BUILD,
# LANE_VT, THREADS and PORT_STAGE (a lane database of the flow, from
# 3_2_detail on). Parasitics are estimated from placement, or from the
# global route where the stage has one.

source flow/cdu_lane/setup.tcl

# After the clock tree the SDC counts the port budgets from the mean
# clock arrival, which it finds only with propagated clocks.
set stage $::env(PORT_STAGE)
set ::clock_tree_built [expr {![string match 3_* $stage]}]
lane_open $stage ss
if {[string match 5_* $stage] || [string match 6_* $stage]} {
    lane_layers
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------
# Budget
# ------------------------------------------------------------------

# The func SDC gives every signal port the outside budget as its
# delay, so the inside part of a path is what is left of the period
# after that budget, the uncertainty and the slack.
set period      938.0
set uncertainty 30.0
set outside     [expr {0.7 * $period}]
set inside_budget [expr {$period - $uncertainty - $outside}]

set groups {
    env_req_*      out
    env_rsp_*      in
    lib_req_*      out
    lib_rsp_*      in
    query_valid    in
    query_data*    in
    query_ready    out
    result_valid   out
    result_data*   out
    result_ready   in
    cfg_*          in
    stat_*         out
}

# ------------------------------------------------------------------
# Worst path of each group
# ------------------------------------------------------------------

set failed 0
puts [format "%-14s %-4s %8s %8s %8s  %s" group dir slack inside budget verdict]
foreach {pattern direction} $groups {
    set ports [get_ports $pattern]
    if {![llength $ports]} {
        puts "lane_port_inside: no port matches $pattern"
        exit 1
    }
    if {$direction eq "in"} {
        set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1]
    }
    if {![llength $paths]} {
        puts "lane_port_inside: no timed path through $pattern"
        exit 1
    }
    set slack [get_property [lindex $paths 0] slack]
    set inside [expr {$inside_budget - $slack}]
    set ok [expr {$inside <= $inside_budget}]
    if {!$ok} {
        incr failed
    }
    puts [format "%-14s %-4s %8.1f %8.1f %8.1f  %s" $pattern $direction $slack $inside $inside_budget \
        [expr {$ok ? "PASS" : "FAIL"}]]
}

if {$failed} {
    puts "lane_port_inside: $failed port groups over their inside budget"
    exit 1
}
puts "lane_port_inside: every port group within its inside budget"
