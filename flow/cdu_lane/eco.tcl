# ==================================================================
# eco.tcl  Timing repair on the routed lane
# ==================================================================

source flow/cdu_lane/setup.tcl
set ::clock_tree_built 1
lane_open 5_2_route {ss ff}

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
#
# The routing layers are not set in this session. With them set, a
# change of master calls the global router, which either stops with a
# segmentation fault or, in its incremental mode, removes the wires of
# every net on the cell (2,873 nets in run 21).
repair_timing -setup -sequence "vt_swap" -setup_margin 5 -repair_tns 100 \
    -skip_last_gasp -skip_pin_swap -skip_size_down -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal
puts "cdu_lane eco: after threshold-voltage repair"
report_worst_slack -max
report_worst_slack -min
report_tns

check_placement -verbose
lane_save 5_3_eco
