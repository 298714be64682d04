# ==================================================================
# eco.tcl  Threshold-voltage repair on the routed top
# ==================================================================

source flow/fenugreek_cdu/setup.tcl
set ::clock_tree_built 1
top_open 5_2_route {ss tt ff}
top_layers

# ------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/5_3_routed.spef
foreach corner {ss tt ff} {
    read_spef -corner $corner $build/5_3_routed.spef
}

# The port delays count from the mean register latency, so the
# constraints are read again on the routed parasitics. Read before the
# SPEF, they missed the sign-off's hold at the register port by 13.5 ps
# (-59.8 against -46.3 ps on run 27).
top_read_sdc $sdc
top_report "routed, before repair"
clock_report "routed, before repair"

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
# inputs, or the buffers that carry scan_en, which the func mode holds
# at 0 and so does not time.
set scan_en_tree [dict create]
set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] &&
            ![dict exists $scan_en_tree [$inst getName]]} {
            dict set scan_en_tree [$inst getName] 1
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
puts "fenugreek_cdu eco: [dict size $scan_en_tree] buffers carry scan_en"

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
            if {$mode eq "shift" && [dict exists $::scan_en_tree $name]} {
                # a scan_en buffer
            } elseif {$mode eq "shift"} {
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

# ------------------------------------------------------------------
# Hold by threshold voltage on the clock paths
# ------------------------------------------------------------------

# Where the data path has no faster cell left to slow, the clock paths
# are changed instead: a buffer that only the launch register's clock
# passes is made slower, and one that only the capture register's
# passes is made faster. Each swap moves a whole branch, so it is
# kept only if the total negative hold slack falls in both modes, no
# endpoint's hold gets worse than the worst before it, and setup keeps
# clock_setup_floor ps at SS in func mode. Swaps of flavour change no
# wire, so each is timed on the extracted parasitics.
set clock_setup_floor 2.0

# Cells from the clk port to a clock pin, nearest the pin first
proc clock_chain {iterm} {
    set chain {}
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend chain $inst
        if {[regexp {^(BUF|INV)} $master]} {
            set iterm [$inst findITerm A]
        } elseif {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            break
        }
    }
    return $chain
}

proc clock_pin {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
        return NULL
    }
    foreach other [[$iterm getInst] getITerms] {
        if {[[$other getMTerm] getSigType] eq "CLOCK" || [[$other getMTerm] getName] in {CLK clk}} {
            return $other
        }
    }
    return NULL
}

proc hold_state {} {
    return [list [sta::total_negative_slack -min] [sta::worst_slack -min] [sta::worst_slack -max]]
}

proc shift_state {} {
    unset_path_exceptions -from [get_ports {scan_in[*]}]
    unset_path_exceptions -to   [get_ports {scan_out[*]}]
    unset_case_analysis [get_ports scan_en]
    top_read_sdc constraints/fenugreek_cdu_shift.sdc
    set state [list [sta::total_negative_slack -min] [sta::worst_slack -min]]
    top_read_sdc $::sdc
    return $state
}

proc clock_hold_swaps {} {
    global clock_setup_floor
    set total 0
    set tried [dict create]
    lassign [shift_state] shift_tns shift_worst
    while {1} {
        lassign [hold_state] tns worst setup
        set paths [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0]
        set ends {}
        foreach path $paths {
            lappend ends [get_property $path startpoint] [get_property $path endpoint]
        }
        unset paths

        # Candidates for the failing endpoints, worst first
        set candidates {}
        foreach {start end} $ends {
            set launch {}
            if {[set clock [clock_pin $start]] ne "NULL"} {
                set launch [clock_chain $clock]
            }
            set capture {}
            if {[set clock [clock_pin $end]] ne "NULL"} {
                set capture [clock_chain $clock]
            }
            foreach inst $launch {
                if {$inst ni $capture} {
                    lappend candidates $inst slower
                }
            }
            foreach inst $capture {
                if {$inst ni $launch} {
                    lappend candidates $inst faster
                }
            }
        }

        set accepted 0
        foreach {inst direction} $candidates {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[dict exists $tried $name,$direction,$master] ||
                ![regexp {^((BUF|INV).*_ASAP7_75t_)(SL|L|R)$} $master -> stem kind flavour]} {
                continue
            }
            dict set tried $name,$direction,$master 1
            set next [dict get [dict create slower {SL L L R R {}} faster {R L L SL SL {}}] $direction $flavour]
            if {$next eq ""} {
                continue
            }
            set cell [get_cells $name]
            replace_cell $cell $stem$next
            lassign [hold_state] new_tns new_worst new_setup
            if {$new_tns > $tns && $new_worst >= $worst &&
                $new_setup >= min($setup, $clock_setup_floor)} {
                lassign [shift_state] new_shift_tns new_shift_worst
                if {$new_shift_tns >= $shift_tns && $new_shift_worst >= $shift_worst} {
                    puts "fenugreek_cdu eco: clock cell $name to $stem$next ($direction), hold TNS [format %.1f $tns] to [format %.1f $new_tns] ps"
                    set shift_tns $new_shift_tns
                    set shift_worst $new_shift_worst
                    incr total
                    set accepted 1
                    break
                }
            }
            replace_cell $cell $master
        }
        if {!$accepted} {
            break
        }
    }
    return $total
}

set hold_clock [clock_hold_swaps]
top_report "routed, after the clock-path swaps"

# Shift mode, over the func constraints as in the repair after the
# clock tree
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to   [get_ports {scan_out[*]}]
unset_case_analysis [get_ports scan_en]
top_read_sdc constraints/fenugreek_cdu_shift.sdc
set hold_shift [hold_swaps shift 40.0]
top_report "routed, shift mode after its hold swaps"
top_read_sdc $sdc
top_report "routed, after the hold swaps"

# ------------------------------------------------------------------
# Slew by threshold voltage
# ------------------------------------------------------------------

# The pins over the library's slew limit lie on long routed nets, most
# of them driven by the x1 scan flops of the banks' read registers
# (run 35: 65 pins at SS). A stronger cell would need another outline,
# so the driver of each such net is given its fastest flavour instead.
# On run 34's routed top after the hold swaps, this made 28 drivers
# fastest at once and took the pins from 65 to 24, with hold and setup
# unchanged. The swaps are kept only if hold at every corner gets no
# worse in either mode (total and worst) and setup keeps its slack;
# else each driver is tried alone.
proc slew_violators {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set log [utl::redirectStringEnd]
    set pins {}
    foreach line [split $log "\n"] {
        if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin]} {
            if {$pin ni $pins} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc slew_swaps {} {
    global clock_setup_floor
    set total 0
    set violators [slew_violators]
    puts "fenugreek_cdu eco: [llength $violators] pins over the slew limit"
    set drivers {}
    foreach name $violators {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_full_name [get_cells -of_objects $driver]]
            if {$cell ni $drivers} {
                lappend drivers $cell
            }
        }
    }
    set candidates {}
    foreach name $drivers {
        set master [get_property [get_cells $name] ref_name]
        if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour] && ![string match ICG* $stem]} {
            lappend candidates $name $stem $master
        }
    }

    # All at once first, which is kept if it passes; else one by one
    lassign [shift_state] shift_tns shift_worst
    lassign [hold_state] tns worst setup
    foreach {name stem master} $candidates {
        replace_cell [get_cells $name] ${stem}SL
    }
    lassign [hold_state] new_tns new_worst new_setup
    lassign [shift_state] new_shift_tns new_shift_worst
    if {$new_tns >= $tns && $new_worst >= $worst && $new_setup >= min($setup, $clock_setup_floor) &&
        $new_shift_tns >= $shift_tns && $new_shift_worst >= $shift_worst} {
        set total [expr {[llength $candidates] / 3}]
        puts "fenugreek_cdu eco: $total of [llength $drivers] slew drivers made fastest at once, [llength [slew_violators]] pins over the slew limit left"
        return $total
    }
    foreach {name stem master} $candidates {
        replace_cell [get_cells $name] $master
    }
    foreach {name stem master} $candidates {
        set cell [get_cells $name]
        lassign [hold_state] tns worst setup
        replace_cell $cell ${stem}SL
        lassign [hold_state] new_tns new_worst new_setup
        if {$new_tns >= $tns && $new_worst >= $worst && $new_setup >= min($setup, $clock_setup_floor)} {
            lassign [shift_state] new_shift_tns new_shift_worst
            if {$new_shift_tns >= $shift_tns && $new_shift_worst >= $shift_worst} {
                set shift_tns $new_shift_tns
                set shift_worst $new_shift_worst
                incr total
                continue
            }
        }
        replace_cell $cell $master
        puts "fenugreek_cdu eco: slew driver $name kept as $master for hold"
    }
    puts "fenugreek_cdu eco: $total of [llength $drivers] slew drivers made fastest, [llength [slew_violators]] pins over the slew limit left"
    return $total
}

set slew_fast [slew_swaps]
top_report "routed, after the slew swaps"

# ------------------------------------------------------------------
# Port registers and setup by threshold voltage on the clock paths
# ------------------------------------------------------------------

source flow/fenugreek_cdu/eco_clock.tcl
clock_report "routed, before the clock steps"
set port_clock [port_balance_swaps]
top_report "routed, after the port register step"
set setup_clock [setup_clock_swaps]
top_read_sdc $sdc
top_report "routed, after every swap"
clock_report "routed, after every swap"
puts "fenugreek_cdu eco: $hold_func func and $hold_shift scan cells made slower and $hold_clock clock cells swapped for hold, $slew_fast drivers made faster for slew, $port_clock clock cells swapped for the port registers and $setup_clock for setup"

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
