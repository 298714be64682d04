# ==================================================================
# eco.tcl  Timing repair on the routed lane
# ==================================================================

source flow/cdu_lane/setup.tcl
set ::clock_tree_built 1
lane_open 5_2_route {ss ff}
lane_layers

# ------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------

# The kit has one extraction corner, so both timing corners read it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/5_3_routed.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/5_3_routed.spef
}
puts "cdu_lane eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Setup is repaired by threshold voltage alone. The three flavours of a
# cell share its outline and pins (every cell of the kit's LEF), so the
# routes stand as they are. Sizing, buffers and hold buffers would need
# their nets routed again, and the router could not do that on the
# routed lane (run 21: it took the guides of every net, and its first
# pass reached 3.6 million markers and 42 GB).
# Run 25 tried a repair with sizing and buffers again, with the wires of
# only the changed nets removed and the guides of every routed net
# cleared: the router's first pass still reached 2 million markers and
# 44 GB (commits 9e889b0 to 0a46d31).
#
# A change of master calls the global router, which stops with a
# segmentation fault unless its incremental mode is open, and which then
# removes the wires of every net on the cell. This session therefore
# only writes its swaps, and eco_apply.tcl makes them on the routed
# database.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -sequence "vt_swap" -setup_margin 5 -repair_tns 100 \
    -skip_last_gasp -skip_pin_swap -skip_size_down -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal
puts "cdu_lane eco: after threshold-voltage repair"
report_worst_slack -max
report_worst_slack -min
report_tns

set swaps [open $build/5_3_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "cdu_lane eco: the repair added $name"
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $before $name]} {
        if {[regsub {_ASAP7_75t_(L|R|SL)$} $master ""] ne [regsub {_ASAP7_75t_(L|R|SL)$} [dict get $before $name] ""]} {
            error "cdu_lane eco: the repair resized $name"
        }
        puts $swaps "$name $master"
        incr count
    }
}
close $swaps
puts "cdu_lane eco: $count threshold-voltage swaps"
