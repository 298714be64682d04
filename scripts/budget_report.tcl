# ==================================================================
# budget_report.tcl  Lane port budgets against flat arrivals
# ==================================================================
# sta -no_init -exit scripts/budget_report.tcl, with the inputs of
# flat_link.tcl. Func mode at SS.

set ::env(FLAT_MODE)   func
set ::env(FLAT_CORNER) SS
source [file join [file dirname [info script]] flat_link.tcl]
source [file join [file dirname [info script]] flat_ports.tcl]

# ------------------------------------------------------------------
# Budgets from the lane's own constraints
# ------------------------------------------------------------------

set budgets [lane_budgets constraints/cdu_lane_func.sdc]
set usable  [expr {[dict get $budgets period] - [dict get $budgets setup_uncertainty]}]
foreach direction {input output} {
    set outside_budget($direction) [dict get $budgets ${direction}_max]
    set inside_budget($direction)  [expr {$usable - $outside_budget($direction)}]
}

# ------------------------------------------------------------------
# Worst path through every lane port bit
# ------------------------------------------------------------------

# Arrivals read before the first timing update crash the timer
worst_slack -max

# The scan ports carry no function with scan_en low, so their chain
# segments are judged by flat timing in shift mode.
set rows {}
set no_path [dict create]
set reference {}
foreach bit [lane_port_bits $lanes {scan_in scan_out}] {
    lassign $bit lane pin group direction
    if {![dict exists $reference $lane]} {
        dict set reference $lane [lane_reference $lane]
        puts [format "budget_report: %s flip-flops clocked at %.1f ps on average" $lane [dict get $reference $lane]]
    }
    set key [list $group $lane]
    set figures [port_use $lane $pin $direction max [dict get $reference $lane] $budgets]
    if {![llength $figures]} {
        dict incr no_path $key
        continue
    }
    lassign $figures inside outside
    if {![info exists worst($key)]} {
        set worst($key) [list $inside $outside $direction]
        lappend rows $key
    } else {
        lassign $worst($key) worst_inside worst_outside
        set worst($key) [list [expr {max($inside, $worst_inside)}] [expr {max($outside, $worst_outside)}] $direction]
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
puts "budget_report: took [flat_elapsed] s, peak memory [flat_peak_memory]"

if {$failed || $untimed || [llength $flat_trial]} {
    puts "budget_report: $failed port groups over budget, $untimed untimed"
    exit 1
}
puts "budget_report: every lane port is within its budget in all four placements"
exit 0
