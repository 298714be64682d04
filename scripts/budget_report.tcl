# ==================================================================
# budget_report.tcl  Lane port budgets against flat arrivals
# ==================================================================
# sta -no_init -exit scripts/budget_report.tcl, with the inputs of
# flat_link.tcl. Func mode at SS.

set ::env(FLAT_MODE)   func
set ::env(FLAT_CORNER) SS
source [file join [file dirname [info script]] flat_link.tcl]

# ------------------------------------------------------------------
# Budgets from the lane's own constraints
# ------------------------------------------------------------------

# The lane SDC is run in a child interpreter in which every timing
# command only records its arguments.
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
        proc create_clock {args} {
            dict set ::recorded period [option $args -period]
        }
        proc set_clock_uncertainty {args} {
            if {[option $args -setup] ne ""} {
                dict set ::recorded uncertainty [option $args -setup]
            }
        }
        proc set_input_delay {args} {
            if {[option $args -max] ne ""} {
                dict set ::recorded input [option $args -max]
            }
        }
        proc set_output_delay {args} {
            if {[option $args -max] ne ""} {
                dict set ::recorded output [option $args -max]
            }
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
    foreach key {period uncertainty input output} {
        if {![dict exists $recorded $key]} {
            flat_fail "$file sets no $key"
        }
    }
    return $recorded
}

set budgets [lane_budgets constraints/cdu_lane_func.sdc]
set period  [dict get $budgets period]
set usable  [expr {$period - [dict get $budgets uncertainty]}]
set outside_budget(input)  [dict get $budgets input]
set outside_budget(output) [dict get $budgets output]
set inside_budget(input)   [expr {$usable - $outside_budget(input)}]
set inside_budget(output)  [expr {$usable - $outside_budget(output)}]

# ------------------------------------------------------------------
# Mean clock arrival at each lane's registers
# ------------------------------------------------------------------

proc mean_clock_arrival {lane} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -quiet $lane/*/CLK] {
        set arrival [get_property $pin arrival_max_rise]
        if {[finite $arrival]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {!$count} {
        flat_fail "no clocked register in $lane"
    }
    return [expr {$sum / $count}]
}

# ------------------------------------------------------------------
# Worst path through every lane port bit
# ------------------------------------------------------------------

# The split is made at the lane's own cell pins on the port's net, so
# the wire that crosses the lane edge is counted outside the lane. The
# slack is the worst at the loads on the far side of the edge.
# Unreached pins read as infinite
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc worst_arrival {pin} {
    set worst {}
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {[finite $value] && ($worst eq "" || $value > $worst)} {
            set worst $value
        }
    }
    return $worst
}

proc split_path {lane pin direction reference} {
    global usable
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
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

    set boundary {}
    foreach leaf $lane_pins {
        set arrival [worst_arrival $leaf]
        if {$arrival ne "" && ($boundary eq "" || $arrival > $boundary)} {
            set boundary $arrival
        }
    }
    set slack {}
    foreach leaf $far_loads {
        set value [get_property $leaf slack_max]
        if {[finite $value] && ($slack eq "" || $value < $slack)} {
            set slack $value
        }
    }
    if {$boundary eq "" || $slack eq ""} {
        return {}
    }

    set used [expr {$usable - $slack}]
    if {$direction eq "output"} {
        set inside [expr {$boundary - $reference}]
        set outside [expr {$used - $inside}]
    } else {
        set outside [expr {$boundary - $reference}]
        set inside [expr {$used - $outside}]
    }
    return [list $inside $outside $slack]
}

# Arrivals read before the first timing update crash the timer
worst_slack -max

set rows {}
set no_path [dict create]
foreach lane $lanes {
    set reference [mean_clock_arrival $lane]
    puts [format "flat: %s registers clocked at %.1f ps on average" $lane $reference]
    foreach pin [get_pins $lane/*] {
        set name [get_property $pin lib_pin_name]
        if {$name eq ""} {
            set name [lindex [split [get_full_name $pin] /] end]
        }
        set group [regsub {\[\d+\]$} $name ""]
        set direction [get_property $pin direction]
        if {$group in {clk scan_en scan_in scan_out} || $direction ni {input output}} {
            continue
        }
        set key [list $group $lane]
        set figures [split_path $lane $pin $direction $reference]
        if {![llength $figures]} {
            dict incr no_path $key
            continue
        }
        lassign $figures inside outside slack
        if {![info exists worst($key)]} {
            set worst($key) [list $inside $outside $direction]
            lappend rows $key
        } else {
            lassign $worst($key) worst_inside worst_outside
            set worst($key) [list [expr {max($inside, $worst_inside)}] [expr {max($outside, $worst_outside)}] $direction]
        }
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set failed 0
puts [format "%-22s %-4s %-8s %9s %9s %9s %9s  %s" port dir lane inside budget outside budget verdict]
foreach key [lsort -index 0 [lsort -index 1 $rows]] {
    lassign $key group lane
    lassign $worst($key) inside outside direction
    set ok [expr {$inside <= $inside_budget($direction) && $outside <= $outside_budget($direction)}]
    if {!$ok} {
        incr failed
    }
    puts [format "%-22s %-4s %-8s %9.1f %9.1f %9.1f %9.1f  %s" $group [string range $direction 0 2] $lane \
        $inside $inside_budget($direction) $outside $outside_budget($direction) [expr {$ok ? "PASS" : "FAIL"}]]
}
# Bits that carry no timed path are listed. They pass only where other
# bits of the same port do, as with the zero fields of query_data.
set untimed 0
dict for {key count} $no_path {
    lassign $key group lane
    if {[info exists worst($key)]} {
        puts "    $lane/$group: $count bits carry no timed path"
    } else {
        puts "    $lane/$group: no bit carries a timed path  FAIL"
        incr untimed
    }
}

if {$failed || $untimed || !$flat_parasitics} {
    puts "budget_report: $failed port groups over budget, $untimed untimed"
    exit 1
}
puts "budget_report: every lane port is within its budget in all four placements"
exit 0
