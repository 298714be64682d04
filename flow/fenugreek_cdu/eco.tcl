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

# The port delays count from the mean register latency, so the
# constraints are read again on the routed parasitics. Read before the
# SPEF, they missed the sign-off's hold at the register port by 13.5 ps
# (-59.8 against -46.3 ps on run 27).
top_read_sdc $sdc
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

# ------------------------------------------------------------------
# Hold by threshold voltage
# ------------------------------------------------------------------

# Hold buffers would need new wires, so hold is mended by the slower
# flavour of cells on the failing paths instead (SLVT to LVT, LVT to
# RVT). A cell is swapped only if its output keeps 40 ps of setup
# slack. The scan pass swaps only cells whose loads are all scan
# inputs, which the func mode does not time.
proc hold_swaps {mode margin} {
    set total 0
    for {set round 0} {$round < 8} {incr round} {
        set paths [find_timing_paths -path_delay min -group_path_count 3000 -endpoint_path_count 1 -slack_max 0.0]
        if {![llength $paths]} {
            break
        }

        # The pins are collected first, because a slack query can free
        # the paths that find_timing_paths returned.
        set outputs [dict create]
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output"} {
                    dict set outputs [get_full_name $pin] $pin
                }
            }
        }
        set endpoints [llength $paths]
        unset paths

        set chosen [dict create]
        foreach pin [dict values $outputs] {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $chosen $name] ||
                ![regexp {^(.*_ASAP7_75t_)(SL|L)$} [get_property $cell ref_name] -> stem flavour] ||
                [string match SDF* $stem] || [string match ICG* $stem]} {
                continue
            }
            if {$mode eq "shift"} {
                set scan_only 1
                foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                    if {[get_property $load lib_pin_name] ne "SI"} {
                        set scan_only 0
                    }
                }
                if {!$scan_only} {
                    continue
                }
            } else {
                set setup [get_property $pin slack_max]
                if {$setup eq "" || $setup < $margin} {
                    continue
                }
            }
            dict set chosen $name [list $cell $stem[dict get {SL L L R} $flavour]]
        }
        if {![dict size $chosen]} {
            break
        }
        foreach entry [dict values $chosen] {
            replace_cell {*}$entry
        }
        incr total [dict size $chosen]
        puts "fenugreek_cdu eco: $mode hold round $round, $endpoints endpoints, [dict size $chosen] cells slower"
    }
    return $total
}

set hold_func [hold_swaps func 40.0]
top_report "routed, after the hold swaps in func mode"

# Shift mode, over the func constraints as in the repair after the
# clock tree
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to   [get_ports {scan_out[*]}]
top_read_sdc constraints/fenugreek_cdu_shift.sdc
set hold_shift [hold_swaps shift 40.0]
top_report "routed, shift mode after its hold swaps"
top_read_sdc $sdc
top_report "routed, after every swap"
puts "fenugreek_cdu eco: $hold_func func and $hold_shift scan cells made slower for hold"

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
