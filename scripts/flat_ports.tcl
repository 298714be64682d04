# ==================================================================
# flat_ports.tcl  Lane port budgets and their use in flat timing
# ==================================================================

# ------------------------------------------------------------------
# Budgets from the lane's own constraints
# ------------------------------------------------------------------

# The lane SDC of the mode is run in a child interpreter in which every
# timing command only records its arguments. A second value for one
# budget stops the run, because each budget must hold for every port.
proc lane_budgets {file} {
    set child [interp create]
    interp eval $child {
        set recorded [dict create]
        rename source builtin_source
        proc source {file} {
            if {[string match constraints/* $file]} {
                uplevel #0 [list builtin_source $file]
            }
        }
        proc option {arguments name} {
            set index [lsearch -exact $arguments $name]
            return [expr {$index < 0 ? "" : [lindex $arguments $index+1]}]
        }
        proc record {key value} {
            if {$value eq ""} {
                return
            }
            if {[dict exists $::recorded $key] && [dict get $::recorded $key] != $value} {
                error "two values for $key: [dict get $::recorded $key] and $value"
            }
            dict set ::recorded $key $value
        }
        proc create_clock {args} {
            record period [option $args -period]
        }
        proc set_clock_uncertainty {args} {
            record setup_uncertainty [option $args -setup]
            record hold_uncertainty  [option $args -hold]
        }
        proc set_input_delay {args} {
            record input_max [option $args -max]
            record input_min [option $args -min]
        }
        proc set_output_delay {args} {
            record output_max [option $args -max]
            record output_min [option $args -min]
        }
        proc at_mean_arrival {clock} {
            return [list -clock $clock]
        }
        proc unknown {args} {
            return {}
        }
    }
    if {[catch {interp eval $child [list source $file]} message]} {
        flat_fail "cannot read the lane budgets from $file: $message"
    }
    set recorded [interp eval $child {set recorded}]
    interp delete $child
    foreach key {period setup_uncertainty hold_uncertainty input_max input_min output_max output_min} {
        if {![dict exists $recorded $key]} {
            flat_fail "$file sets no $key"
        }
    }
    return $recorded
}

# ------------------------------------------------------------------
# Mean clock arrival at a lane's flip-flops
# ------------------------------------------------------------------

# Unreached pins read as infinite
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Clock arrival of a rising edge at a register's clock pin, early or
# late. Only clock tags count, because a clock gate's enable also
# carries data arrivals to the pins behind it.
proc clock_arrival {pin side} {
    set found {}
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {\^ \(clock (prop|ideal)} [$path tag]]} {
                continue
            }
            set time [$path arrival]
            if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
                set found $time
            }
        }
        $paths finish
    }
    return $found
}

# Midway between early and late, as the lane's constraints count it.
# The SRAMs are left out, as they are no sinks of the lane's tree.
# Ideal clocks launch at the edge itself, so the reference is then 0.
proc lane_reference {lane} {
    if {$::flat_clocks eq "ideal"} {
        return 0.0
    }
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {![string match $lane/* [get_full_name $pin]]} {
            continue
        }
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set early [clock_arrival $pin min]
        set late  [clock_arrival $pin max]
        if {$early ne "" && $late ne ""} {
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
    }
    if {!$count} {
        flat_fail "no clocked register in $lane"
    }
    return [expr {[sta::time_sta_ui [expr {$sum / $count}]]}]
}

# ------------------------------------------------------------------
# One lane port bit against its budget
# ------------------------------------------------------------------

proc pin_extreme {pins property pick} {
    set found {}
    foreach pin $pins {
        foreach edge {rise fall} {
            set value [get_property $pin ${property}_$edge]
            if {![finite $value]} {
                continue
            }
            if {$found eq "" || ($pick eq "max" && $value > $found) || ($pick eq "min" && $value < $found)} {
                set found $value
            }
        }
    }
    return $found
}

proc worst_slack_at {pins check} {
    set found {}
    foreach pin $pins {
        set value [get_property $pin slack_$check]
        if {[finite $value] && ($found eq "" || $value < $found)} {
            set found $value
        }
    }
    return $found
}

# Returns {inside outside slack implied} in ps for the worst path
# through the port bit, or an empty list where no timed path crosses
# it. The split is made at the lane's own cell pins on the port's net,
# so the wire that crosses the lane edge counts as outside. The implied
# slack is what the lane's own timing gives that path with the outside
# part at its budget, so a flat slack below it means the top used more
# than its share.
proc port_use {lane pin direction check reference budgets} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        return {}
    }
    set lane_pins {}
    set far_loads {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set leaf [$iterator next]
        if {![$leaf is_leaf]} {
            continue
        }
        set inside [string match $lane/* [get_full_name $leaf]]
        set leaf_direction [get_property $leaf direction]
        if {$direction eq "output" && $inside && $leaf_direction eq "output"} {
            lappend lane_pins $leaf
        } elseif {$direction eq "output" && !$inside && $leaf_direction eq "input"} {
            lappend far_loads $leaf
        } elseif {$direction eq "input" && $inside && $leaf_direction eq "input"} {
            lappend lane_pins $leaf
            lappend far_loads $leaf
        }
    }
    $iterator finish

    set slack [worst_slack_at $far_loads $check]
    set boundary [pin_extreme $lane_pins arrival_$check $check]
    if {$boundary eq "" || $slack eq ""} {
        return {}
    }
    set arrival [expr {$boundary - $reference}]

    if {$check eq "max"} {
        set usable [expr {[dict get $budgets period] - [dict get $budgets setup_uncertainty]}]
        set used [expr {$usable - $slack}]
        set budget [dict get $budgets ${direction}_max]
        if {$direction eq "output"} {
            set inside $arrival
            set outside [expr {$used - $inside}]
        } else {
            set outside $arrival
            set inside [expr {$used - $outside}]
        }
        set implied [expr {$usable - $inside - $budget}]
    } else {
        set budget [dict get $budgets ${direction}_min]
        if {$direction eq "output"} {
            set inside $arrival
            set implied [expr {$inside + $budget - [dict get $budgets hold_uncertainty]}]
            set outside [expr {$slack - $implied + $budget}]
        } else {
            set outside $arrival
            set inside {}
            set implied [expr {$slack - $outside + $budget}]
        }
    }
    return [list $inside $outside $slack $implied]
}

# Lane port bits as {lane pin group direction}, without the clock and
# scan_en, which case analysis holds in every mode
proc lane_port_bits {lanes {skip {}}} {
    set bits {}
    foreach lane $lanes {
        foreach pin [get_pins $lane/*] {
            set name [lindex [split [get_full_name $pin] /] end]
            set group [regsub {\[\d+\]$} $name ""]
            set direction [get_property $pin direction]
            if {$group in [concat clk scan_en $skip] || $direction ni {input output}} {
                continue
            }
            lappend bits [list $lane $pin $group $direction]
        }
    }
    return $bits
}
