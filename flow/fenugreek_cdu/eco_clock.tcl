# ==================================================================
# eco_clock.tcl  Clock-path steps of the routed top's repair
# ==================================================================

# Sourced by eco.tcl after its hold and slew steps, whose procs
# clock_chain, clock_pin, hold_state and shift_state these use. Both
# steps change only threshold voltages, so no wire changes, and each
# swap is timed on the extracted parasitics and kept only if it passes
# every guard:
#
# - setup_clock_swaps: while setup at SS has less than
#   clock_setup_floor ps after the data-path repair, the launching or capturing register is given a faster
#   flavour (the data-path repair may not pick scan flops), a buffer
#   that only the capture register's clock passes is made slower, or
#   one that only the launch register's passes faster.
# - port_balance_swaps: a register on a port path whose clock arrives
#   more than port_target ps from the mean clock arrival of the top's
#   registers (the clocks check of the sign-off bounds it at 5% of the
#   period, 46.9 ps, at every corner), has a buffer of its own branch
#   made slower if it is early, or faster if it is late. A swap is
#   kept only if the sum of the offsets beyond the target falls and no
#   corner's worst offset passes both its old figure and the target.
#
# The port budgets count from the register nearest the mean clock
# arrival, which a clock swap can move, so a swap that passes its own
# test is timed again with the constraints read anew before hold is
# judged.

# 2.9 ps inside the sign-off's bound, for the difference between the
# flow's extraction and the sign-off's.
set port_target 44.0
# A step tries at most this many swaps, which bounds its time.
set clock_trial_limit 400

# The clocks check of the sign-off judges each register on a port path
# against the mean clock arrival of the top's registers (the lanes are
# macros there, as here). Arrivals are taken as the sign-off's SDC
# helper takes them, midway between early and late at each corner.
source /opt/signoff/sdc.tcl
set port_pins {}
foreach name [port_registers] {
    lappend port_pins [get_full_name [get_pins $name/CLK]]
}
puts "fenugreek_cdu eco: [llength $port_pins] registers on port paths"

# Mean clock arrival at each corner, and the offset of each port
# register from it at each corner, in ps
proc port_offsets {} {
    global port_pins
    set all [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set sums [dict create]
    set counts [dict create]
    dict for {pin corners} $all {
        dict for {corner time} $corners {
            if {![dict exists $sums $corner]} {
                dict set sums $corner 0.0
                dict set counts $corner 0
            }
            dict incr counts $corner
            dict set sums $corner [expr {[dict get $sums $corner] + $time}]
        }
    }
    set means [dict create]
    set offsets [dict create]
    dict for {corner sum} $sums {
        set mean [expr {$sum / [dict get $counts $corner]}]
        dict set means $corner [expr {$mean * 1e12}]
        foreach name $port_pins {
            set pin [get_pins $name]
            dict set offsets $corner $name [expr {([dict get $all $pin $corner] - $mean) * 1e12}]
        }
    }
    return [list $means $offsets]
}

# At each corner: the mean, the worst port register's offset, the sum
# of the offsets beyond port_target and the count of registers beyond
# it, in ps
proc port_state {} {
    global port_target
    lassign [port_offsets] means offsets
    set state [dict create]
    dict for {corner values} $offsets {
        set worst 0.0
        set excess 0.0
        set over 0
        dict for {name offset} $values {
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
            if {abs($offset) > $port_target} {
                set excess [expr {$excess + abs($offset) - $port_target}]
                incr over
            }
        }
        dict set state $corner [list [dict get $means $corner] $worst $excess $over]
    }
    return $state
}

# Total excess and count over every corner
proc port_total {state} {
    set excess 0.0
    set over 0
    dict for {corner values} $state {
        lassign $values - - corner_excess corner_over
        set excess [expr {$excess + $corner_excess}]
        incr over $corner_over
    }
    return [list $excess $over]
}

# True if no corner's worst offset passes both its old figure and the
# target
proc port_bounded {old new} {
    dict for {corner values} $new {
        set worst [lindex $values 1]
        set before [lindex [dict get $old $corner] 1]
        if {abs($worst) > max(abs($before), $::port_target)} {
            return 0
        }
    }
    return 1
}

proc port_summary {state} {
    set parts {}
    foreach corner {ss tt ff} {
        lassign [dict get $state $corner] mean worst excess over
        lappend parts [format "%s mean %.1f worst %+.1f, %d over" $corner $mean $worst $over]
    }
    return [join $parts "; "]
}

# The func constraints read anew, quietly
proc reread_func {} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $::sdc} message]
    set log [utl::redirectStringEnd]
    if {$failed} {
        puts -nonewline $log
        error $message
    }
}

proc swap_flavour {flavour direction} {
    return [dict get [dict create slower {SL L L R R {}} faster {R L L SL SL {}}] $direction $flavour]
}

# Accepts the swap already made if hold in func mode (read anew) and
# shift mode is no worse than the state given and setup keeps
# min(setup, clock_setup_floor); else undoes the check's reading.
# Returns the new shift state, or {} if the swap fails.
proc clock_swap_holds {tns worst setup shift_tns shift_worst} {
    global clock_setup_floor
    reread_func
    lassign [hold_state] new_tns new_worst new_setup
    if {$new_tns >= $tns && $new_worst >= $worst && $new_setup >= min($setup, $clock_setup_floor)} {
        lassign [shift_state] new_shift_tns new_shift_worst
        if {$new_shift_tns >= $shift_tns && $new_shift_worst >= $shift_worst} {
            return [list $new_shift_tns $new_shift_worst]
        }
    }
    return {}
}

proc setup_clock_swaps {} {
    global clock_trial_limit
    set total 0
    set trials 0
    set tried [dict create]
    reread_func
    lassign [shift_state] shift_tns shift_worst
    while {$trials < $clock_trial_limit} {
        lassign [hold_state] tns worst setup
        set setup_tns [sta::total_negative_slack -max]
        if {$setup >= $::clock_setup_floor} {
            break
        }
        set state [port_state]
        lassign [port_total $state] port_excess
        set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0]
        set ends {}
        foreach path $paths {
            lappend ends [get_property $path startpoint] [get_property $path endpoint]
        }
        unset paths

        set candidates {}
        foreach {start end} $ends {
            # The registers themselves first: a faster flavour shortens
            # the launching one's clock to output and the capturing
            # one's setup time.
            set launch {}
            if {[set clock [clock_pin $start]] ne "NULL"} {
                lappend candidates [$clock getInst] faster
                set launch [clock_chain $clock]
            }
            set capture {}
            if {[set clock [clock_pin $end]] ne "NULL"} {
                lappend candidates [$clock getInst] faster
                set capture [clock_chain $clock]
            }
            foreach inst $capture {
                if {$inst ni $launch} {
                    lappend candidates $inst slower
                }
            }
            foreach inst $launch {
                if {$inst ni $capture} {
                    lappend candidates $inst faster
                }
            }
        }

        set accepted 0
        foreach {inst direction} $candidates {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[dict exists $tried $name,$direction,$master] ||
                ![regexp {^((BUF|INV|SDFH).*_ASAP7_75t_)(SL|L|R)$} $master -> stem kind flavour]} {
                continue
            }
            dict set tried $name,$direction,$master 1
            set next [swap_flavour $flavour $direction]
            if {$next eq "" || [incr trials] > $clock_trial_limit} {
                continue
            }
            set cell [get_cells $name]
            replace_cell $cell $stem$next
            set new_setup [sta::worst_slack -max]
            set new_setup_tns [sta::total_negative_slack -max]
            set new_state [port_state]
            lassign [port_total $new_state] new_port_excess
            if {$new_setup > $setup && $new_setup_tns >= $setup_tns &&
                $new_port_excess <= $port_excess && [port_bounded $state $new_state]} {
                set shift [clock_swap_holds $tns $worst $setup $shift_tns $shift_worst]
                if {[llength $shift]} {
                    lassign $shift shift_tns shift_worst
                    puts "fenugreek_cdu eco: cell $name to $stem$next ($direction) for setup, [format %.1f $setup] to [format %.1f [sta::worst_slack -max]] ps"
                    incr total
                    set accepted 1
                    break
                }
                replace_cell $cell $master
                reread_func
                continue
            }
            replace_cell $cell $master
        }
        if {!$accepted} {
            break
        }
    }
    puts "fenugreek_cdu eco: setup clock step, $total swaps kept of $trials tried"
    return $total
}

proc port_balance_swaps {} {
    global clock_trial_limit port_target
    set total 0
    set trials 0
    set tried [dict create]
    reread_func
    lassign [shift_state] shift_tns shift_worst
    set state [port_state]
    puts "fenugreek_cdu eco: port registers before the step: [port_summary $state]"
    while {$trials < $clock_trial_limit} {
        lassign [port_total $state] excess over
        if {$over == 0} {
            break
        }
        lassign [hold_state] tns worst setup

        # The registers beyond the target at some corner, farthest
        # first, and the buffers of their own clock branch, nearest the
        # register first
        lassign [port_offsets] means offsets
        set offenders [dict create]
        dict for {corner values} $offsets {
            dict for {name offset} $values {
                if {abs($offset) > $port_target &&
                    (![dict exists $offenders $name] || abs($offset) > abs([dict get $offenders $name]))} {
                    dict set offenders $name $offset
                }
            }
        }
        set sorted {}
        dict for {name offset} $offenders {
            lappend sorted [list [expr {abs($offset)}] $offset $name]
        }
        set candidates {}
        foreach offender [lsort -real -decreasing -index 0 $sorted] {
            lassign $offender - offset name
            set clock [clock_pin [get_pins $name]]
            if {$clock eq "NULL"} {
                continue
            }
            foreach inst [lrange [clock_chain $clock] 0 3] {
                lappend candidates $inst [expr {$offset < 0 ? "slower" : "faster"}]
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
            set next [swap_flavour $flavour $direction]
            if {$next eq "" || [incr trials] > $clock_trial_limit} {
                continue
            }
            set cell [get_cells $name]
            replace_cell $cell $stem$next
            set new_state [port_state]
            lassign [port_total $new_state] new_excess new_over
            if {$new_excess < $excess && [port_bounded $state $new_state]} {
                set shift [clock_swap_holds $tns $worst $setup $shift_tns $shift_worst]
                if {[llength $shift]} {
                    lassign $shift shift_tns shift_worst
                    puts "fenugreek_cdu eco: clock cell $name to $stem$next ($direction) for the port registers, excess [format %.1f $excess] to [format %.1f $new_excess] ps, $new_over over; [port_summary $new_state]"
                    set state $new_state
                    incr total
                    set accepted 1
                    break
                }
                replace_cell $cell $master
                reread_func
                continue
            }
            replace_cell $cell $master
        }
        if {!$accepted} {
            break
        }
    }
    set state [port_state]
    puts "fenugreek_cdu eco: port register step, $total swaps kept of $trials tried; [port_summary $state]; target [format %.1f $port_target] ps"
    return $total
}
