# ==================================================================
# endpoint_slacks.tcl  Setup slack of the worst endpoints of a lane
#                      database, at SS, for comparing estimates
# ==================================================================
#
#   LANE_BUILD=DIR LANE_VT="LVT RVT SLVT" THREADS=1 \
#   SLACKS_DB=NAME SLACKS_OUT=FILE [SLACKS_SPEF=FILE] [SLACKS_LAYER_RC="M2 R C ..."] \
#   openroad -exit -no_init -no_splash scripts/endpoint_slacks.tcl
#
# SLACKS_DB is a stage name in LANE_BUILD. With SLACKS_SPEF the wires'
# parasitics are read from it; without, they are the global route's
# estimate, with the layer values of SLACKS_LAYER_RC (in the Liberty units,
# kOhm/um and fF/um on ASAP7) put over the platform's when given. The file
# lists the worst 3,000 endpoints, one per line with its slack in ps,
# after a line with the worst slack.

source flow/cdu_lane/setup.tcl
set ::clock_tree_built 1
lane_open $::env(SLACKS_DB) ss
lane_layers
if {[info exists ::env(SLACKS_SPEF)]} {
    if {![file exists $::env(SLACKS_SPEF)]} {
        error "endpoint_slacks: no SPEF $::env(SLACKS_SPEF)"
    }
    read_spef -corner ss $::env(SLACKS_SPEF)
} else {
    if {[info exists ::env(SLACKS_LAYER_RC)]} {
        foreach {layer r c} $::env(SLACKS_LAYER_RC) {
            set_layer_rc -layer $layer -resistance $r -capacitance $c
        }
    }
    estimate_parasitics -global_routing
}
set paths [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 \
    -sort_by_slack]
if {[llength $paths] < 100} {
    error "endpoint_slacks: only [llength $paths] paths found"
}
set out [open $::env(SLACKS_OUT) w]
puts $out "worst [format %.2f [get_property [lindex $paths 0] slack]]"
foreach path $paths {
    puts $out "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]"
}
close $out
puts "endpoint_slacks: [llength $paths] endpoints written to $::env(SLACKS_OUT)"
