# ==================================================================
# eco.tcl  Threshold-voltage repair on the routed top
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
set ::clock_tree_built 1
top_open 5_2_route {ss ff}
top_layers

# ------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/5_3_routed.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/5_3_routed.spef
}
top_report "routed, before repair"

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Only threshold voltages change, as on the lane, because the flavours
# of a cell share its outline and pins and the wires stay valid. The
# global router is opened incrementally so that a change of master does
# not crash it, and since it then drops the wires of the changed cells,
# this session writes the swaps and eco_apply.tcl makes them on the
# routed database.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -sequence "vt_swap" -setup_margin 5 -repair_tns 100 \
    -skip_last_gasp -skip_pin_swap -skip_size_down -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal
top_report "routed, after threshold-voltage repair"

set swaps [open $build/5_3_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        error "fenugreek_cdu eco: the repair added $name"
    }
    if {$master eq [dict get $before $name]} {
        continue
    }
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $master ""] ne [regsub {_ASAP7_75t_(L|R|SL)$} [dict get $before $name] ""]} {
        error "fenugreek_cdu eco: the repair resized $name"
    }
    puts $swaps "$name $master"
    incr count
}
close $swaps
puts "fenugreek_cdu eco: $count threshold-voltage swaps"
